#!/usr/bin/env python3
"""Lane core bench cases from the reference model"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pdd_model as model  # noqa: E402
import gen_cases  # noqa: E402

PES = 8
STEPS = 256 + PES - 1
MINF = model.MINF


def u16(value):
    return value & 0xFFFF


def batch_files(rng, nodes, length, strips, codes=False, corrupt=None):
    profile = gen_cases.make_profile(rng, nodes)
    config = gen_cases.make_config(nodes, max(length, 8))
    residues = gen_cases.domain_envelope(rng, profile, length, domains=1 + length // 64)
    if codes:
        for r in rng.sample(range(length), min(6, length)):
            residues[r] = rng.randrange(20, 32)
    result = model.score_envelope(profile, config, residues, PES)

    # node slots, junk above M to show that absent nodes are ignored
    node_lines = []
    for slot in range(256):
        if slot < nodes:
            fields = profile.nodes[slot]
        else:
            fields = [rng.randrange(-200, 50) for _ in range(model.FIELDS)]
        word = 0
        for f, value in enumerate(fields):
            word |= u16(value) << (16 * f)
        node_lines.append("%0108x" % word)

    # row inputs {residue, OEu, BE, add(Bu, entry)}, rows beyond L left at MINF
    row_lines = []
    for i in range(1, 129):
        if i <= length:
            be = model.add(result.Bu[i], config.entry)
            word = u16(be) | u16(result.BE[i]) << 16 | u16(result.OEu[i]) << 32 | residues[i - 1] << 48
        else:
            word = u16(MINF) | u16(MINF) << 16 | u16(MINF) << 32 | rng.randrange(32) << 48
        row_lines.append("%016x" % word)

    # row results {entry - 1, OB, msum, S, E}
    expect_lines = []
    for i in range(1, 129):
        if i <= length:
            word = (u16(result.E[i]) | u16(result.S[i]) << 16 | result.msum[i] << 32
                    | u16(result.OB[i - 1]) << 56 | (result.entry[i - 1] - 1) << 72)
        else:
            word = 0
        expect_lines.append("%020x" % word)

    # pointer nibbles by strip and diagonal
    ptr_lines = []
    for strip in range(16):
        for d in range(1, STEPS + 1):
            word = 0
            for j in range(PES):
                i = strip * PES + j + 1
                k = d - j
                if i <= length and 1 <= k <= 256:
                    word |= result.ptr[i][k] << (4 * j)
            ptr_lines.append("%08x" % word)

    if corrupt == "pointer":
        ptr_lines[100] = "%08x" % (int(ptr_lines[100], 16) ^ 0x10)
    if corrupt == "row":
        row_lines[5] = "%016x" % (int(row_lines[5], 16) ^ 0x2)

    header = [nodes, length, strips, u16(result.T)]
    return header, node_lines, row_lines, expect_lines, ptr_lines


CASES = {
    # full-size envelope, then a short one in a batch of 16 strips, then a tiny one
    "core_main": [(256, 128, 16, False), (173, 61, 16, True), (1, 3, 1, False)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="core_main", choices=sorted(CASES))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "core"))
    parser.add_argument("--corrupt", choices=["pointer", "row"])
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    name = args.case + ("_bad_" + args.corrupt if args.corrupt else "")
    out_dir = os.path.join(args.out, name)
    os.makedirs(out_dir, exist_ok=True)
    files = {key: [] for key in ("header", "profile", "rows", "expect", "pointer")}
    for index, (nodes, length, strips, codes) in enumerate(CASES[args.case]):
        print("batch %d: M = %d, L = %d, %d strips" % (index, nodes, length, strips), flush=True)
        corrupt = args.corrupt if index == 0 else None
        header, node_lines, row_lines, expect_lines, ptr_lines = batch_files(rng, nodes, length, strips, codes, corrupt)
        files["header"] += ["%04x" % value for value in header]
        files["profile"] += node_lines
        files["rows"] += row_lines
        files["expect"] += expect_lines
        files["pointer"] += ptr_lines
    files["header"] = ["%04x" % len(CASES[args.case])] + files["header"]
    for key, lines in files.items():
        with open(os.path.join(out_dir, key + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("wrote %s" % out_dir)


if __name__ == "__main__":
    main()
