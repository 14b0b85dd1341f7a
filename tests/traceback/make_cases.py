#!/usr/bin/env python3
"""Traceback bench cases"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pdd_model as model  # noqa: E402

PES = 8
NODES = 256
SWEEP_STEPS = NODES + PES - 1
STATE_NAMES = "NMIJC"


class Walk:
    def __init__(self, length, nodes, ptr, tb_records):
        self.L = length
        self.nodes = nodes
        self.strips = (length + PES - 1) // PES
        self.ptr = ptr
        self.tb_records = tb_records


# profile with a consensus that the envelope repeats, so domains and J appear
def scored_case(rng, length, nodes, repeats):
    consensus = [rng.randrange(20) for _ in range(nodes)]
    profile_nodes = []
    for k in range(nodes):
        emissions = [rng.randint(-90, -30) for _ in range(20)]
        emissions[consensus[k]] = rng.randint(30, 60)
        transitions = [rng.randint(-4, -1), rng.randint(-90, -60), rng.randint(-90, -60),
                       rng.randint(-30, -10), rng.randint(-20, -5), rng.randint(-30, -10),
                       rng.randint(-20, -5)]
        profile_nodes.append(emissions + transitions)
    profile = model.Profile(profile_nodes)
    config = model.Config(tNN=-2, tNB=-20, tEC=-8, tEJ=-8, tCC=-2, tCT=-8, tJJ=-2, tJB=-20, entry=-60)

    # envelope of random flanks around mutated copies of consensus pieces
    residues = []
    while len(residues) < length:
        residues += [rng.randrange(20) for _ in range(rng.randint(2, 9))]
        if repeats:
            start = rng.randrange(max(1, nodes - 20))
            piece = consensus[start:start + rng.randint(8, 40)]
            for x in piece:
                roll = rng.random()
                if roll < 0.08:
                    continue
                residues.append(rng.randrange(20) if roll < 0.2 else x)
                if roll > 0.95:
                    residues.append(rng.randrange(20))
    residues = residues[:length]
    if rng.random() < 0.3:
        residues[rng.randrange(length)] = 20 + rng.randrange(12)
    result = model.score_envelope(profile, config, residues, PES)
    return Walk(length, nodes, result.ptr, result.tb_records), result.alignment


# random pointers and records, to show the walk is bounded whatever the memories hold
def random_case(rng, length, nodes):
    ptr = [[0] * (NODES + 1) for _ in range(length + 1)]
    for i in range(1, length + 1):
        for k in range(1, NODES + 1):
            pm = rng.choices(range(4), weights=(5, 2, 2, 1))[0]
            ptr[i][k] = pm | rng.randrange(4) << 2
    records = []
    for _ in range(length):
        entry = rng.randrange(nodes) if rng.random() < 0.8 else rng.randrange(NODES)
        nb = int(rng.random() < 0.3)
        jb = int(rng.random() < 0.3)
        ej = int(rng.random() < 0.85)
        records.append(entry | nb << 8 | jb << 9 | ej << 10)
    entry = [(r & 255) + 1 for r in records]
    nb = [r >> 8 & 1 for r in records]
    jb = [r >> 9 & 1 for r in records]
    ej = [0] + [r >> 10 & 1 for r in records]
    alignment = model.traceback(length, nodes, ptr, entry, nb, jb, ej)
    return Walk(length, nodes, ptr, records), alignment


# one B sweep per strip, S - 1 down to 0, in the core's step order
def pointer_stream(rng, walk, batch_strips):
    steps = []
    for strip in range(batch_strips - 1, -1, -1):
        for t in range(SWEEP_STEPS):
            diag = SWEEP_STEPS - t
            bits = 0
            for j in range(PES):
                i = strip * PES + j + 1
                k = diag - j
                if 1 <= k <= NODES and i <= walk.L:
                    bits |= walk.ptr[i][k] << (4 * j)
            gap = 1 if t else rng.randint(2 * 4 + 1, 2 * 12 + 1)
            steps.append(gap << 56 | strip << 48 | diag << 32 | bits)
    return steps


def image(walk, batch_strips):
    view = Walk(walk.L, NODES, walk.ptr, walk.tb_records)
    words = model.pointer_words(view, PES)
    return [words.get(w, 0) for w in range(64 * batch_strips)]


def record_words(walk):
    words = [0] * 16
    for p, record in enumerate(walk.tb_records):
        words[p // 8] |= record << (16 * (p % 8))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def describe(alignment):
    states = {STATE_NAMES[e >> 13] for e in alignment}
    domains = 0
    for before, entry in zip([0] + alignment, alignment):
        inside = before >> 13 in (1, 2)
        if entry >> 13 in (1, 2) and not inside:
            domains += 1
        if entry >> 13 == 1 and inside and (entry & 255) > (before & 255) + 1:
            states.add("D")
    return "".join(sorted(states)), domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "trace" / "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="flip one pointer stream bit of the first case")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # name, kind, L, M, strips of the batch
    plan = [
        ("full", "scored", 128, 256, 16),
        ("l61_m200", "scored", 61, 200, 16),
        ("l100_m57", "scored", 100, 57, 13),
        ("l5_m17", "scored", 5, 17, 1),
        ("l1_m1", "scored", 1, 1, 3),
        ("l127_m256_single", "single", 127, 256, 16),
        ("random_full", "random", 128, 256, 16),
        ("random_l37_m90", "random", 37, 90, 9),
        ("random_l64_m3", "random", 64, 3, 8),
        ("random_l128_m256", "random", 128, 256, 16),
        ("random_l97_m130", "random", 97, 130, 16),
    ]
    names = []
    for name, kind, length, nodes, batch_strips in plan:
        print(f"case {name}: scoring L {length} M {nodes}", flush=True)
        if kind == "random":
            walk, alignment = random_case(rng, length, nodes)
        else:
            walk, alignment = scored_case(rng, length, nodes, kind == "scored")
        if len(alignment) != length:
            sys.exit(f"case {name}: model gave {len(alignment)} entries for L {length}")
        stream = pointer_stream(rng, walk, batch_strips)
        if args.bad and not names:
            # Flip a bit of a full diagonal, because the store drops bits of PEs without a cell.
            stream[SWEEP_STEPS + 130] ^= 1 << rng.randrange(32)
            print(f"case {name}: one pointer stream bit flipped", flush=True)
        words = image(walk, batch_strips)
        write_hex(out / f"{name}.stream.hex", stream, 16)
        write_hex(out / f"{name}.image.hex", words, 32)
        write_hex(out / f"{name}.rec.hex", record_words(walk), 32)
        write_hex(out / f"{name}.aln.hex", alignment, 4)
        write_hex(out / f"{name}.info.hex", [length, nodes, len(words), len(stream)], 8)
        states, domains = describe(alignment)
        print(f"case {name}: {len(stream)} steps, {len(words)} words, states {states}, {domains} domains", flush=True)
        names.append(name)
    (out / "list").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
