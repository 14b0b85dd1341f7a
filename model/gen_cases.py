# Wollongong-PDD test cases

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdd_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
PES = 8
SWEEP_GAP = 4
BATCH_START = 100
MEASURE_IDLE = 400

# Reset modes of the bench. The pin falls at an edge, or, with the egress stalled on a packet's last
# beat and a beat offered on the ingress, half a cycle after an edge or just before one.
RESET_AT_EDGE, RESET_HALF, RESET_BEFORE = 0, 1, 2


# synthetic profiles and sequences

def make_profile(rng, nodes):
    rows, consensus = [], []
    for _ in range(nodes):
        best = rng.randrange(20)
        emission = [rng.randint(-64, -12) for _ in range(20)]
        emission[best] = 32 + rng.randint(-3, 3)
        transitions = [-2, -rng.randint(64, 80), -rng.randint(64, 80),
                       -12 + rng.randint(-2, 2), -21 + rng.randint(-2, 2),
                       -8 + rng.randint(-2, 2), -28 + rng.randint(-3, 3)]
        rows.append(emission + transitions)
        consensus.append(best)
    profile = model.Profile(rows)
    profile.consensus = consensus
    return profile


def make_extreme_profile(rng, nodes):
    profile = make_profile(rng, nodes)
    rows = [list(node) for node in profile.nodes]

    # Forbid three residues at every node with scores near the lowest finite one. A forbidden cell
    # then clamps, and the transition add that follows it falls below the range in Forward and Backward.
    for k, row in enumerate(rows):
        for code in rng.sample([c for c in range(20) if c != profile.consensus[k]], 3):
            row[code] = -32600 + rng.randint(-160, 100)
    extreme = model.Profile(rows)
    extreme.consensus = profile.consensus
    return extreme


def make_deletion_profile(rng, nodes):
    profile = make_profile(rng, nodes)
    rows = [list(node) for node in profile.nodes]

    # Make deletions cheap at every node, so that optimal-accuracy paths take long D runs.
    for row in rows:
        row[model.F_MD] = -rng.randint(8, 20)
        row[model.F_DM] = -rng.randint(0, 4)
        row[model.F_DD] = -rng.randint(0, 3)
    cheap = model.Profile(rows)
    cheap.consensus = profile.consensus
    return cheap


def make_delete_run_profile(nodes=256):
    # Only node 1 (code 0) and node M (code 1) emit well, and only the delete chain joins them, so
    # every domain is two residues with a D run over nodes 2 to M - 1 between them.
    rows = []
    for k in range(1, nodes + 1):
        row = [-200] * model.FIELDS
        row[model.F_DD] = 0
        if k == 1:
            row[0] = 100
            row[model.F_MD] = -8
        if k == nodes - 1:
            row[model.F_DM] = 0
        if k == nodes:
            row[1] = 100
        rows.append(row)
    return model.Profile(rows)


def delete_run_config():
    return model.Config(tNN=-1, tNB=-100, tEC=-16, tEJ=0, tCC=-1, tCT=0, tJJ=-50, tJB=0, entry=-16)


def make_config(nodes, length=100, **extra):
    loop = round(16 * math.log2(length / (length + 3)))
    move = round(16 * math.log2(3 / (length + 3)))
    entry = round(16 * math.log2(2 / (nodes * (nodes + 1))))
    config = model.Config(tNN=loop, tNB=move, tEC=-16, tEJ=-16, tCC=loop, tCT=move,
                          tJJ=loop, tJB=move, entry=entry)
    for name, value in extra.items():
        setattr(config, name, value)
    return config


def background(rng, count):
    return [rng.randrange(20) for _ in range(count)]


def homolog(rng, profile, first, last, substitution=0.0, indel=0.0):
    out = []
    for k in range(first, last + 1):
        if rng.random() < indel / 2:
            continue
        if rng.random() < substitution:
            out.append(rng.randrange(20))
        else:
            out.append(profile.consensus[k - 1])
        if rng.random() < indel / 2:
            out.append(rng.randrange(20))
    return out


def domain_envelope(rng, profile, length, domains=1, substitution=0.12, indel=0.03):
    # draw the domains first, then spread the rest as flanks and linkers
    parts = []
    room = length
    for _ in range(domains):
        span = min(profile.length, max(4, room // domains - rng.randint(2, 8)))
        first = rng.randint(1, profile.length - span + 1)
        part = homolog(rng, profile, first, first + span - 1, substitution, indel)[:max(1, room - 2)]
        parts.append(part)
        room -= len(part)
    room = max(0, room)
    cuts = sorted(rng.randint(0, room) for _ in range(len(parts)))
    gaps = [b - a for a, b in zip([0] + cuts, cuts + [room])]
    residues = background(rng, gaps[0])
    for part, gap in zip(parts, gaps[1:]):
        residues += part + background(rng, gap)
    return residues[:length]


# ingress stream

class Stream:
    def __init__(self):
        self.items = []
        self.envelopes = 0
        self.phases = {}
        self.batches = []

    def config(self, config):
        for index, value in config.words():
            self.items += model.config_beats(index, value)

    def write(self, index, value):
        self.items += model.config_beats(index, value)

    def profile(self, profile):
        self.items += model.profile_beats(profile)

    def partial_profile(self, profile, nodes):
        self.items += model.profile_beats(profile)[:1 + 4 * nodes]

    def envelope(self, ident, residues):
        self.items += model.envelope_beats(ident, residues)
        self.envelopes += 1

    def reset(self, cycles=8, mode=RESET_AT_EDGE):
        self.items.append((model.TAG_RESET, cycles | mode << 32))

    def idle(self, cycles):
        self.items.append((model.TAG_IDLE, cycles))

    def measured(self, name, envelopes):
        # Send the first envelope alone so that it forms a batch of its own. The rest then wait in
        # the queue, so that every later batch takes four and each fourth envelope heads one.
        phase = len(self.phases) + 1
        self.phases[phase] = name
        for n, (ident, residues) in enumerate(envelopes):
            if n % 4 == 1:
                self.batches.append((phase, self.envelopes))
            self.envelope(ident, residues)
            if n == 0:
                self.idle(MEASURE_IDLE)


# cases

def case_workload():
    rng = random.Random(101)
    profile = make_profile(rng, 256)
    stream = Stream()

    # full-size envelopes with one or two domains
    stream.config(make_config(256, 128))
    stream.profile(profile)
    envelopes = [(0x1000 + n, domain_envelope(rng, profile, 128, domains=1 + n % 2)) for n in range(12)]
    stream.measured("domains", envelopes)

    # random residues against a profile with cheap deletions
    rng = random.Random(112)
    stream.config(make_config(256, 128))
    stream.profile(make_deletion_profile(rng, 256))
    envelopes = [(0x1100 + n, background(rng, 128)) for n in range(13)]
    stream.measured("cheap-deletes", envelopes)

    # Each walk of this profile takes 16 D runs of 254 steps, one in each strip.
    stream.config(delete_run_config())
    stream.profile(make_delete_run_profile())
    envelopes = [(n, [r % 2 for r in range(128)]) for n in range(13)]
    stream.measured("delete-runs", envelopes)
    return stream, {"workload": 1}


def flag_margin_profile():
    rows = []
    for k in range(1, 9):
        emission = [-32] * 20
        emission[k - 1] = 40
        rows.append(emission + [-2, -80, -80, -16, -32, -16, -32])
    return model.Profile(rows)


def case_dr1_tandem():
    stream = Stream()

    # Leave the flag and threshold registers at their reset values. Rows 10 to 12 of this envelope
    # gain 17 to 21 over the strip's begin score, which the reset margin of 8 flags and 64 would not.
    config = model.Config(tNN=-3, tNB=-49, tEC=-16, tEJ=-16, tCC=-3, tCT=-49, tJJ=-3, tJB=-49, entry=-83)
    for index, value in config.words()[:9]:
        stream.write(index, value)
    stream.profile(flag_margin_profile())
    stream.envelope(0x22, [0, 0, 1, 2, 11, 4, 11, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 9, 6, 6, 2, 2])

    rng = random.Random(102)
    profile = make_profile(rng, 48)
    stream.config(make_config(48, 96))
    stream.profile(profile)

    # first repeat ends at 44, second begins at 46, both in strip 5
    unit = lambda first, last: homolog(rng, profile, first, last)
    stream.envelope(0x2001, background(rng, 2) + unit(7, 48) + background(rng, 1) + unit(1, 48) + background(rng, 3))

    # single long domain over residues 41 to 88
    stream.envelope(0x2002, background(rng, 40) + unit(1, 48) + background(rng, 8))

    # repeats at 1 to 42 and 45 to 92
    stream.envelope(0x2003, unit(7, 48) + background(rng, 2) + unit(1, 48) + background(rng, 4))

    # first repeat ends in strip 4, second begins in strip 5
    stream.envelope(0x2004, background(rng, 2) + unit(13, 48) + background(rng, 3) + unit(1, 48) + background(rng, 7))

    # tandem repeats with the junction across a strip boundary, at the reset flag registers
    add_flag_junction(stream, [96, 96, 96, 96])
    return stream, {}


# Tandem repeats whose first copy ends in one strip and whose second begins in the next, at the reset values of the
# flag and threshold registers, closing case dr1_tandem. Each is sent after a reset as 13 register writes, a profile and one envelope, alone
# in its batch. Exact local multihit finds two domains in each, and the strip-synchronous rule loses the second. The
# fixed-point records hold the one domain named in FLAG_JUNCTION, and the flag has to be set.
JUNCTION_A_REGISTERS = [0, -56, -17, -11, -1, -82, -2, -14, -192, 8, 64, 512, 512]
JUNCTION_A_PROFILE = [
    [-21, -5, -45, -39, -27, -9, -14, -5, -37, -6, -8, -43, -17, -22, 8, -8, 56, -6, -7, -28,
     -4, -77, -75, -18, -29, -13, -35],
    [-30, -32, 3, -28, -44, -7, -14, -42, -14, -39, -10, -44, -22, -5, 59, -31, -44, -33, -26, -45,
     -4, -65, -56, -12, -37, -10, -36],
    [30, -27, -24, -45, -7, -25, 15, -31, -34, -32, -39, -35, -7, -29, -43, -12, -36, -41, -6, -30,
     -4, -75, -67, -15, -32, -7, -21],
    [-19, -8, -35, -34, -6, -37, -22, -14, 10, -33, -12, -28, -38, -45, -32, -25, -43, -45, 53, -20,
     -4, -94, -83, -17, -39, -18, -19],
    [-5, -23, -29, -44, -13, 32, -5, -20, -8, -32, -31, -6, -29, -5, -1, -19, -37, -14, -28, -39,
     -5, -71, -74, -17, -37, -10, -38],
    [-8, -42, -16, -4, -44, -18, -14, -42, -21, -15, -43, -11, -9, -11, -16, -8, 51, -37, -25, -9,
     -2, -85, -69, -17, -34, -19, -32],
    [-45, -4, -25, -35, -22, -35, -6, -8, -23, -32, -16, -11, -39, -39, 43, -6, -14, -25, -22, -6,
     -6, -76, -67, -7, -16, -19, -34],
    [-38, -35, -8, -27, -36, -8, -19, -5, 55, -30, -43, -45, -29, -32, -34, -22, -32, -18, -6, -29,
     -5, -63, -64, -18, -28, -18, -34],
    [-13, 36, -39, -17, -19, -6, -39, -36, -19, 3, -43, -8, -30, -8, -19, -10, -38, -43, -10, -28,
     -1, -64, -81, -7, -15, -15, -33],
    [-12, -45, 51, -27, -10, -4, -9, -14, -35, -12, -25, -18, -26, -35, -7, -29, -42, -14, -32, -33,
     -2, -92, -70, -8, -37, -7, -18],
    [-42, 31, -35, -32, -30, -27, 4, -42, -9, -35, -21, -17, -39, -33, -44, -16, -24, -23, -23, -34,
     -3, -84, -57, -16, -22, -19, -31],
    [-30, -29, -32, -21, -32, -45, -22, -45, -6, -32, -44, -13, -44, -13, 37, -40, -38, 8, -5, -16,
     -6, -81, -91, -11, -23, -8, -21],
    [-28, -5, -43, -10, -3, -25, -38, -35, -14, 44, -15, -15, -16, -21, -22, -36, -15, -37, -13, -16,
     -4, -56, -57, -14, -32, -15, -22],
    [-37, 12, -17, -19, -13, -16, -5, -34, -18, -8, -24, -17, -19, -29, -30, -37, 30, -31, -19, -7,
     -6, -57, -94, -12, -31, -13, -16],
    [-10, -45, -31, -23, -21, -40, 8, -36, 59, -7, -42, -31, -19, -26, -43, -5, -11, -20, -12, -32,
     0, -59, -87, -12, -16, -13, -24],
]
JUNCTION_A_RESIDUES = [16, 14, 0, 18, 5, 16, 8, 1, 2, 1, 14, 9, 16, 8, 16, 12, 14, 16, 14, 0, 16, 18, 15, 5, 16, 14, 8, 1, 2, 1, 14, 2, 16, 8, 1, 16, 15, 17, 9, 16, 15, 16, 1, 12, 1, 18, 1, 9, 16, 2]
JUNCTION_B_REGISTERS = [0, -83, -13, -15, -2, -58, -2, -25, -104, 8, 64, 512, 512]
JUNCTION_B_PROFILE = [
    [-15, -20, -23, -29, -24, -23, -11, -38, 60, -41, -38, -17, -7, -15, -13, -44, -22, -19, -22, 4,
     -4, -67, -58, -19, -33, -15, -24],
    [-36, -41, -43, 8, -44, -36, -15, -41, -44, -17, -7, -27, -39, -25, 32, -38, -42, -15, -28, -11,
     -2, -90, -74, -11, -37, -19, -29],
    [-5, -29, -44, -26, -36, -42, -12, -43, -31, -24, -20, -37, -18, 4, 34, -37, -14, -38, -12, -20,
     0, -93, -80, -11, -30, -11, -39],
    [-24, -41, -8, -9, -30, -40, -28, 3, -42, -24, -38, -27, -15, -36, -30, -27, 32, -15, -12, -29,
     -1, -61, -65, -8, -37, -7, -39],
    [6, -21, -20, -7, -21, 39, -44, -32, -36, -25, -8, -29, -15, -34, -19, -43, -13, -10, -10, -20,
     -5, -56, -85, -17, -30, -7, -22],
    [-21, -13, -34, -16, -4, -32, -13, -30, -15, 41, -23, -42, -25, -19, -27, -28, -32, -31, -32, -40,
     -2, -68, -93, -7, -16, -9, -26],
    [-22, -38, 56, -18, -35, -25, -29, 7, -5, -12, -32, -38, -42, -22, -32, -29, -22, -7, -39, -12,
     -3, -94, -77, -15, -39, -13, -40],
    [-24, -20, -36, -21, -36, -39, -39, -40, -13, -24, 2, -41, -22, -39, -13, -6, 47, -43, -27, -35,
     -5, -70, -93, -20, -15, -9, -24],
    [-9, -26, -30, -37, -21, -40, -35, -14, -12, -36, -30, -18, -26, -43, 46, -38, -40, -41, -7, 11,
     -2, -71, -90, -15, -19, -10, -24],
    [-33, -30, -12, 9, -29, -39, -30, -14, -9, -7, -34, -16, -31, 43, -45, -17, -26, -44, -16, -42,
     -2, -74, -84, -9, -36, -14, -25],
    [-9, -7, -14, -41, -34, -7, -5, -15, 45, -10, -14, -28, -6, -31, -29, -9, 1, -43, -28, -24,
     -5, -91, -79, -14, -28, -10, -15],
    [-9, -6, -30, -28, -8, -45, -11, -26, -44, -15, -10, -41, -20, 60, 5, -17, -19, -13, -42, -9,
     -6, -79, -62, -9, -21, -8, -20],
    [-22, -42, -41, -45, -28, -35, -28, -21, -36, -3, -32, -5, -26, -17, -10, -29, -25, 44, -29, -9,
     0, -60, -83, -16, -15, -12, -35],
]
JUNCTION_B_RESIDUES = [15, 13, 2, 16, 13, 18, 3, 9, 12, 12, 8, 14, 14, 16, 5, 9, 2, 16, 14, 13, 8, 13, 17, 11, 8, 14, 14, 10, 16, 5, 9, 2, 16, 14, 13, 8, 13, 17, 16, 17, 18, 3]

# total score and domains of the fixed-point records, by envelope identifier
FLAG_JUNCTION = {0x5001: (293, [(1, 14)]), 0x5002: (622, [(11, 23)])}

def add_flag_junction(stream, after):
    # each case after a reset, once the envelopes before it have had time to finish
    cases = ((0x5001, JUNCTION_A_REGISTERS, JUNCTION_A_PROFILE, JUNCTION_A_RESIDUES),
             (0x5002, JUNCTION_B_REGISTERS, JUNCTION_B_PROFILE, JUNCTION_B_RESIDUES))
    for ident, registers, rows, residues in cases:
        stream.idle(batch_cycles(after) + MEASURE_IDLE)
        stream.reset(8)
        for index, value in enumerate(registers):
            stream.write(index, value)
        stream.profile(model.Profile(rows))
        stream.envelope(ident, residues)
        after = [len(residues)]

def case_dr2_switch():
    rng = random.Random(103)
    profile_a = make_profile(rng, 96)
    profile_b = make_profile(rng, 64)
    stream = Stream()
    stream.config(make_config(96, 40))
    stream.profile(profile_a)
    for n in range(10):
        stream.envelope(0x3000 + n, domain_envelope(rng, profile_a, rng.randint(20, 40)))

    # profile B and new thresholds behind the backlog
    stream.profile(profile_b)
    stream.write(8, make_config(64).entry)
    stream.write(11, 384)
    stream.write(12, 320)
    for n in range(6):
        source = profile_b if n % 3 else profile_a
        stream.envelope(0x3100 + n, domain_envelope(rng, source, rng.randint(20, 40)))

    # profile C with scores at the saturation limits
    profile_c = make_extreme_profile(rng, 40)
    stream.profile(profile_c)
    stream.write(8, make_config(40).entry)
    for n in range(6):
        stream.envelope(0x3200 + n, domain_envelope(rng, profile_c, rng.randint(16, 32), substitution=0.2))
    return stream, {}


def case_dr3_reset():
    rng = random.Random(104)
    profile_a = make_profile(rng, 128)
    profile_b = make_profile(rng, 200)
    stream = Stream()

    # Reset while an error record waits on a stalled egress and the ingress offers a beat, once
    # with the pin falling half a cycle after an edge and once just before one.
    stream.envelope(0x40f0, [0, 1, 2, 3, 4])
    stream.reset(8, RESET_HALF)
    stream.envelope(0x40f1, [5, 6, 7, 8, 9])
    stream.reset(8, RESET_BEFORE)
    stream.config(make_config(128, 24))
    stream.profile(profile_a)
    stream.envelope(0x4001, domain_envelope(rng, profile_a, 20))
    stream.envelope(0x4002, domain_envelope(rng, profile_a, 24))

    # reset after node 100 of a load, then an envelope at once
    stream.partial_profile(profile_b, 100)
    stream.reset(8)
    stream.envelope(0x4003, domain_envelope(rng, profile_b, 16))

    # complete load and scored envelopes
    stream.config(make_config(200, 32))
    stream.profile(profile_b)
    for n, length in enumerate((16, 40, 29, 33)):
        stream.envelope(0x4010 + n, domain_envelope(rng, profile_b, length))
    return stream, {"resets": 3}


def case_dr7_codes():
    rng = random.Random(107)
    profile = make_profile(rng, 80)
    stream = Stream()
    stream.config(make_config(80, 40, begin_thr=256, end_thr=320))
    stream.profile(profile)
    codes = list(range(20, 32))
    for n, length in enumerate((30, 45, 17, 64, 8, 36)):
        residues = domain_envelope(rng, profile, length, substitution=0.05)
        if length == 17:
            residues = [codes[r % 12] for r in range(length)]
        else:
            for r in range(length):
                if rng.random() < 0.08:
                    residues[r] = rng.choice(codes)
        if n == 0:
            residues[:12] = codes
        stream.envelope(0x7000 + n, residues)
    return stream, {}


def case_dr9_lengths():
    rng = random.Random(109)
    profile = make_profile(rng, 120)
    stream = Stream()
    stream.config(make_config(120, 64))
    stream.profile(profile)
    for n, length in enumerate((1, 7, 8, 9, 63, 83, 127, 128, 2, 15, 17, 41)):
        if length < 12:
            first = rng.randint(1, profile.length - length + 1)
            residues = homolog(rng, profile, first, first + length - 1)
        else:
            residues = domain_envelope(rng, profile, length, domains=1 + (length > 80))
        stream.envelope(0xFF00 + n, residues)
    return stream, {}


def case_backpressure():
    rng = random.Random(105)
    profile = make_profile(rng, 100)
    stream = Stream()

    # Send four envelopes before the first load. Under the stall their error records fill the
    # egress register and its spare, and the third has to wait in the packer.
    early = random.Random(115)
    for n in range(4):
        stream.envelope(0x5f00 + n, background(early, 10 + n))

    stream.config(make_config(100, 30))
    stream.profile(profile)
    for n, length in enumerate((12, 40, 5, 30, 20, 64, 9, 33)):
        stream.envelope(0x5000 + n, domain_envelope(rng, profile, length))
    return stream, {"stall_egress": 1}


def case_queue_full():
    rng = random.Random(106)
    profile = make_profile(rng, 64)
    stream = Stream()
    stream.config(make_config(64, 8))
    stream.profile(profile)
    for n in range(4):
        stream.envelope(0x6000 + n, domain_envelope(rng, profile, 16))

    # two queue words each, enough to fill the queue behind two batches
    for n in range(140):
        first = rng.randint(1, profile.length - 7)
        stream.envelope(0x6100 + n, homolog(rng, profile, first, first + 7, substitution=0.15))
    return stream, {"stall_egress": 1}


def case_reset_mid():
    rng = random.Random(108)
    profile_a = make_profile(rng, 90)
    profile_b = make_profile(rng, 70)
    stream = Stream()
    stream.config(make_config(90, 40))
    stream.profile(profile_a)
    for n in range(6):
        stream.envelope(0x8000 + n, domain_envelope(rng, profile_a, 40))

    # reset with a batch in flight, then an envelope at once
    stream.reset(8)
    stream.envelope(0x8100, domain_envelope(rng, profile_b, 24))

    # fresh configuration, load and envelopes
    stream.config(make_config(70, 30))
    stream.profile(profile_b)
    for n, length in enumerate((30, 18, 27, 35)):
        stream.envelope(0x8200 + n, domain_envelope(rng, profile_b, length))
    return stream, {"resets": 1}


def case_score_limits():
    rng = random.Random(110)
    stream = Stream()

    # total clamped at +32767
    profile = make_profile(rng, 16)
    stream.config(make_config(16, 8, tCT=32767))
    stream.profile(profile)
    stream.envelope(0x9a01, homolog(rng, profile, 4, 11))

    # total clamped at -32767, with the domain held open to row 7
    # Every backward score sits at or just above -32767 here, so the entry is lowered to keep the end
    # posteriors of rows 5 and 6 under the threshold.
    profile = make_profile(rng, 16)
    config = make_config(16, 8, tCT=-32767, tEC=-300)
    config.entry -= 60
    stream.config(config)
    stream.profile(profile)
    stream.envelope(0x9b01, homolog(rng, profile, 2, 9))

    # transition add that lands exactly on -32768
    # Only row 1 can begin (tNN is MINF), and node 3 leaves I(4,3) at the lowest finite score, so
    # I(4,3) + tIM(3) = -32768 in row 5 and must clamp to -32767. The +32767 emission of code 1 at
    # node 4 then lifts that single path to the top of the total.
    rows = []
    for k in range(1, 6):
        emission = [-64] * 20
        transitions = [-2, -72, -72, -12, -21, -8, -28]
        if k <= 3:
            emission[0] = 0
        if k == 3:
            transitions = [model.MINF, -32767, -72, -1, model.MINF, model.MINF, -28]
        if k == 4:
            emission[1] = 32767
        rows.append(emission + transitions)
    stream.config(make_config(5, 5, tNN=model.MINF, tNB=-16, tEC=0, tCC=0, tCT=0, entry=-64))
    stream.profile(model.Profile(rows))
    stream.envelope(0x9c01, [0, 0, 0, 0, 1])

    # free insert extension, tII = 0 at every node
    # The other profiles keep tII near -21, which leaves bit 14 of the field set all along the PE chain.
    profile = make_profile(rng, 16)
    rows = [list(node) for node in profile.nodes]
    for row in rows:
        row[model.F_II] = 0
    stream.config(make_config(16, 8))
    stream.profile(model.Profile(rows))
    stream.envelope(0x9d01, homolog(rng, profile, 3, 12, indel=0.3))
    return stream, {}


CASES = {
    "workload": case_workload,
    "dr1_tandem": case_dr1_tandem,
    "dr2_switch": case_dr2_switch,
    "dr3_reset": case_dr3_reset,
    "dr7_codes": case_dr7_codes,
    "dr9_lengths": case_dr9_lengths,
    "backpressure": case_backpressure,
    "queue_full": case_queue_full,
    "reset_mid": case_reset_mid,
    "score_limits": case_score_limits,
}


# cycle estimate

def batch_cycles(lengths):
    strips = max((length + PES - 1) // PES for length in lengths)
    return 6 * strips * (model.NODES + PES - 1 + SWEEP_GAP) + BATCH_START


def summarize(items):
    summary = {"envelopes": 0, "scored": 0, "errors": 0, "full_size": 0, "batches": 0, "cycles": 0,
               "flagged": 0, "nodes": 0}
    batch = []

    def close():
        if batch:
            summary["batches"] += 1
            summary["cycles"] += batch_cycles(batch)
            batch.clear()

    for event in model.parse_stream(items):
        kind = event[0]
        if kind == "envelope":
            summary["envelopes"] += 1
            residues, profile = event[2], event[3]
            if profile is None:
                summary["errors"] += 1
                continue
            summary["scored"] += 1
            summary["full_size"] += len(residues) == model.MAX_RESIDUES
            batch.append(len(residues))
            if len(batch) == 4:
                close()
        else:
            close()
            if kind == "load":
                summary["cycles"] += 4 * event[1] + 1
            elif kind == "profile":
                summary["nodes"] = event[1].length
            elif kind == "reset":
                summary["cycles"] += (event[1] & 0xFFFFFFFF) + 6
    close()
    return summary


# case files

def hex_line(tag, data):
    return "%X%032X" % (tag, data & ((1 << 128) - 1))


def write_hex(path, items):
    with open(path, "w") as handle:
        for tag, data in items:
            handle.write(hex_line(tag, data) + "\n")
        handle.write(hex_line(model.TAG_END, 0) + "\n")


def read_hex(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            tag, data = int(line[0], 16), int(line[1:], 16)
            if tag == model.TAG_END:
                break
            items.append((tag, data))
    return items


def generate(name, out_dir):
    stream, extra = CASES[name]()
    out = model.run_stream(stream.items, PES)
    summary = summarize(stream.items)
    flagged = 0
    for tag, data in out:
        if tag in (model.TAG_BEAT, model.TAG_LAST) and data & 15 == model.REC_HEADER:
            flagged += data >> 48 & 1
    summary["flagged"] = flagged
    summary["beats_in"] = sum(tag in (model.TAG_BEAT, model.TAG_LAST) for tag, _ in stream.items)
    summary["beats_out"] = sum(tag in (model.TAG_BEAT, model.TAG_LAST) for tag, _ in out)
    summary["lane_pes"] = PES
    summary.update(extra)

    # check that each measured batch is headed by a full-size result
    firsts, first = [], True
    for tag, data in out:
        if tag in (model.TAG_BEAT, model.TAG_LAST):
            if first:
                firsts.append(data)
            first = tag == model.TAG_LAST
    for phase, index in stream.batches:
        if firsts[index] & 15 != model.REC_HEADER or firsts[index] >> 24 & 255 != model.MAX_RESIDUES:
            raise ValueError("%s: packet %d heads a batch but is no full-size result" % (name, index))

    write_hex(os.path.join(out_dir, name + ".in.hex"), stream.items)
    write_hex(os.path.join(out_dir, name + ".out.hex"), out)
    with open(os.path.join(out_dir, name + ".info"), "w") as handle:
        for key, value in summary.items():
            handle.write("%s %s\n" % (key, value))
        for phase, phase_name in stream.phases.items():
            handle.write("phase %d %s\n" % (phase, phase_name))
        for phase, index in stream.batches:
            handle.write("batch %d %d\n" % (phase, index))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()
    names = args.names or list(CASES)
    os.makedirs(args.out, exist_ok=True)

    print("%-14s %9s %6s %6s %5s %7s %8s %9s" % ("case", "envelopes", "scored", "errors", "full",
                                                 "batches", "flagged", "cycles"))
    for name in names:
        if name not in CASES:
            sys.exit("unknown case %s" % name)
        s = generate(name, args.out)
        print("%-14s %9d %6d %6d %5d %7d %8d %9d" % (name, s["envelopes"], s["scored"], s["errors"],
                                                     s["full_size"], s["batches"], s["flagged"], s["cycles"]),
              flush=True)
    print("cases written to %s" % args.out)


if __name__ == "__main__":
    main()
