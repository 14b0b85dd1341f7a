# Multihit flag margin check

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

MARGINS = (0, 8, 16, 32, 64)
NEARS = (32, 64, 128)
NEAR = 64
THRESHOLD = 512
SPREAD = (480, 512, 544)
WORKERS = 4

# A margin passes when it leaves no tandem envelope unflagged that exact multihit splits and the
# strip-synchronous rule moves, and flags at most 0.5% of the single-domain envelopes. Envelopes
# that only the fixed-point rounding moves are counted apart, since the flag measures the re-entry
# rule and not a posterior rounded across a threshold.
SINGLE_LIMIT = 0.005


# example envelope, M = 8
EXAMPLE = [0, 0, 1, 2, 11, 4, 11, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 9, 6, 6, 2, 2]


def make_config(nodes, length, margin, near):
    return gen_cases.make_config(nodes, length, flag_margin=margin, flag_near=near,
                                 begin_thr=THRESHOLD, end_thr=THRESHOLD)


# envelopes

def copy(rng, profile):
    return gen_cases.homolog(rng, profile, 1, profile.length, substitution=0.05)


def tandem_envelope(rng, smallest, largest):
    nodes = rng.randint(smallest, min(largest, 50))
    profile = gen_cases.make_profile(rng, nodes)
    linker = rng.randint(0, 3)

    # place the last row of the first copy so that the first row of the second falls in its strip
    offset = rng.randint(0, gen_cases.PES - 2 - linker)
    lead = (offset - (nodes - 1)) % gen_cases.PES + gen_cases.PES * rng.randint(0, 1)
    residues = gen_cases.background(rng, lead) + copy(rng, profile)
    residues += gen_cases.background(rng, linker) + copy(rng, profile)
    residues += gen_cases.background(rng, rng.randint(0, 8))
    return profile, residues, offset


def single_envelope(rng, smallest, largest):
    nodes = rng.randint(smallest, largest)
    profile = gen_cases.make_profile(rng, nodes)
    length = min(128, nodes * 2 + rng.randint(0, 3) + rng.randint(0, 24))
    lead = rng.randint(0, length - nodes)
    residues = gen_cases.background(rng, lead) + copy(rng, profile)
    residues += gen_cases.background(rng, length - nodes - lead)
    return profile, residues, None


def row_flags(result, margin, near):
    return [model.flag_row(result.Bx[i], result.Bu[i], result.BB[i], result.T, margin, near)
            for i in range(1, result.L + 1)]


def largest_excess(result, near):
    # the largest difference between the exact and used begin scores, either way, at a row whose larger
    # score passes the nearness test
    best = None
    for i in range(1, result.L + 1):
        if model.MINF in (result.Bx[i], result.BB[i], result.T):
            continue
        gain = result.Bx[i] - result.Bu[i]
        larger = max(result.Bx[i], result.Bu[i])
        if larger + result.BB[i] >= result.T - near:
            best = abs(gain) if best is None else max(best, abs(gain))
    return best


def bounds(records, threshold):
    return [domain[:2] for domain in model.define_domains(records, threshold, threshold)]


# one envelope

def score(task):
    kind, seed, n, smallest, largest = task
    rng = random.Random("%d %s %d" % (seed, kind, n))
    if kind == "tandem":
        profile, residues, offset = tandem_envelope(rng, smallest, largest)
    else:
        profile, residues, offset = single_envelope(rng, smallest, largest)
    length = len(residues)

    # The model runs at one setting an envelope, in turn, and the flags of every other setting are
    # taken from its row terms. The rows of the setting it ran must match its own flags.
    settings = [(margin, NEAR) for margin in MARGINS] + [(16, near) for near in NEARS if near != NEAR]
    margin, near = settings[n % len(settings)]
    result = model.score_envelope(profile, make_config(profile.length, length, margin, near), residues,
                                  gen_cases.PES)
    agrees = row_flags(result, margin, near) == result.flag[1:]

    config = make_config(profile.length, length, 0, NEAR)
    _, records = exact_multihit.exact_records(profile, config, residues)
    _, sync_records = exact_multihit.exact_records(profile, config, residues, strip=gen_cases.PES)
    return {
        "kind": kind,
        "n": n,
        "nodes": profile.length,
        "length": length,
        "offset": offset,
        "setting": (margin, near),
        "agrees": agrees,
        "fixed": bounds(result.records, THRESHOLD),
        "exact": {threshold: bounds(records, threshold) for threshold in SPREAD},
        "sync": bounds(sync_records, THRESHOLD),
        "excess": {near: largest_excess(result, near) for near in NEARS},
    }


def flagged(entry, margin, near):
    excess = entry["excess"][near]
    return excess is not None and excess >= margin


def differs(entry):
    return entry["fixed"] != entry["exact"][THRESHOLD]


def splits(entry):
    return len(entry["exact"][THRESHOLD]) >= 2


def by_rule(entry):
    return entry["sync"] != entry["exact"][THRESHOLD]


def lost(entry):
    return all(len(entry["exact"][threshold]) > len(entry["fixed"]) for threshold in SPREAD)


# example check

def check_example():
    profile = gen_cases.flag_margin_profile()
    failures = 0
    for margin, expected in ((64, 0), (16, 1)):
        config = make_config(8, len(EXAMPLE), margin, NEAR)
        result = model.score_envelope(profile, config, EXAMPLE, gen_cases.PES)
        domains = bounds(result.records, THRESHOLD)
        rows = [i for i in range(1, result.L + 1) if result.flag[i]]
        ok = result.env_flag == expected and result.T == 108 and domains == [(2, 17)]
        failures += not ok
        print("%s  example at margin %d: T %d, flag %d (rows %s), domains %s" % (
            "pass" if ok else "FAIL", margin, result.T, result.env_flag, rows, domains), flush=True)
    _, records = exact_multihit.exact_records(profile, make_config(8, len(EXAMPLE), 0, NEAR), EXAMPLE)
    exact = {threshold: bounds(records, threshold) for threshold in SPREAD}
    ok = all(domains == [(2, 9), (10, 17)] for domains in exact.values())
    failures += not ok
    print("%s  example under exact multihit: %s" % ("pass" if ok else "FAIL", exact[THRESHOLD]), flush=True)
    return failures


# table

def count(entries, test):
    return sum(1 for entry in entries if test(entry))


def report(tandem, single, margin_checked):
    split = [entry for entry in tandem if splits(entry)]
    print()
    print("tandem envelopes %d, exact multihit splits %d, records differ from exact %d, a domain lost %d" % (
        len(tandem), len(split), count(tandem, differs), count(tandem, lambda e: differs(e) and lost(e))))
    print("  of those that differ, the strip-synchronous rule in floating point gives exact's records in %d" % (
        count(tandem, lambda e: differs(e) and not by_rule(e))))
    print("single-domain envelopes %d, exact multihit splits %d, records differ from exact %d" % (
        len(single), count(single, splits), count(single, differs)))

    # counts per setting
    print()
    head = ("margin", "near", "tandem flagged", "differ, no flag", "lost, no flag", "split, no flag",
            "rule, no flag", "single flagged")
    print("%6s %5s %15s %16s %14s %15s %14s %15s" % head)
    settings = [(margin, NEAR) for margin in MARGINS] + [(16, near) for near in NEARS if near != NEAR]
    if margin_checked not in MARGINS:
        settings.append((margin_checked, NEAR))
    if margin_checked != 16:
        settings += [(margin_checked, near) for near in NEARS if near != NEAR]
    figures = {}
    for margin, near in settings:
        quiet = lambda entry: not flagged(entry, margin, near)
        row = (count(tandem, lambda e: not quiet(e)),
               count(tandem, lambda e: differs(e) and quiet(e)),
               count(tandem, lambda e: differs(e) and lost(e) and quiet(e)),
               count(split, lambda e: differs(e) and quiet(e)),
               count(split, lambda e: differs(e) and by_rule(e) and quiet(e)),
               count(single, lambda e: not quiet(e)))
        figures[margin, near] = row
        print("%6d %5d %15d %16d %14d %15d %14d %9d (%.2f%%)" % ((margin, near) + row
                                                                + (100.0 * row[5] / len(single),)))

    # excess by the row of the junction in its strip
    moved = [entry for entry in split if differs(entry) and by_rule(entry)]
    print()
    print("tandem envelopes that exact multihit splits and the rule moves, by the strip row of the first copy's end")
    print("%6s %6s %8s %8s %8s" % ("row", "count", "smallest", "median", "no row"))
    for offset in range(gen_cases.PES - 1):
        values = sorted(e["excess"][NEAR] for e in moved if e["offset"] == offset and e["excess"][NEAR] is not None)
        never = sum(1 for e in moved if e["offset"] == offset and e["excess"][NEAR] is None)
        if values or never:
            print("%6d %6d %8s %8s %8d" % (offset + 1, len(values) + never, values[0] if values else "-",
                                            values[len(values) // 2] if values else "-", never))
    values = sorted(e["excess"][NEAR] for e in moved if e["excess"][NEAR] is not None)
    print("smallest excesses %s" % values[:8])
    values = sorted((e["excess"][NEAR] for e in single if e["excess"][NEAR] is not None), reverse=True)
    print("single-domain envelopes, largest excesses %s" % values[:8])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=int, default=8, help="reset value of flag_margin to check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tandem", type=int, default=2000)
    parser.add_argument("--single", type=int, default=1000)
    parser.add_argument("--list", action="store_true", help="print every tandem envelope missed at the margin")
    parser.add_argument("--nodes", type=int, nargs=2, default=[8, 40], metavar=("SMALLEST", "LARGEST"),
                        help="profile sizes; a tandem takes at most 50 nodes a copy")
    args = parser.parse_args()
    start = time.time()

    # example from the report
    failures = check_example()

    # score both sets
    smallest, largest = args.nodes
    tasks = [("tandem", args.seed, n, smallest, largest) for n in range(args.tandem)]
    tasks += [("single", args.seed, n, smallest, largest) for n in range(args.single)]
    entries = []
    step = max(1, len(tasks) // 10)
    with multiprocessing.Pool(WORKERS) as pool:
        for entry in pool.imap(score, tasks, chunksize=8):
            entries.append(entry)
            if len(entries) % step == 0 or len(entries) == len(tasks):
                print("scored %d of %d envelopes, %.0f s" % (len(entries), len(tasks), time.time() - start),
                      flush=True)
    tandem = [entry for entry in entries if entry["kind"] == "tandem"]
    single = [entry for entry in entries if entry["kind"] == "single"]

    # flags taken from the row terms against the model's own
    disagree = [entry for entry in entries if not entry["agrees"]]
    print("%s  row flags from Bx, Bu, BB and T match the model's in %d of %d envelopes" % (
        "FAIL" if disagree else "pass", len(entries) - len(disagree), len(entries)), flush=True)
    failures += len(disagree) > 0

    figures = report(tandem, single, args.margin)

    # missed tandem envelopes at the checked margin
    if args.list:
        print()
        for entry in tandem:
            if splits(entry) and differs(entry) and not flagged(entry, args.margin, NEAR):
                print("tandem %4d  M %2d  L %3d  row %s  excess %4s  fixed %s  exact %s  sync %s" % (
                    entry["n"], entry["nodes"], entry["length"], entry["offset"] + 1, entry["excess"][NEAR],
                    entry["fixed"], entry["exact"][THRESHOLD], entry["sync"]))

    # bars at the checked margin
    print()
    moved = count(tandem, lambda e: splits(e) and differs(e) and by_rule(e))
    ok = moved > 0
    failures += not ok
    print("%s  tandem envelopes that exact multihit splits and the rule moves: %d" % ("pass" if ok else "FAIL", moved))
    row = figures[args.margin, NEAR]
    print("note  margin %d leaves %d more unflagged that only the rounding moves, not counted" % (
        args.margin, row[3] - row[4]))
    ok = row[4] == 0
    failures += not ok
    print("%s  margin %d leaves %d tandem envelopes unflagged that exact multihit splits and the rule moves" % (
        "pass" if ok else "FAIL", args.margin, row[4]))
    ok = row[5] <= SINGLE_LIMIT * len(single)
    failures += not ok
    print("%s  margin %d flags %d of %d single-domain envelopes (limit %.1f%%)" % (
        "pass" if ok else "FAIL", args.margin, row[5], len(single), 100 * SINGLE_LIMIT))

    print("%d checks failed, %.0f s" % (failures, time.time() - start))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
