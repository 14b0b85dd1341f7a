# Wollongong-PDD reference model

import math

import numpy as np

MINF = -32768
SMAX = 32767
NODES = 256
MAX_RESIDUES = 128
FIELDS = 27
F_MM, F_MI, F_MD, F_IM, F_II, F_DM, F_DD = range(20, 27)

ST_N, ST_M, ST_I, ST_J, ST_C = range(5)
ST_D = 5
PKT_CONFIG, PKT_PROFILE, PKT_ENVELOPE = 1, 2, 3
REC_HEADER, REC_DOMAIN, REC_ALIGN, REC_ERROR = 1, 2, 3, 4

TAG_BEAT, TAG_LAST, TAG_IDLE, TAG_WAIT, TAG_RESET, TAG_END = 0, 1, 2, 3, 0xE, 0xF

LS = [int(math.floor(16 * math.log2(1 + 2 ** (-d / 16)) + 0.5)) for d in range(128)]
EX = [min(65535, int(math.floor(65536 * 2 ** (-b / 16) + 0.5))) for b in range(16)]


# scalar arithmetic

def clamp(x):
    return max(-SMAX, min(SMAX, x))


def add(a, b):
    if a == MINF or b == MINF:
        return MINF
    return clamp(a + b)


def logsum(a, b):
    if a == MINF:
        return b
    if b == MINF:
        return a
    d = abs(a - b)
    return add(max(a, b), LS[d] if d < 128 else 0)


def lin(x):
    if x == MINF:
        return 0
    if x >= 0:
        return 65535
    n = -x
    a = n >> 4
    if a >= 16:
        return 0
    return EX[n & 15] >> a


def post(f, b, total):
    if f == MINF or b == MINF or total == MINF:
        return MINF
    return clamp(f + b - total)


def flag_row(bx, bu, bb, total, margin, near):
    """Multihit flag of one row, in wide integers with MINF as -32768"""
    if MINF in (bx, bb, total):
        return 0
    floor = total - near
    gains = bx - bu >= margin and bx + bb >= floor
    loses = bu - bx >= margin and bu + bb >= floor
    return int(gains or loses)


def oadd(a, p):
    return MINF if a == MINF else a + p


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# vector arithmetic, same rules as the scalar functions

def _tables():
    return np.array(LS + [0], dtype=np.int64), np.array(EX, dtype=np.int64)


def vadd(a, b):
    total = np.clip(a + b, -SMAX, SMAX)
    return np.where((a == MINF) | (b == MINF), MINF, total)


def vlogsum(a, b, ls_table):
    d = np.minimum(np.abs(a - b), 128)
    total = np.minimum(np.maximum(a, b) + ls_table[d], SMAX)
    total = np.where(a == MINF, b, total)
    return np.where(b == MINF, a, total)


def vlin(x, ex_table):
    n = np.clip(-x, 0, 65535)
    shift = n >> 4
    value = np.where(shift >= 16, 0, ex_table[n & 15] >> np.minimum(shift, 15))
    value = np.where(x >= 0, 65535, value)
    return np.where(x == MINF, 0, value)


def vpost(f, b, total):
    if total == MINF:
        return np.full(f.shape, MINF, dtype=np.int64)
    value = np.clip(f + b - total, -SMAX, SMAX)
    return np.where((f == MINF) | (b == MINF), MINF, value)


# profile and configuration

class Profile:
    def __init__(self, nodes):
        if not 1 <= len(nodes) <= NODES:
            raise ValueError("profile needs 1 to 256 nodes")
        self.nodes = [[signed16(v) for v in node] for node in nodes]
        for node in self.nodes:
            if len(node) != FIELDS:
                raise ValueError("a node has 27 fields")
        self.length = len(self.nodes)

        # field table, node k in column k, columns 0 and above M at MINF
        self.table = np.full((FIELDS, NODES + 2), MINF, dtype=np.int64)
        for k, node in enumerate(self.nodes, 1):
            self.table[:, k] = node
        self.emis = np.zeros((32, NODES + 2), dtype=np.int64)
        self.emis[:20] = self.table[:20]

    def emission(self, k, x):
        return self.nodes[k - 1][x] if x < 20 else 0


CONFIG_NAMES = ["tNN", "tNB", "tEC", "tEJ", "tCC", "tCT", "tJJ", "tJB", "entry",
                "flag_margin", "flag_near", "begin_thr", "end_thr"]
CONFIG_RESET = [0, 0, 0, 0, 0, 0, 0, 0, 0, 8, 64, 512, 512]


class Config:
    def __init__(self, **values):
        for name, value in zip(CONFIG_NAMES, CONFIG_RESET):
            setattr(self, name, value)
        for name, value in values.items():
            self.write(CONFIG_NAMES.index(name), value)

    def write(self, index, value):
        if not 0 <= index < len(CONFIG_NAMES):
            return

        # scores are signed, margins and thresholds unsigned
        value &= 0xFFFF
        if index <= 8:
            value = signed16(value)
        setattr(self, CONFIG_NAMES[index], value)

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def words(self):
        return [(index, getattr(self, name) & 0xFFFF) for index, name in enumerate(CONFIG_NAMES)]


class EnvelopeResult:
    pass


def _rows(array):
    return [row[:NODES + 1] for row in array.tolist()]


# scoring of one envelope

def score_envelope(profile, config, residues, pes=8):
    length = len(residues)
    if not 1 <= length <= MAX_RESIDUES:
        raise ValueError("envelope needs 1 to 128 residues")
    nodes = profile.length
    strips = (length + pes - 1) // pes
    ls_table, ex_table = _tables()
    table = profile.table
    t = [table[f] for f in range(FIELDS)]
    tl = [table[f].tolist() for f in range(FIELDS)]
    cfg = config
    width = NODES + 2
    live = np.zeros(width, dtype=bool)
    live[1:nodes + 1] = True

    # forward arrays, row L + 1 and nodes 0 and 257 stay MINF
    fm = np.full((length + 2, width), MINF, dtype=np.int64)
    fi = np.full((length + 2, width), MINF, dtype=np.int64)
    fd = np.full((length + 2, width), MINF, dtype=np.int64)
    e_row = [MINF] * (length + 1)
    n_row = [MINF] * (length + 1)
    j_row = [MINF] * (length + 1)
    c_row = [MINF] * (length + 1)
    bu = [MINF] * (length + 1)
    bx = [MINF] * (length + 1)
    jh = [MINF] * strips
    n_row[0] = 0

    # forward rows
    tmd, tdd = tl[F_MD], tl[F_DD]
    for i in range(1, length + 1):
        strip = (i - 1) // pes
        jh[strip] = j_row[strip * pes]
        bu[i] = logsum(add(n_row[i - 1], cfg.tNB), add(jh[strip], cfg.tJB))
        bx[i] = logsum(add(n_row[i - 1], cfg.tNB), add(j_row[i - 1], cfg.tJB))
        begin_entry = np.int64(add(bu[i], cfg.entry))

        # match and insert from the row above
        above_m, above_i, above_d = fm[i - 1], fi[i - 1], fd[i - 1]
        from_m = vadd(above_m[0:NODES], t[F_MM][0:NODES])
        from_i = vadd(above_i[0:NODES], t[F_IM][0:NODES])
        from_d = vadd(above_d[0:NODES], t[F_DM][0:NODES])
        entered = np.full(NODES, begin_entry, dtype=np.int64)
        total = vlogsum(vlogsum(from_m, from_i, ls_table), vlogsum(from_d, entered, ls_table), ls_table)
        match = vadd(total, profile.emis[residues[i - 1]][1:NODES + 1])
        fm[i, 1:NODES + 1] = np.where(live[1:NODES + 1], match, MINF)
        insert = vlogsum(vadd(above_m[1:NODES + 1], t[F_MI][1:NODES + 1]),
                         vadd(above_i[1:NODES + 1], t[F_II][1:NODES + 1]), ls_table)
        fi[i, 1:NODES + 1] = np.where(live[1:NODES + 1], insert, MINF)

        # delete chain and row end, in node order
        row_m = fm[i].tolist()
        row_d = [MINF] * width
        for k in range(2, nodes + 1):
            row_d[k] = logsum(add(row_m[k - 1], tmd[k - 1]), add(row_d[k - 1], tdd[k - 1]))
        fd[i] = row_d
        end = MINF
        for k in range(1, nodes + 1):
            end = logsum(end, row_m[k])
        e_row[i] = end

        # special states
        n_row[i] = add(n_row[i - 1], cfg.tNN)
        j_row[i] = logsum(add(j_row[i - 1], cfg.tJJ), add(end, cfg.tEJ))
        c_row[i] = logsum(add(c_row[i - 1], cfg.tCC), add(end, cfg.tEC))
    total_score = add(c_row[length], cfg.tCT)

    # backward and OA arrays
    bm = np.full((length + 2, width), MINF, dtype=np.int64)
    bi = np.full((length + 2, width), MINF, dtype=np.int64)
    bd = np.full((length + 2, width), MINF, dtype=np.int64)
    mn = np.full((length + 2, width), MINF, dtype=np.int64)
    om = np.full((length + 2, width), MINF, dtype=np.int64)
    oi = np.full((length + 2, width), MINF, dtype=np.int64)
    od = np.full((length + 2, width), MINF, dtype=np.int64)
    ptr = np.zeros((length + 2, width), dtype=np.int64)
    bb = [MINF] * (length + 1)
    be = [MINF] * (length + 1)
    bj = [MINF] * (length + 1)
    bc = [MINF] * (length + 1)
    g = [MINF] * strips
    srow = [MINF] * (length + 1)
    msum = [0] * (length + 1)
    match_out = [0] * (length + 1)
    begin_out = [0] * (length + 1)
    end_out = [0] * (length + 1)
    flag_out = [0] * (length + 1)
    records = [0] * (length + 1)
    ob = [MINF] * length
    entry = [1] * length
    on = [MINF] * (length + 1)
    oj = [MINF] * (length + 1)
    nb = [0] * length
    jb = [0] * length
    ej = [0] * (length + 1)
    oeu = [0] * (length + 1)
    ojh = [0] * strips
    oj[length] = 0

    # backward rows, last to first
    tdm = tl[F_DM]
    for i in range(length, 0, -1):
        strip = (i - 1) // pes
        if i == length:
            bc[i] = cfg.tCT
            bj[i] = MINF
        else:
            bc[i] = add(bc[i + 1], cfg.tCC)
            reentry = add(g[i // pes], cfg.tJB) if i % pes == 0 else MINF
            bj[i] = logsum(add(bj[i + 1], cfg.tJJ), reentry)
        be[i] = logsum(add(bc[i], cfg.tEC), add(bj[i], cfg.tEJ))

        # delete chain, in falling node order
        below_mn, below_bi = mn[i + 1], bi[i + 1]
        below_list = below_mn.tolist()
        row_bd = [MINF] * width
        for k in range(nodes, 0, -1):
            row_bd[k] = logsum(add(below_list[k + 1], tdm[k]), add(row_bd[k + 1], tdd[k]))
        bd[i] = row_bd

        # match, insert and emission
        knodes = slice(1, NODES + 1)
        shifted = below_mn[2:NODES + 2]
        row_be = np.full(NODES, be[i], dtype=np.int64)
        value = vlogsum(vlogsum(vadd(shifted, t[F_MM][knodes]), row_be, ls_table),
                        vlogsum(vadd(below_bi[knodes], t[F_MI][knodes]),
                                vadd(bd[i][2:NODES + 2], t[F_MD][knodes]), ls_table), ls_table)
        bm[i, knodes] = np.where(live[knodes], value, MINF)
        value = vlogsum(vadd(shifted, t[F_IM][knodes]), vadd(below_bi[knodes], t[F_II][knodes]), ls_table)
        bi[i, knodes] = np.where(live[knodes], value, MINF)
        mn[i, knodes] = np.where(live[knodes], vadd(bm[i, knodes], profile.emis[residues[i - 1]][knodes]), MINF)

        # begin score of the row
        row_mn = mn[i].tolist()
        acc = MINF
        for k in range(nodes, 0, -1):
            acc = logsum(acc, row_mn[k])
        srow[i] = acc
        bb[i] = add(acc, cfg.entry)
        g[strip] = logsum(g[strip], bb[i])

        # posteriors
        match_post = vlin(vpost(fm[i, knodes], bm[i, knodes], total_score), ex_table)
        insert_post = vlin(vpost(fi[i, knodes], bi[i, knodes], total_score), ex_table)
        msum[i] = int(match_post.sum())
        match_out[i] = min(1023, msum[i] >> 6)
        begin_out[i] = lin(post(bu[i], bb[i], total_score)) >> 6
        end_out[i] = lin(post(e_row[i], be[i], total_score)) >> 6
        if bx[i] != MINF and bb[i] != MINF and total_score != MINF:
            flag_out[i] = flag_row(bx[i], bu[i], bb[i], total_score, cfg.flag_margin, cfg.flag_near)
        records[i] = match_out[i] | begin_out[i] << 10 | end_out[i] << 20 | flag_out[i] << 30

        # OA end value, once a strip
        if i == length or i % pes == 0:
            ojh[strip] = oj[min(length, strip * pes + pes)]
        if ojh[strip] > 0:
            oeu[i], ej[i] = ojh[strip], 1

        # OA fill
        cand_m = om[i + 1][2:NODES + 2]
        cand_i = oi[i + 1][knodes]
        reach = np.maximum.accumulate(np.where(live[2:NODES + 2], cand_m, MINF)[::-1])[::-1]
        cand_d = np.concatenate((reach[1:], [MINF]))
        row_od = reach
        point_d = np.where(cand_m >= cand_d, 0, 1)
        cand_e = np.full(NODES, oeu[i], dtype=np.int64)
        best = np.maximum(np.maximum(cand_m, cand_i), np.maximum(cand_d, cand_e))
        point_m = np.where(cand_e == best, 3, np.where(cand_m == best, 0, np.where(cand_i == best, 1, 2)))
        best_mi = np.maximum(cand_m, cand_i)
        point_i = np.where(cand_m >= cand_i, 0, 1)
        p_m = match_post >> 8
        p_i = insert_post >> 8
        live_k = live[knodes]
        om[i, knodes] = np.where(live_k, np.where(best == MINF, MINF, best + p_m), MINF)
        oi[i, knodes] = np.where(live_k, np.where(best_mi == MINF, MINF, best_mi + p_i), MINF)
        od[i, knodes] = np.where(live_k, row_od, MINF)
        ptr[i, knodes] = np.where(live_k, point_m | point_i << 2 | point_d << 3, 0)

        # OA begin and special chain
        row_om = om[i, knodes]
        position = i - 1
        ob[position] = int(row_om.max())
        entry[position] = int(row_om.argmax()) + 1 if ob[position] != MINF else 1
        on[position] = max(on[i], ob[position])
        oj[position] = max(oj[i], ob[position])
        nb[position] = int(ob[position] > on[i])
        jb[position] = int(ob[position] > oj[i])

    # special states at row 0
    bc[0] = add(bc[1], cfg.tCC)
    bj[0] = logsum(add(bj[1], cfg.tJJ), add(g[0], cfg.tJB))

    # traceback records and walk
    tb_records = [(entry[p] - 1) | nb[p] << 8 | jb[p] << 9 | ej[p + 1] << 10 for p in range(length)]
    ptr_list = ptr.tolist()
    alignment = traceback(length, nodes, ptr_list, entry, nb, jb, ej)

    result = EnvelopeResult()
    result.L = length
    result.nodes = nodes
    result.pes = pes
    result.strips = strips
    result.residues = list(residues)
    result.M, result.I, result.D = _rows(fm[:length + 1]), _rows(fi[:length + 1]), _rows(fd[:length + 1])
    result.E, result.N, result.J, result.C = e_row, n_row, j_row, c_row
    result.Jh, result.Bu, result.Bx, result.T = jh, bu, bx, total_score
    result.BM, result.BI, result.BD = _rows(bm[:length + 1]), _rows(bi[:length + 1]), _rows(bd[:length + 1])
    result.Mn = _rows(mn[:length + 1])
    result.BB, result.BE, result.BJ, result.BC, result.G, result.S = bb, be, bj, bc, g, srow
    result.msum, result.match, result.begin, result.end = msum, match_out, begin_out, end_out
    result.flag, result.records = flag_out, records
    result.OM, result.OI, result.OD = _rows(om[:length + 1]), _rows(oi[:length + 1]), _rows(od[:length + 1])
    result.ptr = [row[:NODES + 1] for row in ptr_list[:length + 1]]
    result.OB, result.entry, result.ON, result.OJ = ob, entry, on, oj
    result.nb, result.jb, result.ej, result.OEu, result.OJh = nb, jb, ej, oeu, ojh
    result.tb_records, result.alignment = tb_records, alignment
    result.env_flag = int(any(flag_out))
    return result


def alignment_entry(state, k=1):
    if state in (ST_M, ST_I):
        return state << 13 | (k - 1)
    return state << 13


def traceback(length, nodes, ptr, entry, nb, jb, ej):
    out = []
    state, position = ST_N, 0
    while True:

        # flanking states
        if state in (ST_N, ST_J):
            if position == length:
                return out
            begins = nb[position] if state == ST_N else jb[position]
            if begins:
                state, i, k = ST_M, position + 1, entry[position]
                continue
            out.append(alignment_entry(state))
            position += 1
            continue

        # domain states
        nibble = ptr[i][k]
        if state == ST_M:
            out.append(alignment_entry(ST_M, k))
            move = (ST_M, i + 1, k + 1), (ST_I, i + 1, k), (ST_D, i, k + 1), None
            step = move[nibble & 3]
        elif state == ST_I:
            out.append(alignment_entry(ST_I, k))
            step = ((ST_M, i + 1, k + 1), (ST_I, i + 1, k))[nibble >> 2 & 1]
        else:
            step = ((ST_M, i + 1, k + 1), (ST_D, i, k + 1))[nibble >> 3 & 1]
        if step is not None and step[1] <= length and step[2] <= nodes:
            state, i, k = step
            continue

        # domain end at row i
        if ej[i]:
            state, position = ST_J, i
            continue
        out.extend([alignment_entry(ST_C)] * (length - i))
        return out



# memory images

def pointer_words(result, pes=8):
    if pes != 8:
        raise ValueError("pointer layout is defined for 8 PEs")
    words = {}
    for strip in range(result.strips):
        for w in range(64):
            words[64 * strip + w] = 0
        for j in range(pes):
            i = strip * pes + j + 1
            if i > result.L:
                break
            row = result.ptr[i]
            for k in range(1, result.nodes + 1):
                d = k + j
                word = 64 * strip + ((d % 256) >> 2)
                words[word] |= row[k] << (4 * (8 * (d % 4) + j))
    return words


# domain definition

def define_domains(records, begin_thr, end_thr):
    domains = []
    start = None
    total = 0
    for i in range(1, len(records)):
        word = records[i]
        if start is None and (word >> 10) & 1023 >= begin_thr:
            start, total = i, 0
        if start is not None:
            total += word & 1023
            if (word >> 20) & 1023 >= end_thr:
                domains.append((start, i, total))
                start = None
    if start is not None:
        domains.append((start, len(records) - 1, total))
    return domains


# egress packets

def envelope_packet(ident, result, config):
    flag = result.env_flag
    beats = [REC_HEADER | ident << 8 | result.L << 24 | (result.T & 0xFFFF) << 32 | flag << 48]
    for index, (start, end, total) in enumerate(define_domains(result.records, config.begin_thr, config.end_thr)):
        beats.append(REC_DOMAIN | ident << 8 | (index & 255) << 24 | start << 32 | end << 40 | total << 48 | flag << 66)
    for beat in range((result.L + 6) // 7):
        data = REC_ALIGN | beat << 8
        for n in range(7):
            r = 7 * beat + n
            if r < result.L:
                data |= result.alignment[r] << (16 * n + 16)
        beats.append(data)
    return [(int(n == len(beats) - 1), data) for n, data in enumerate(beats)]


def error_packet(ident, length):
    return [(1, REC_ERROR | ident << 8 | length << 24 | 1 << 32)]


# ingress packets

def config_beats(index, value):
    return [(1, PKT_CONFIG | index << 8 | (value & 0xFFFF) << 16)]


def profile_beats(profile):
    beats = [(0, PKT_PROFILE | profile.length << 8)]
    for node in profile.nodes:
        for b in range(4):
            data = 0
            for f in range(8 * b, min(FIELDS, 8 * b + 8)):
                data |= (node[f] & 0xFFFF) << (16 * (f - 8 * b))
            beats.append((0, data))
    beats[-1] = (1, beats[-1][1])
    return beats


def envelope_beats(ident, residues):
    length = len(residues)
    beats = [(0, PKT_ENVELOPE | (ident & 0xFFFF) << 8 | (length & 255) << 24)]
    for b in range((length + 23) // 24):
        data = 0
        for r in range(24 * b, min(length, 24 * b + 24)):
            data |= (residues[r] & 31) << (5 * (r % 24))
        beats.append((0, data))
    beats[-1] = (1, beats[-1][1])
    return beats


# block at its ports

def parse_stream(items):
    config = Config()
    profile = None
    valid = False
    mode = "header"
    for tag, data in items:
        if tag == TAG_RESET:
            config, valid, mode = Config(), False, "header"
            yield ("reset", data)
            continue
        if tag not in (TAG_BEAT, TAG_LAST):
            continue
        last = tag == TAG_LAST

        # packet header
        if mode == "header":
            kind = data & 15
            if kind == PKT_CONFIG:
                config.write(data >> 8 & 255, data >> 16 & 0xFFFF)
                yield ("config", data >> 8 & 255, data >> 16 & 0xFFFF)
                mode = "discard"
            elif kind == PKT_PROFILE:
                count = data >> 8 & 511
                count = NODES if count == 0 or count > NODES else count
                valid = False
                loading, beat_index = [], 0
                yield ("load", count)
                mode = "profile"
            elif kind == PKT_ENVELOPE:
                ident = data >> 8 & 0xFFFF
                length = data >> 24 & 255
                length = MAX_RESIDUES if length == 0 or length > MAX_RESIDUES else length
                residues = []
                mode = "envelope"
            else:
                mode = "discard"
            if last:
                mode = "header"
            continue

        # profile node beats
        if mode == "profile":
            if beat_index % 4 == 0:
                loading.append([0] * FIELDS)
            b = beat_index % 4
            for f in range(8 * b, min(FIELDS, 8 * b + 8)):
                loading[-1][f] = data >> (16 * (f - 8 * b)) & 0xFFFF
            beat_index += 1
            if beat_index == 4 * count:
                profile, valid = Profile(loading), True
                yield ("profile", profile)
                mode = "discard"

        # envelope residue beats
        elif mode == "envelope":
            for r in range(len(residues), min(length, len(residues) + 24)):
                residues.append(data >> (5 * (r % 24)) & 31)
            if len(residues) == length:
                yield ("envelope", ident, residues, profile if valid else None, config.copy())
                mode = "discard"

        if last:
            mode = "header"


def run_stream(items, pes=8):
    out = []
    for event in parse_stream(items):
        if event[0] == "reset":
            out.append((TAG_RESET, event[1]))
        if event[0] != "envelope":
            continue
        _, ident, residues, profile, config = event
        if profile is None:
            beats = error_packet(ident, len(residues))
        else:
            beats = envelope_packet(ident, score_envelope(profile, config, residues, pes), config)
        out.extend(beats)
    return out
