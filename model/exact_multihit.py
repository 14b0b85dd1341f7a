# Wollongong-PDD exact multihit comparison

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import pdd_model as model

NEG = -np.inf


def bits(value):
    return NEG if value == model.MINF else value / 16.0


def lse(a, b):
    return np.logaddexp2(a, b)


def p10(x):
    return min(1023, int(math.floor(min(1.0, 2.0 ** x) * 1024))) if x > NEG else 0


def exact_records(profile, config, residues, strip=None):
    length, nodes = len(residues), profile.length
    table = np.where(profile.table == model.MINF, NEG, profile.table / 16.0)[:, :nodes + 2]
    table[:, nodes + 1] = NEG
    emis = np.zeros((32, nodes + 2))
    emis[:20] = table[:20]
    t_mm, t_mi, t_md, t_im, t_ii, t_dm, t_dd = (table[f] for f in range(20, 27))
    cfg = {name: bits(getattr(config, name)) for name in model.CONFIG_NAMES[:9]}
    width = nodes + 2

    # forward with J feeding every row
    fm = np.full((length + 2, width), NEG)
    fi = np.full((length + 2, width), NEG)
    fd = np.full((length + 2, width), NEG)
    n, j, c = [0.0], [NEG], [NEG]
    e, begin = [NEG], [lse(cfg["tNB"], NEG)]
    for i in range(1, length + 1):
        x = residues[i - 1]
        k = slice(1, nodes + 1)
        prev = slice(0, nodes)
        fm[i, k] = emis[x, k] + lse(lse(fm[i - 1, prev] + t_mm[prev], fi[i - 1, prev] + t_im[prev]),
                                    lse(fd[i - 1, prev] + t_dm[prev], begin[i - 1] + cfg["entry"]))
        fi[i, k] = lse(fm[i - 1, k] + t_mi[k], fi[i - 1, k] + t_ii[k])
        for node in range(2, nodes + 1):
            fd[i, node] = lse(fm[i, node - 1] + t_md[node - 1], fd[i, node - 1] + t_dd[node - 1])
        e.append(np.logaddexp2.reduce(fm[i, k]))
        n.append(n[-1] + cfg["tNN"])
        j.append(lse(j[-1] + cfg["tJJ"], e[i] + cfg["tEJ"]))
        c.append(lse(c[-1] + cfg["tCC"], e[i] + cfg["tEC"]))
        begin.append(lse(n[i] + cfg["tNB"], j[i] + cfg["tJB"]))

        # strip-synchronous re-entry, for telling the rule from the rounding
        if strip and i < length:
            begin[i] = lse(n[i] + cfg["tNB"], j[i // strip * strip] + cfg["tJB"])
    total = c[length] + cfg["tCT"]

    # backward
    mn = np.full((length + 2, width + 1), NEG)
    bi = np.full((length + 2, width), NEG)
    bb = [NEG] * (length + 1)
    bj, bc = NEG, cfg["tCT"]
    gathered = NEG
    records = [0] * (length + 1)
    for i in range(length, 0, -1):
        if i < length:
            if not strip:
                bj = lse(bj + cfg["tJJ"], bb[i] + cfg["tJB"])
            elif i % strip == 0:
                bj = lse(bj + cfg["tJJ"], gathered + cfg["tJB"])
                gathered = NEG
            else:
                bj = bj + cfg["tJJ"]
            bc = bc + cfg["tCC"]
        be = lse(bc + cfg["tEC"], bj + cfg["tEJ"])
        k = slice(1, nodes + 1)
        nxt = slice(2, nodes + 2)
        bd = np.full(width + 1, NEG)
        for node in range(nodes, 0, -1):
            bd[node] = lse(mn[i + 1, node + 1] + t_dm[node], bd[node + 1] + t_dd[node])
        bm = lse(lse(mn[i + 1, nxt] + t_mm[k], be), lse(bi[i + 1, k] + t_mi[k], bd[2:nodes + 2] + t_md[k]))
        bi[i, k] = lse(mn[i + 1, nxt] + t_im[k], bi[i + 1, k] + t_ii[k])
        mn[i, k] = bm + emis[residues[i - 1], k]
        bb[i - 1] = np.logaddexp2.reduce(mn[i, k]) + cfg["entry"]
        gathered = lse(gathered, bb[i - 1])

        # posteriors in the fixed-point record layout
        match = np.exp2(fm[i, k] + bm - total).sum() if total > NEG else 0.0
        match10 = min(1023, int(math.floor(match * 1024)))
        records[i] = match10 | p10(begin[i - 1] + bb[i - 1] - total) << 10 | p10(e[i] + be - total) << 20
    return total, records


def shift(fixed, exact):
    if not fixed and not exact:
        return 0
    if not fixed or not exact:
        return None
    worst = 0
    for a, others in ((fixed, exact), (exact, fixed)):
        for start, end, _ in a:
            worst = max(worst, min(max(abs(start - s), abs(end - t)) for s, t, _ in others))
    return worst


def compare(first, second):
    if [d[:2] for d in first] == [d[:2] for d in second]:
        return 0, 0, 0
    distance = shift(first, second)
    return 1, distance or 0, int(distance is None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--cases", default=gen_cases.CASES_DIR)
    args = parser.parse_args()
    names = args.names or list(gen_cases.CASES)

    # per case: envelopes, flagged, then (moved, largest shift, lost) for three pairs
    rows = []
    tandem = []
    for name in names:
        path = os.path.join(args.cases, name + ".in.hex")
        if not os.path.exists(path):
            sys.exit("missing %s, run gen_cases.py first" % path)
        print("comparing %s" % name, flush=True)
        row = [name, 0, 0, [0, 0, 0], [0, 0, 0], [0, 0, 0], 0]
        for event in model.parse_stream(gen_cases.read_hex(path)):
            if event[0] != "envelope" or event[3] is None:
                continue
            _, ident, residues, profile, config = event
            thresholds = config.begin_thr, config.end_thr
            fixed = model.score_envelope(profile, config, residues)
            fixed_domains = model.define_domains(fixed.records, *thresholds)
            total, records = exact_records(profile, config, residues)
            exact_domains = model.define_domains(records, *thresholds)
            _, records = exact_records(profile, config, residues, strip=gen_cases.PES)
            sync_domains = model.define_domains(records, *thresholds)
            row[1] += 1
            row[2] += fixed.env_flag
            for column, pair in ((3, (fixed_domains, exact_domains)), (4, (sync_domains, exact_domains)),
                                 (5, (fixed_domains, sync_domains))):
                moved, distance, lost = compare(*pair)
                row[column][0] += moved
                row[column][1] = max(row[column][1], distance)
                row[column][2] += lost
            if compare(sync_domains, exact_domains)[0]:
                row[6] += fixed.env_flag
            if name == "dr1_tandem":
                tandem.append((ident, fixed.T / 16, total, fixed.env_flag, [d[:2] for d in fixed_domains],
                               [d[:2] for d in sync_domains], [d[:2] for d in exact_domains]))
        rows.append(row)

    # table
    print()
    print("Envelopes whose domain bounds differ, the largest shift of a bound in residues, and envelopes")
    print("where one side has no domain at all. The last column counts flagged envelopes among those that")
    print("the re-entry rule moves (sync/exact).")
    print()
    head = ("case", "env", "flag", "fixed/exact", "sync/exact", "fixed/sync", "rule+flag")
    print("%-14s %4s %5s  %-16s %-16s %-16s %10s" % head)
    print("%-14s %4s %5s  %-16s %-16s %-16s %10s" % ("", "", "", "moved shift lost", "moved shift lost",
                                                    "moved shift lost", ""))
    totals = ["all", 0, 0, [0, 0, 0], [0, 0, 0], [0, 0, 0], 0]
    for row in rows + [totals]:
        if row is not totals:
            for n in (1, 2, 6):
                totals[n] += row[n]
            for n in (3, 4, 5):
                totals[n][0] += row[n][0]
                totals[n][1] = max(totals[n][1], row[n][1])
                totals[n][2] += row[n][2]
        cells = ["%5d %5d %4d" % tuple(row[n]) for n in (3, 4, 5)]
        print("%-14s %4d %5d  %-16s %-16s %-16s %10d" % (row[0], row[1], row[2], cells[0], cells[1], cells[2],
                                                        row[6]))

    if tandem:
        print()
        print("Tandem repeat case, domains as (start, end)")
        print("%-5s %8s %8s %4s  %-20s %-20s %-20s" % ("id", "T fixed", "T exact", "flag", "fixed", "sync float",
                                                    "exact float"))
        for ident, fixed_total, exact_total, flag, fixed_domains, sync_domains, exact_domains in tandem:
            print("%04x  %8.2f %8.2f %4d  %-20s %-20s %-20s" % (ident, fixed_total, exact_total, flag,
                                                             fixed_domains, sync_domains, exact_domains))


if __name__ == "__main__":
    main()
