# Wollongong-PDD model self-checks

import argparse
import decimal
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import pdd_model as model
from pdd_model import MINF, add, lin, logsum, oadd, post

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print("pass  %s" % name, flush=True)
    else:
        failed += 1
        print("FAIL  %s  %s" % (name, detail), flush=True)


# literal transcription of the function, one cell at a time

def literal(profile, cfg, x, pes):
    length, nodes = len(x), profile.length

    def tr(k, f):
        return profile.nodes[k - 1][f] if 1 <= k <= nodes else MINF

    def cell(table, i, k):
        return table.get((i, k), MINF)

    # forward
    fm, fi, fd = {}, {}, {}
    n, j, c = [0], [MINF], [MINF]
    e, bu, bx, jh = [MINF], [MINF], [MINF], {}
    for i in range(1, length + 1):
        s = (i - 1) // pes
        jh[s] = j[s * pes]
        bu.append(logsum(add(n[i - 1], cfg.tNB), add(jh[s], cfg.tJB)))
        bx.append(logsum(add(n[i - 1], cfg.tNB), add(j[i - 1], cfg.tJB)))
        for k in range(1, nodes + 1):
            fm[i, k] = add(logsum(logsum(add(cell(fm, i - 1, k - 1), tr(k - 1, 20)),
                                         add(cell(fi, i - 1, k - 1), tr(k - 1, 23))),
                                  logsum(add(cell(fd, i - 1, k - 1), tr(k - 1, 25)), add(bu[i], cfg.entry))),
                           profile.emission(k, x[i - 1]))
            fi[i, k] = logsum(add(cell(fm, i - 1, k), tr(k, 21)), add(cell(fi, i - 1, k), tr(k, 24)))
            fd[i, k] = MINF if k == 1 else logsum(add(fm[i, k - 1], tr(k - 1, 22)), add(fd[i, k - 1], tr(k - 1, 26)))
        total = MINF
        for k in range(1, nodes + 1):
            total = logsum(total, fm[i, k])
        e.append(total)
        n.append(add(n[i - 1], cfg.tNN))
        j.append(logsum(add(j[i - 1], cfg.tJJ), add(total, cfg.tEJ)))
        c.append(logsum(add(c[i - 1], cfg.tCC), add(total, cfg.tEC)))
    score = add(c[length], cfg.tCT)

    # backward
    bm, bi, bd, mn = {}, {}, {}, {}
    bc, bj, be, bb = {}, {}, {}, {}
    g, srow = {}, {}
    for i in range(length, 0, -1):
        if i == length:
            bc[i], bj[i] = cfg.tCT, MINF
        else:
            bc[i] = add(bc[i + 1], cfg.tCC)
            reentry = add(g[i // pes], cfg.tJB) if i % pes == 0 else MINF
            bj[i] = logsum(add(bj[i + 1], cfg.tJJ), reentry)
        be[i] = logsum(add(bc[i], cfg.tEC), add(bj[i], cfg.tEJ))
        for k in range(nodes, 0, -1):
            bm[i, k] = logsum(logsum(add(cell(mn, i + 1, k + 1), tr(k, 20)), be[i]),
                              logsum(add(cell(bi, i + 1, k), tr(k, 21)), add(cell(bd, i, k + 1), tr(k, 22))))
            bi[i, k] = logsum(add(cell(mn, i + 1, k + 1), tr(k, 23)), add(cell(bi, i + 1, k), tr(k, 24)))
            bd[i, k] = logsum(add(cell(mn, i + 1, k + 1), tr(k, 25)), add(cell(bd, i, k + 1), tr(k, 26)))
            mn[i, k] = add(bm[i, k], profile.emission(k, x[i - 1]))
        acc = MINF
        for k in range(nodes, 0, -1):
            acc = logsum(acc, mn[i, k])
        srow[i] = acc
        bb[i] = add(acc, cfg.entry)
        s = (i - 1) // pes
        g[s] = logsum(g.get(s, MINF), bb[i])

    # posteriors and flag
    rows = {}
    for i in range(1, length + 1):
        msum = sum(lin(post(fm[i, k], bm[i, k], score)) for k in range(1, nodes + 1))
        flag = 0
        if bx[i] != MINF and bb[i] != MINF and score != MINF:
            floor = score - cfg.flag_near
            flag = int(bx[i] - bu[i] >= cfg.flag_margin and bx[i] + bb[i] >= floor
                       or bu[i] - bx[i] >= cfg.flag_margin and bu[i] + bb[i] >= floor)
        rows[i] = (msum, min(1023, msum >> 6), lin(post(bu[i], bb[i], score)) >> 6,
                   lin(post(e[i], be[i], score)) >> 6, flag)

    # OA fill
    om, oi, od, ptr = {}, {}, {}, {}
    ob, entry, on, oj, nb, jb, ej, oeu = {}, {}, {length: MINF}, {length: 0}, {}, {}, {}, {}
    for i in range(length, 0, -1):
        s = (i - 1) // pes
        ojh = oj[min(length, s * pes + pes)]
        oeu[i], ej[i] = (ojh, 1) if ojh > 0 else (0, 0)
        for k in range(nodes, 0, -1):
            p_m = lin(post(fm[i, k], bm[i, k], score)) >> 8
            p_i = lin(post(fi[i, k], bi[i, k], score)) >> 8
            cm, ci, cd, ce = cell(om, i + 1, k + 1), cell(oi, i + 1, k), cell(od, i, k + 1), oeu[i]
            best = max(cm, ci, cd, ce)
            pm = 3 if ce == best else [cm, ci, cd].index(best)
            om[i, k] = oadd(best, p_m)
            pi = 0 if cm >= ci else 1
            oi[i, k] = oadd(max(cm, ci), p_i)
            pd = 0 if cm >= cd else 1
            od[i, k] = max(cm, cd)
            ptr[i, k] = pm | pi << 2 | pd << 3
        p = i - 1
        values = [om[i, k] for k in range(1, nodes + 1)]
        ob[p] = max(values)
        entry[p] = values.index(ob[p]) + 1
        on[p] = max(on[p + 1], ob[p])
        oj[p] = max(oj[p + 1], ob[p])
        nb[p] = int(ob[p] > on[p + 1])
        jb[p] = int(ob[p] > oj[p + 1])

    # traceback walk
    walk = []
    state, p = "N", 0
    while True:
        if state in "NJ":
            if p == length:
                break
            if (nb if state == "N" else jb)[p]:
                state, i, k = "M", p + 1, entry[p]
                continue
            walk.append((0 if state == "N" else 3) << 13)
            p += 1
            continue
        nib = ptr[i, k]
        if state == "M":
            walk.append(1 << 13 | (k - 1))
            target = [("M", i + 1, k + 1), ("I", i + 1, k), ("D", i, k + 1), None][nib & 3]
        elif state == "I":
            walk.append(2 << 13 | (k - 1))
            target = [("M", i + 1, k + 1), ("I", i + 1, k)][nib >> 2 & 1]
        else:
            target = [("M", i + 1, k + 1), ("D", i, k + 1)][nib >> 3 & 1]
        if target and target[1] <= length and target[2] <= nodes:
            state, i, k = target
            continue
        if ej[i]:
            state, p = "J", i
            continue
        walk += [4 << 13] * (length - i)
        break

    return dict(fm=fm, fi=fi, fd=fd, e=e, n=n, j=j, c=c, bu=bu, bx=bx, jh=jh, T=score, bm=bm, bi=bi, bd=bd,
                mn=mn, bc=bc, bj=bj, be=be, bb=bb, g=g, srow=srow, rows=rows, om=om, oi=oi, od=od, ptr=ptr,
                ob=ob, entry=entry, on=on, oj=oj, nb=nb, jb=jb, ej=ej, walk=walk)


def compare_literal(r, ref, nodes):
    length = r.L
    bad = []

    def same(name, a, b):
        if a != b:
            bad.append("%s %s != %s" % (name, a, b))

    for i in range(1, length + 1):
        for k in range(1, model.NODES + 1):
            inside = k <= nodes
            for name, arr, tab in (("M", r.M, ref["fm"]), ("I", r.I, ref["fi"]), ("D", r.D, ref["fd"]),
                                   ("BM", r.BM, ref["bm"]), ("BI", r.BI, ref["bi"]), ("BD", r.BD, ref["bd"]),
                                   ("Mn", r.Mn, ref["mn"]), ("OM", r.OM, ref["om"]), ("OI", r.OI, ref["oi"]),
                                   ("OD", r.OD, ref["od"]), ("ptr", r.ptr, ref["ptr"])):
                expect = tab[i, k] if inside else (0 if name == "ptr" else MINF)
                same("%s(%d,%d)" % (name, i, k), arr[i][k], expect)
        same("E(%d)" % i, r.E[i], ref["e"][i])
        same("Bu(%d)" % i, r.Bu[i], ref["bu"][i])
        same("Bx(%d)" % i, r.Bx[i], ref["bx"][i])
        same("BB(%d)" % i, r.BB[i], ref["bb"][i])
        same("BE(%d)" % i, r.BE[i], ref["be"][i])
        same("S(%d)" % i, r.S[i], ref["srow"][i])
        same("row(%d)" % i, (r.msum[i], r.match[i], r.begin[i], r.end[i], r.flag[i]), ref["rows"][i])
        same("ej(%d)" % i, r.ej[i], ref["ej"][i])
    for i in range(0, length + 1):
        same("N(%d)" % i, r.N[i], ref["n"][i])
        same("J(%d)" % i, r.J[i], ref["j"][i])
        same("C(%d)" % i, r.C[i], ref["c"][i])
        same("ON(%d)" % i, r.ON[i], ref["on"][i])
        same("OJ(%d)" % i, r.OJ[i], ref["oj"][i])
    for i in range(1, length + 1):
        same("BC(%d)" % i, r.BC[i], ref["bc"][i])
        same("BJ(%d)" % i, r.BJ[i], ref["bj"][i])
    for p in range(length):
        same("OB(%d)" % p, (r.OB[p], r.entry[p], r.nb[p], r.jb[p]),
             (ref["ob"][p], ref["entry"][p], ref["nb"][p], ref["jb"][p]))
    for s in range(r.strips):
        same("Jh(%d)" % s, r.Jh[s], ref["jh"][s])
        same("G(%d)" % s, r.G[s], ref["g"][s])
    same("T", r.T, ref["T"])
    same("alignment", r.alignment, ref["walk"])
    return bad


def random_case(rng, nodes, length, extreme=False):
    def score(low, high):
        if rng.random() < 0.05:
            return MINF
        return rng.randint(low, high)

    rows = []
    for _ in range(nodes):
        if extreme:
            emission = [rng.choice((32767, -32767, rng.randint(-30000, 30000))) for _ in range(20)]
        else:
            emission = [rng.randint(-80, 40) for _ in range(20)]
        rows.append(emission + [score(-100, 0) for _ in range(7)])
    profile = model.Profile(rows)
    cfg = model.Config()
    for index in range(9):
        cfg.write(index, score(-120, 0) & 0xFFFF)
    cfg.write(9, rng.choice((0, 16, 64)))
    cfg.write(10, rng.choice((0, 64, 300)))
    residues = [rng.randrange(32) for _ in range(length)]
    return profile, cfg, residues


# checks

def check_tables():
    decimal.getcontext().prec = 50
    ln2 = decimal.Decimal(2).ln()
    worst = 1.0
    exact = []
    for d in range(128):
        value = 16 * (1 + (-(decimal.Decimal(d) / 16) * ln2).exp()).ln() / ln2
        exact.append(int((value + decimal.Decimal("0.5")).to_integral_value(decimal.ROUND_FLOOR)))
        worst = min(worst, abs(float(value - int(value)) - 0.5))
    check("LS matches 50-digit evaluation", model.LS == exact,
          "first difference at d = %s" % next((d for d in range(128) if model.LS[d] != exact[d]), None))
    check("LS[0] = 16, LS[88] = 1, LS[89] = 0",
          (model.LS[0], model.LS[88], model.LS[89]) == (16, 1, 0), str(model.LS[86:91]))
    check("LS never rises and is 0 from 89", all(model.LS[d] >= model.LS[d + 1] for d in range(127))
          and not any(model.LS[89:]))
    print("      nearest table value to a rounding edge: %.3g" % worst)
    ex_exact = [min(65535, int((65536 * (-(decimal.Decimal(b) / 16) * ln2).exp()
                                + decimal.Decimal("0.5")).to_integral_value(decimal.ROUND_FLOOR)))
                for b in range(16)]
    check("EX matches 50-digit evaluation", model.EX == ex_exact)


def check_arithmetic():
    check("lin at the edges", (lin(MINF), lin(0), lin(5), lin(-1), lin(-16), lin(-255), lin(-256), lin(-32767))
          == (0, 65535, 65535, model.EX[1], model.EX[0] >> 1, model.EX[15] >> 15, 0, 0))
    check("add keeps MINF and clamps", (add(MINF, 5), add(5, MINF), add(32767, 100), add(-32767, -100),
                                        add(-20000, -20000)) == (MINF, MINF, 32767, -32767, -32767))
    check("logsum with MINF", (logsum(MINF, MINF), logsum(MINF, -7), logsum(-7, MINF)) == (MINF, -7, -7))
    check("logsum at 0, 88, 89 and across the range",
          (logsum(0, 0), logsum(0, -88), logsum(0, -89), logsum(-32767, 32767), logsum(32767, 32767))
          == (16, 1, 0, 32767, 32767))
    check("logsum is not associative", any(
        logsum(logsum(a, b), c) != logsum(a, logsum(b, c))
        for a, b, c in ((0, -3, -7), (0, -20, -20), (5, 1, -9), (0, -12, -12))))
    check("post and oadd", (post(MINF, 0, 0), post(0, 0, MINF), post(10, 20, 5), post(30000, 30000, -30000),
                            oadd(MINF, 9), oadd(0, 9)) == (MINF, MINF, 25, 32767, MINF, 9))
    ls_table, ex_table = model._tables()
    values = np.array([MINF, -32767, -5000, -300, -256, -255, -100, -17, -16, -1, 0, 1, 120, 32767])
    pairs = [(a, b) for a in values for b in values]
    a = np.array([p[0] for p in pairs])
    b = np.array([p[1] for p in pairs])
    check("vector add, logsum and lin match the scalar ones",
          list(model.vadd(a, b)) == [add(int(x), int(y)) for x, y in pairs]
          and list(model.vlogsum(a, b, ls_table)) == [logsum(int(x), int(y)) for x, y in pairs]
          and list(model.vlin(values, ex_table)) == [lin(int(x)) for x in values])


def check_literal(rng):
    shapes = [(1, 1, 8), (5, 1, 8), (7, 9, 8), (20, 17, 8), (33, 24, 8), (12, 13, 3), (9, 11, 5), (16, 8, 8)]
    for nodes, length, pes in shapes:
        profile, cfg, residues = random_case(rng, nodes, length)
        r = model.score_envelope(profile, cfg, residues, pes)
        bad = compare_literal(r, literal(profile, cfg, residues, pes), nodes)
        check("cell by cell against literal form, M = %d L = %d P = %d" % (nodes, length, pes), not bad,
              "; ".join(bad[:4]))
    profile, cfg, residues = random_case(rng, 10, 12, extreme=True)
    r = model.score_envelope(profile, cfg, residues, 8)
    bad = compare_literal(r, literal(profile, cfg, residues, 8), 10)
    check("cell by cell against literal form, clamped scores", not bad, "; ".join(bad[:4]))

    rng2 = random.Random(77)
    profile = gen_cases.make_profile(rng2, 30)
    cfg = gen_cases.make_config(30, 40)
    residues = gen_cases.domain_envelope(rng2, profile, 40, domains=2)
    r = model.score_envelope(profile, cfg, residues, 8)
    bad = compare_literal(r, literal(profile, cfg, residues, 8), 30)
    check("cell by cell against literal form, two domains", not bad, "; ".join(bad[:4]))


def mass_checks(name, profile, cfg, residues, pes=8):
    r = model.score_envelope(profile, cfg, residues, pes)
    length, total = r.L, r.T

    # backward of N down to row 0
    bn = [MINF] * (length + 1)
    for i in range(length - 1, -1, -1):
        bn[i] = logsum(add(bn[i + 1], cfg.tNN), add(r.BB[i + 1], cfg.tNB))
    check("%s: backward start score %d against T %d" % (name, bn[0], total), abs(bn[0] - total) <= 4)

    # every residue is covered once: domain cells, flanks and the skip of strip re-entry
    # rows whose flank share is under 1/64 count as inside a domain
    worst = 0.0
    inside = []
    for i in range(1, length + 1):
        cells = sum(lin(post(r.M[i][k], r.BM[i][k], total)) + lin(post(r.I[i][k], r.BI[i][k], total))
                    for k in range(1, r.nodes + 1))
        flank = (lin(post(add(r.N[i - 1], cfg.tNN), bn[i], total))
                 + lin(post(add(r.J[i - 1], cfg.tJJ), r.BJ[i], total))
                 + lin(post(add(r.C[i - 1], cfg.tCC), r.BC[i], total)))
        strip = (i - 1) // pes
        skip = sum(lin(post(add(r.Jh[strip], cfg.tJB), r.BB[q + 1], total))
                   for q in range(i, min(length, strip * pes + pes)))
        worst = max(worst, abs((cells + flank + skip) / 65536 - 1))
        if flank + skip < 1024:
            inside.append(cells / 65536)

    # rounding of the scores alone can move a posterior by 2^(3/16)
    limit = 2 ** (3 / 16) - 1
    check("%s: row mass within %.3f of 1 (worst %.3f)" % (name, limit, worst), worst < limit)
    spread = max(abs(v - 1) for v in inside) if inside else 1.0
    check("%s: M + I mass of %d domain rows near 1 (worst %.3f)" % (name, len(inside), spread), spread < limit)
    begins = sum(lin(post(r.Bu[i], r.BB[i], total)) for i in range(1, length + 1)) / 65536
    ends = sum(lin(post(r.E[i], r.BE[i], total)) for i in range(1, length + 1)) / 65536
    check("%s: begin mass %.3f against end mass %.3f" % (name, begins, ends),
          abs(begins - ends) <= 0.1 * max(1.0, ends) and ends < length)
    return r


def check_traceback(name, r):
    # each domain's posteriors along its path must give back the OA value at its entry
    bad = []
    length, state, p = r.L, "N", 0
    while state != "C":
        if p == length:
            break
        if not (r.nb if state == "N" else r.jb)[p]:
            p += 1
            continue
        start, i, k, cell, path = p, p + 1, r.entry[p], "M", 0
        while True:
            nibble = r.ptr[i][k]
            if cell == "M":
                path += lin(post(r.M[i][k], r.BM[i][k], r.T)) >> 8
                move = nibble & 3
                if move == 3:
                    break
                cell, i, k = (("M", i + 1, k + 1), ("I", i + 1, k), ("D", i, k + 1))[move]
            elif cell == "I":
                path += lin(post(r.I[i][k], r.BI[i][k], r.T)) >> 8
                cell, i, k = (("M", i + 1, k + 1), ("I", i + 1, k))[nibble >> 2 & 1]
            else:
                cell, i, k = (("M", i + 1, k + 1), ("D", i, k + 1))[nibble >> 3 & 1]
            if i > length or k > r.nodes:
                bad.append("domain from %d leaves the matrix" % (start + 1))
                break
        if path + r.OEu[i] != r.OB[start]:
            bad.append("domain from %d: path %d + end %d, OA %d" % (start + 1, path, r.OEu[i], r.OB[start]))
        state, p = ("J", i) if r.ej[i] else ("C", i)
    check("%s: path posteriors add up to the OA value of each domain" % name, not bad, "; ".join(bad[:3]))

    order = [a >> 13 for a in r.alignment]
    check("%s: L entries, N flank first and C flank last" % name, len(order) == length
          and order == sorted(order, key=lambda s: {0: 0, 4: 2}.get(s, 1)))


def check_pointer_words(name, r):
    words = model.pointer_words(r)
    bad = 0
    for i in range(1, r.L + 1):
        strip, j = (i - 1) // 8, (i - 1) % 8
        for k in range(1, model.NODES + 1):
            d = k + j
            nibble = words[64 * strip + ((d % 256) >> 2)] >> (4 * (8 * (d % 4) + j)) & 15
            bad += nibble != r.ptr[i][k]
    check("%s: pointer words give back every cell (%d words)" % (name, len(words)), bad == 0 and
          len(words) == 64 * r.strips, "%d cells differ" % bad)


def check_shapes():
    rng = random.Random(5)
    profile = gen_cases.make_profile(rng, 256)
    cfg = gen_cases.make_config(256, 128)
    for length in (1, 7, 9, 83, 127):
        residues = gen_cases.domain_envelope(rng, profile, length) if length > 12 else \
            gen_cases.homolog(rng, profile, 10, 9 + length)
        r = model.score_envelope(profile, cfg, residues)
        ok = (len(r.M) == length + 1 and len(r.records) == length + 1 and len(r.tb_records) == length
              and len(r.Jh) == (length + 7) // 8 and all(v == MINF for v in r.M[0]))
        check("L = %d: sizes, row 0 and strip count %d" % (length, r.strips), ok)
        check_pointer_words("L = %d" % length, r)


def check_codes():
    rng = random.Random(11)
    profile = gen_cases.make_profile(rng, 40)
    cfg = gen_cases.make_config(40, 30)
    check("codes 20 to 31 emit 0", all(profile.emission(k, x) == 0 for k in (1, 20, 40) for x in range(20, 32)))
    base = gen_cases.domain_envelope(rng, profile, 30)
    results = []
    for code in range(20, 32):
        residues = list(base)
        residues[5] = residues[17] = code
        results.append(model.score_envelope(profile, cfg, residues).records)
    check("every code 20 to 31 gives the same records", all(rec == results[0] for rec in results))

    # a zero emission column in place of the code
    rows = [node[:] for node in profile.nodes]
    for node in rows:
        node[3] = 0
    zero = model.Profile(rows)
    residues = [4 if x == 3 else x for x in base]
    residues[5] = residues[17] = 3
    a = model.score_envelope(zero, cfg, residues)
    residues[5] = residues[17] = 25
    b = model.score_envelope(profile, cfg, residues)
    check("code 25 scores as a zero emission column", a.records == b.records and a.T == b.T)


def check_flags():
    stream, _ = gen_cases.case_dr1_tandem()
    envelopes = [event for event in model.parse_stream(stream.items) if event[0] == "envelope"]
    results = {}
    for _, ident, residues, profile, cfg in envelopes:
        results[ident] = model.score_envelope(profile, cfg, residues)
    tandem, single = results[0x2001], results[0x2002]
    rows = [i for i in range(1, tandem.L + 1) if tandem.flag[i]]
    check("tandem repeat inside strip 5 sets the flag (rows %s)" % rows, tandem.env_flag == 1
          and rows and all(41 <= i <= 48 for i in rows))
    check("single domain over residues 41 to 88 is not flagged", single.env_flag == 0)
    domains = model.define_domains(single.records, 512, 512)
    check("single domain found as one domain %s" % domains, len(domains) == 1
          and abs(domains[0][0] - 41) <= 2 and abs(domains[0][1] - 88) <= 2)

    # the envelope that runs at the reset values of the flag registers
    margin = results[0x22]
    rows = [i for i in range(1, margin.L + 1) if margin.flag[i]]
    check("flag_margin resets to 8", model.Config().flag_margin == 8)
    check("reset margin flags rows %s of envelope 0022" % rows, margin.env_flag == 1 and rows == [10, 11, 12])
    _, _, residues, profile, cfg = [event for event in envelopes if event[1] == 0x22][0]
    wide = cfg.copy()
    wide.flag_margin = 64
    check("a margin of 64 leaves envelope 0022 unflagged",
          model.score_envelope(profile, wide, residues).env_flag == 0)

    # tandem repeats whose junction lies across a strip boundary, at the reset flag registers
    for ident, expected in gen_cases.FLAG_JUNCTION.items():
        result = results[ident]
        rows = [i for i in range(1, result.L + 1) if result.flag[i]]
        domains = [d[:2] for d in model.define_domains(result.records, 512, 512)]
        check("junction case %04x: T %d, domains %s, flagged rows %s" % (ident, result.T, domains, rows),
              (result.T, domains) == expected and result.env_flag == 1)
    return results


def delete_steps(r):
    steps, state, position = 0, model.ST_N, 0
    while True:
        if state in (model.ST_N, model.ST_J):
            if position == r.L:
                return steps
            if (r.nb if state == model.ST_N else r.jb)[position]:
                state, i, k = model.ST_M, position + 1, r.entry[position]
            else:
                position += 1
            continue
        nibble = r.ptr[i][k]
        if state == model.ST_M:
            step = ((model.ST_M, i + 1, k + 1), (model.ST_I, i + 1, k), (model.ST_D, i, k + 1), None)[nibble & 3]
        elif state == model.ST_I:
            step = ((model.ST_M, i + 1, k + 1), (model.ST_I, i + 1, k))[nibble >> 2 & 1]
        else:
            steps += 1
            step = ((model.ST_M, i + 1, k + 1), (model.ST_D, i, k + 1))[nibble >> 3 & 1]
        if step is not None and step[1] <= r.L and step[2] <= r.nodes:
            state, i, k = step
        elif r.ej[i]:
            state, position = model.ST_J, i
        else:
            return steps


def check_delete_runs():
    profile = gen_cases.make_delete_run_profile()
    r = model.score_envelope(profile, gen_cases.delete_run_config(), [n % 2 for n in range(128)])
    starts = sum(entry == model.ST_M << 13 for entry in r.alignment)
    steps = delete_steps(r)
    check("delete-run walk: %d domains, %d D steps" % (starts, steps), starts == 16 and steps == 16 * 254)


def check_stream():
    rng = random.Random(3)
    profile = gen_cases.make_profile(rng, 20)
    cfg = gen_cases.make_config(20, 20)
    residues = gen_cases.domain_envelope(rng, profile, 30)
    stream = gen_cases.Stream()
    stream.envelope(1, residues)
    stream.config(cfg)
    stream.profile(profile)
    stream.envelope(2, residues)
    early = model.envelope_beats(3, residues)
    stream.items += early[:1] + [(1, early[1][1])]
    stream.items += [(1, 0x7)]
    stream.envelope(4, residues[:5])
    stream.reset(8)
    stream.envelope(5, residues)
    out = model.run_stream(stream.items)
    kinds = [(tag, data & 15, data >> 8 & 0xFFFF) for tag, data in out if tag in (0, 1) and data & 15 in (1, 4)]
    check("stream: error, scored, early TLAST dropped, unknown type skipped, reset clears the profile",
          kinds == [(1, 4, 1), (0, 1, 2), (0, 1, 4), (1, 4, 5)] and (0xE, 8) in out, str(kinds))
    direct = model.envelope_packet(2, model.score_envelope(profile, cfg, residues), cfg)
    check("stream packet equals the direct packet", out[1:1 + len(direct)] == direct)
    parsed = [event for event in model.parse_stream(stream.items) if event[0] == "profile"]
    check("profile beats parse back", parsed and parsed[0][1].nodes == profile.nodes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb-table", type=int, metavar="D",
                        help="add 1 to LS[D] first, to see the checks fail")
    args = parser.parse_args()
    if args.perturb_table is not None:
        model.LS[args.perturb_table] += 1
        print("LS[%d] raised to %d" % (args.perturb_table, model.LS[args.perturb_table]))

    rng = random.Random(2024)
    print("tables and arithmetic", flush=True)
    check_tables()
    check_arithmetic()

    print("literal form", flush=True)
    check_literal(rng)

    print("posterior mass", flush=True)
    rng2 = random.Random(8)
    profile = gen_cases.make_profile(rng2, 64)
    cfg = gen_cases.make_config(64, 100)
    single = (gen_cases.background(rng2, 40) + gen_cases.homolog(rng2, profile, 1, 48)
              + gen_cases.background(rng2, 8))
    r = mass_checks("single domain", profile, cfg, single)
    check_traceback("single domain", r)
    two = gen_cases.domain_envelope(rng2, profile, 100, domains=2)
    r = mass_checks("two domains", profile, cfg, two)
    check_traceback("two domains", r)
    big = gen_cases.make_profile(rng2, 256)
    full = gen_cases.domain_envelope(rng2, big, 128, domains=2)
    r = mass_checks("full size", big, gen_cases.make_config(256, 128), full)
    check_traceback("full size", r)
    check_pointer_words("full size", r)

    print("multihit flag", flush=True)
    results = check_flags()
    for ident, result in results.items():
        check_traceback("envelope %04x" % ident, result)

    print("lengths and codes", flush=True)
    check_shapes()
    check_codes()

    print("stream", flush=True)
    check_stream()

    print("workload walks", flush=True)
    check_delete_runs()

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
