# Multihit flag check on tandem repeats whose junction lies near a strip boundary

import argparse
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import exact_multihit
import gen_cases
import pdd_model as model

PES = gen_cases.PES
THRESHOLD = 512

# The flag has to be set on every tandem envelope whose domain records the strip-synchronous rule changes against
# exact local multihit. The check counts those that the rule changes in floating point and whose fixed-point
# records differ from exact's, so that a change by rounding alone is not counted, and among them those with a domain
# lost.


def make_profile(rng, nodes):
    # consensus emissions of 30 to 60 and others of -45 to -1, as in the cases of the bench's flag_junction
    rows, consensus = [], []
    for _ in range(nodes):
        best = rng.randrange(20)
        emission = [rng.randint(-45, -1) for _ in range(20)]
        emission[best] = rng.randint(30, 60)
        transitions = [-rng.randint(0, 6), -rng.randint(56, 94), -rng.randint(56, 94), -rng.randint(7, 20),
                       -rng.randint(15, 39), -rng.randint(7, 20), -rng.randint(15, 40)]
        rows.append(emission + transitions)
        consensus.append(best)
    profile = model.Profile(rows)
    profile.consensus = consensus
    return profile


def make_config(rng):
    # local multihit special states, the flag and threshold registers at their reset values
    return model.Config(tNN=0, tNB=-rng.randint(40, 90), tEC=-rng.randint(10, 20), tEJ=-rng.randint(10, 20),
                        tCC=-rng.randint(1, 3), tCT=-rng.randint(50, 90), tJJ=-rng.randint(1, 3),
                        tJB=-rng.randint(10, 40), entry=-rng.randint(100, 200))


def copy(rng, profile):
    # 95% of the consensus kept, a few insertions and deletions
    return gen_cases.homolog(rng, profile, 1, profile.length, substitution=0.05, indel=0.03)


def envelope(kind, seed, n):
    rng = random.Random("junction %s %d %d" % (kind, seed, n))
    if kind == "tandem":
        profile = make_profile(rng, rng.randint(8, 16))
        first = copy(rng, profile)

        # the first copy ends from two rows before to seven rows after a strip's last row
        place = rng.randint(-2, 7)
        end = PES * rng.randint(1, 3) + place
        residues = gen_cases.background(rng, max(0, end - len(first))) + first
        residues += gen_cases.background(rng, rng.randint(0, 3)) + copy(rng, profile)
        residues += gen_cases.background(rng, rng.randint(0, 8))
    else:
        profile = make_profile(rng, rng.randint(8, 64))
        place = None
        residues = gen_cases.background(rng, rng.randint(0, 30)) + copy(rng, profile)
        residues += gen_cases.background(rng, rng.randint(0, 30))
    return profile, make_config(rng), residues[:model.MAX_RESIDUES], place


def bounds(records):
    return [domain[:2] for domain in model.define_domains(records, THRESHOLD, THRESHOLD)]


def score(task):
    kind, seed, n = task
    profile, config, residues, place = envelope(kind, seed, n)
    result = model.score_envelope(profile, config, residues, PES)
    _, exact = exact_multihit.exact_records(profile, config, residues)
    _, sync = exact_multihit.exact_records(profile, config, residues, strip=PES)

    # the rule before the mend, from the same row terms: an excess of Bx over Bu above the margin only
    before = 0
    for i in range(1, result.L + 1):
        if model.MINF not in (result.Bx[i], result.BB[i], result.T):
            before |= (result.Bx[i] - result.Bu[i] > config.flag_margin
                       and result.Bx[i] + result.BB[i] >= result.T - config.flag_near)
    return {"kind": kind, "n": n, "nodes": profile.length, "length": len(residues), "place": place,
            "flag": result.env_flag, "before": int(before), "fixed": bounds(result.records), "exact": bounds(exact),
            "sync": bounds(sync)}


def moved(entry):
    return entry["sync"] != entry["exact"] and entry["fixed"] != entry["exact"]


def lost(entry):
    return len(entry["exact"]) > max(len(entry["fixed"]), len(entry["sync"]))


def check_cases():
    stream, _ = gen_cases.case_dr1_tandem()
    failures = 0
    for event in model.parse_stream(stream.items):
        if event[0] != "envelope":
            continue
        _, ident, residues, profile, config = event
        if ident not in gen_cases.FLAG_JUNCTION:
            continue
        result = model.score_envelope(profile, config, residues, PES)
        _, exact = exact_multihit.exact_records(profile, config, residues)
        ok = result.env_flag == 1 and len(bounds(exact)) == 2
        failures += not ok
        print("%s  bench case %04x: flag %d, fixed %s, exact %s" % ("pass" if ok else "FAIL", ident, result.env_flag,
                                                                   bounds(result.records), bounds(exact)), flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tandem", type=int, default=20000)
    parser.add_argument("--single", type=int, default=5000)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every tandem envelope that the check counts")
    args = parser.parse_args()
    start = time.time()
    failures = check_cases()

    tasks = [("tandem", args.seed, n) for n in range(args.tandem)] + [("single", args.seed, n)
                                                                       for n in range(args.single)]
    with multiprocessing.Pool(args.workers) as pool:
        entries = pool.map(score, tasks, chunksize=16)
    tandem = [entry for entry in entries if entry["kind"] == "tandem"]
    single = [entry for entry in entries if entry["kind"] == "single"]
    print("scored %d tandem and %d single-domain envelopes, %.0f s" % (len(tandem), len(single), time.time() - start))

    # counts by the first copy's end against the strip's last row
    changed = [entry for entry in tandem if moved(entry)]
    dropped = [entry for entry in changed if lost(entry)]
    print()
    print("%6s %8s %8s %8s %8s %8s %8s" % ("place", "tandem", "changed", "quiet", "before", "lost", "quiet"))
    for place in range(-2, 8):
        rows = [entry for entry in tandem if entry["place"] == place]
        print("%6d %8d %8d %8d %8d %8d %8d" % (
            place, len(rows), sum(moved(e) for e in rows), sum(moved(e) and not e["flag"] for e in rows),
            sum(moved(e) and not e["before"] for e in rows), sum(moved(e) and lost(e) for e in rows),
            sum(moved(e) and lost(e) and not e["flag"] for e in rows)))
    print("(changed: records changed by the rule; quiet: of those, unflagged; before: unflagged by the rule before "
          "the mend; lost: a domain lost; quiet: of those, unflagged)")
    if args.list:
        print()
        for entry in changed:
            if not entry["flag"]:
                print("tandem %5d  M %2d  L %3d  place %2d  fixed %s  sync %s  exact %s" % (
                    entry["n"], entry["nodes"], entry["length"], entry["place"], entry["fixed"], entry["sync"],
                    entry["exact"]))

    # bars
    print()
    quiet = sum(not entry["flag"] for entry in changed)
    quiet_lost = sum(not entry["flag"] for entry in dropped)
    print("note  the rule before the mend leaves %d of the %d changed unflagged, %d of the %d with a domain lost" % (
        sum(not e["before"] for e in changed), len(changed), sum(not e["before"] for e in dropped), len(dropped)))
    for name, count, total in (("changed by the rule", quiet, len(changed)),
                               ("with a domain lost by the rule", quiet_lost, len(dropped))):
        ok = count == 0 and total > 0
        failures += not ok
        print("%s  %d of %d tandem envelopes %s are unflagged" % ("pass" if ok else "FAIL", count, total, name))
    # These profiles score a random residue at up to -1, so the flanks of a single copy often hold weak hits that
    # carry begin mass; the single-domain bar is held by the margin check's generator, and this one is reported.
    print("note  %d of %d single-domain envelopes flagged, %d before the mend" % (
        sum(e["flag"] for e in single), len(single), sum(e["before"] for e in single)))
    print("%d checks failed, %.0f s" % (failures, time.time() - start))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
