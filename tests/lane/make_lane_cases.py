#!/usr/bin/env python3
"""Lane bench cases from the reference model"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pdd_model as model  # noqa: E402

PES = 8
NODES = 256
MINF = model.MINF
CONFIG = dict(tNN=-2, tNB=-20, tEC=-8, tEJ=-8, tCC=-2, tCT=-8, tJJ=-2, tJB=-20, entry=-60,
              flag_margin=64, flag_near=16)

# name: list of batches (L, strips of the batch, nodes[, sweep in which reset is asserted]), seed
CASES = {
    "full": ([(128, 16, 256)], 11),
    "odd": ([(61, 10, 200)], 12),
    "empty": ([(0, 3, 57)], 13),
    "back_to_back": ([(100, 13, 256), (37, 16, 256)], 14),
    "edges": ([(1, 2, 1), (8, 1, 17), (9, 2, 256), (127, 16, 130)], 15),
    "reset": ([(90, 12, 256, 20), (100, 13, 256), (50, 7, 256, 1), (128, 16, 256)], 16),
}


def make_profile(rng, nodes):
    consensus = [rng.randrange(20) for _ in range(nodes)]
    profile_nodes = []
    for k in range(nodes):
        emissions = [rng.randint(-90, -30) for _ in range(20)]
        emissions[consensus[k]] = rng.randint(30, 60)
        transitions = [rng.randint(-4, -1), rng.randint(-90, -60), rng.randint(-90, -60),
                       rng.randint(-30, -10), rng.randint(-20, -5), rng.randint(-30, -10),
                       rng.randint(-20, -5)]
        profile_nodes.append(emissions + transitions)
    return model.Profile(profile_nodes), consensus


# tandem copies of consensus pieces with short linkers, so domains, J and the multihit flag appear
def make_residues(rng, length, consensus):
    residues = []
    while len(residues) < length:
        residues += [rng.randrange(20) for _ in range(rng.randint(1, 6))]
        start = rng.randrange(max(1, len(consensus) - 20))
        for x in consensus[start:start + rng.randint(6, 30)]:
            roll = rng.random()
            if roll < 0.05:
                continue
            residues.append(rng.randrange(20) if roll < 0.15 else x)
    residues = residues[:length]
    if length:
        residues[rng.randrange(length)] = 20 + rng.randrange(12)
    return residues


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, v) for v in values)


def write_case(directory, batches, seed, corrupt):
    rng = random.Random(seed)
    directory.mkdir(parents=True, exist_ok=True)
    config = model.Config(**CONFIG)
    params = [len(batches)]
    for index, batch in enumerate(batches):
        length, strips, nodes = batch[:3]
        reset_sweep = batch[3] if len(batch) > 3 else 0
        profile, consensus = make_profile(rng, nodes)
        residues = make_residues(rng, length, consensus)
        if length:
            result = model.score_envelope(profile, config, residues, PES)
            total, flag, records, alignment = result.T, result.env_flag, result.records, result.alignment
        else:
            result = None
            total, flag, records, alignment = MINF, 0, [0], []

        # edge words 128 to 207 that the lane writes, bit 128 marks a written word
        edge = [0] * 80
        for i in range(1, length + 1):
            row = (result.E[i] & 0xFFFF) | (result.Bu[i] & 0xFFFF) << 16 | (result.Bx[i] & 0xFFFF) << 32
            edge[(i - 1) // 2] |= 1 << 128 | row << (64 * ((i - 1) % 2))
        for p in range(length):
            edge[64 + p // 8] |= 1 << 128 | result.tb_records[p] << (16 * (p % 8))
        (directory / ("b%d_edge.hex" % index)).write_text(hex_lines(edge, 33))

        # node slots above M hold stale words in the top, so they carry a pattern here
        slots = []
        for k in range(NODES):
            if k < nodes:
                fields = profile.nodes[k]
            else:
                fields = [(0x1357 * (k + 1) + 0x0f0f * f) & 0xFFFF for f in range(27)]
            word = 0
            for f, value in enumerate(fields):
                word |= (value & 0xFFFF) << (16 * f)
            slots.append(word)
        (directory / ("b%d_prof.hex" % index)).write_text(hex_lines(slots, 108))

        # header and residue words
        words = [length | (0x100 + index) << 8]
        for w in range((length + 11) // 12):
            word = 0
            for n in range(12):
                r = 12 * w + n
                if r < length:
                    word |= residues[r] << (5 * n)
            words.append(word)
        if corrupt and len(words) > 1:
            words[1] ^= 1
        (directory / ("b%d_env.hex" % index)).write_text(hex_lines(words, 16))

        # posterior words, bit 64 marks a word that must be sent
        posts = []
        for a in range(64):
            low, high = 2 * a + 1, 2 * a + 2
            if low > length:
                posts.append(0)
                continue
            data = records[low] | (records[high] << 32 if high <= length else 0)
            posts.append(1 << 64 | data)
        (directory / ("b%d_post.hex" % index)).write_text(hex_lines(posts, 17))
        (directory / ("b%d_aln.hex" % index)).write_text(hex_lines(alignment + [0] * (128 - length), 4))

        values = [length, strips, nodes] + [getattr(config, name) & 0xFFFF for name in
                                            ("tNN", "tNB", "tEC", "tEJ", "tCC", "tCT", "tJJ", "tJB", "entry",
                                             "flag_margin", "flag_near")]
        values += [total & 0xFFFF, flag, reset_sweep]
        params += values + [0] * (32 - len(values))
        flagged = sum(1 for r in records[1:] if r >> 30 & 1)
        print("  batch %d: L %d, strips %d, M %d, T %d, flag %d (%d rows), %d alignment entries%s"
              % (index, length, strips, nodes, total, flag, flagged, len(alignment),
                 ", reset in sweep %d" % reset_sweep if reset_sweep else ""), flush=True)
    (directory / "params.hex").write_text(hex_lines(params, 8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "lane" / "cases"))
    parser.add_argument("--corrupt", action="store_true", help="flip one residue bit in the words sent")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        batches, seed = CASES[name]
        print("case %s%s" % (name, " (corrupt input)" if args.corrupt else ""), flush=True)
        write_case(pathlib.Path(args.out) / (name + ("_bad" if args.corrupt else "")), batches, seed, args.corrupt)
    return 0


if __name__ == "__main__":
    sys.exit(main())
