#!/usr/bin/env python3
"""Top-level cases for the behavioural lane."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import pdd_model as model  # noqa: E402

CFG_RESET = [0, 0, 0, 0, 0, 0, 0, 0, 0, 8, 64, 512, 512]
PES = 8


# ingress packets
def config(index, value, extra=0):
    beats = [1 | (index << 8) | ((value & 0xFFFF) << 16)] + [0x1234] * extra
    return packet(beats)


def profile(nodes, field_nodes=None, cut=None, extra=0, open_end=False):
    header = 2 | ((len(nodes) if field_nodes is None else field_nodes) << 8)
    beats = [header]
    for node in nodes:
        for b in range(4):
            word = 0
            for f in range(8 * b, min(8 * b + 8, 27)):
                word |= (node[f] & 0xFFFF) << (16 * (f - 8 * b))
            beats.append(word)
    if cut is not None:
        beats = beats[:cut]
    return packet(beats + [0xBEEF] * extra, open_end)


def envelope(env_id, residues, field_length=None, cut=None, extra=0):
    length = len(residues) if field_length is None else field_length
    beats = [3 | (env_id << 8) | ((length & 0xFF) << 24)]
    for start in range(0, len(residues), 24):
        word = 0
        for n, code in enumerate(residues[start:start + 24]):
            word |= code << (5 * n)
        beats.append(word)
    if cut is not None:
        beats = beats[:cut]
    return packet(beats + [0xCAFE] * extra)


def packet(beats, open_end=False):
    return [("beat", b, i == len(beats) - 1 and not open_end) for i, b in enumerate(beats)]


def random_profile(rng, count):
    return [[rng.randrange(-2000, 2000) for _ in range(27)] for _ in range(count)]


def random_residues(rng, length):
    codes = [0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 25, 31]
    out = [rng.choice(codes) for _ in range(length)]
    # begin and end markers for the behavioural lane
    for _ in range(length // 10 + 1):
        out[rng.randrange(length)] = rng.choice([1, 2, 3])
    return out


# expected egress from the behavioural lane
def stub_result(env_id, length, residues, cfg):
    total = env_id ^ 0xA5A5
    flag = env_id & 1
    beats = [(1 | (env_id << 8) | (length << 24) | (total << 32) | (flag << 48), False)]
    records = []
    for i in range(1, length + 1):
        code = residues[i - 1]
        match = (env_id * 5 + i * 37 + code) & 1023
        begin = 1023 if code == 1 else 600 if code == 3 else 0
        end = 1023 if code == 2 else 600 if code == 3 else 0
        records.append((match, begin, end))
    index = 0
    is_open = False
    start = 0
    total_sum = 0
    for i, (match, begin, end) in enumerate(records, start=1):
        if not is_open and begin >= cfg[11]:
            is_open, start, total_sum = True, i, 0
        if is_open:
            total_sum += match
            if end >= cfg[12] or i == length:
                beats.append((2 | (env_id << 8) | (index << 24) | (start << 32) | (i << 40)
                              | (total_sum << 48) | (flag << 66), False))
                index += 1
                is_open = False
    entries = [(1 << 13) | ((env_id + i) & 255) for i in range(1, length + 1)]
    for b in range(0, length, 7):
        word = 3 | ((b // 7) << 8)
        for n, entry in enumerate(entries[b:b + 7]):
            word |= entry << (16 * n + 16)
        beats.append((word, b + 7 >= length))
    return beats


def expected(items):
    cfg = list(CFG_RESET)
    valid = False
    out = []
    beats = []

    def finish(beats):
        nonlocal valid
        head = beats[0]
        kind = head & 15
        if kind == 1:
            index = (head >> 8) & 255
            if index <= 12:
                cfg[index] = (head >> 16) & 0xFFFF
        elif kind == 2:
            nodes = (head >> 8) & 0x1FF
            nodes = 256 if nodes == 0 or nodes > 256 else nodes
            valid = len(beats) - 1 >= 4 * nodes
        elif kind == 3:
            env_id = (head >> 8) & 0xFFFF
            length = (head >> 24) & 255
            length = 128 if length == 0 or length > 128 else length
            need = (length + 23) // 24
            if len(beats) - 1 < need:
                return
            residues = []
            for word in beats[1:1 + need]:
                residues += [(word >> (5 * n)) & 31 for n in range(24)]
            if valid:
                out.extend(stub_result(env_id, length, residues, cfg))
            else:
                out.append((4 | (env_id << 8) | (length << 24) | (1 << 32), True))

    for item in items:
        if item[0] == "beat":
            beats.append(item[1])
            if item[2]:
                finish(beats)
                beats = []
        elif item[0] == "reset":
            beats = []
            cfg = list(CFG_RESET)
            valid = False
            out.append("reset")
    return out


def write_case(folder, name, items, plusargs=""):
    with open(folder / f"{name}.in.hex", "w") as f:
        for item in items:
            if item[0] == "beat":
                f.write(f"{1 if item[2] else 0:01x}{item[1]:032x}\n")
            elif item[0] == "idle":
                f.write(f"2{item[1]:032x}\n")
            elif item[0] == "wait":
                f.write(f"3{0:032x}\n")
            elif item[0] == "reset":
                f.write(f"e{item[1]:032x}\n")
        f.write(f"f{0:032x}\n")
    with open(folder / f"{name}.out.hex", "w") as f:
        for beat in expected(items):
            if beat == "reset":
                f.write(f"e{0:032x}\n")
            else:
                f.write(f"{1 if beat[1] else 0:01x}{beat[0]:032x}\n")
        f.write(f"f{0:032x}\n")
    with open(folder / f"{name}.args", "w") as f:
        f.write(plusargs + "\n")


def cases(folder):
    rng = random.Random(7)

    # packet parse, profile load, batches of one to four envelopes
    items = profile(random_profile(rng, 256))
    for env_id, length in enumerate([1, 7, 8, 9, 100, 128, 24, 25, 12, 13], start=0x100):
        items += envelope(env_id, random_residues(rng, length))
    items += [("wait",)]
    items += profile(random_profile(rng, 37))
    for env_id, length in enumerate([40, 3], start=0x200):
        items += envelope(env_id, random_residues(rng, length))
    write_case(folder, "stub_basic", items)

    # malformed packets and envelopes without a valid profile
    items = []
    items += envelope(0x11, random_residues(rng, 30))
    items += config(11, 700) + config(13, 5) + config(12, 100, extra=2)
    items += packet([0x7, 1, 2]) + packet([0x0])
    items += envelope(0x12, random_residues(rng, 5))
    items += profile(random_profile(rng, 20))
    items += envelope(0x13, random_residues(rng, 50), cut=2)
    items += envelope(0x14, random_residues(rng, 50), extra=3)
    items += envelope(0x15, random_residues(rng, 128), field_length=0)
    items += envelope(0x16, random_residues(rng, 128), field_length=200)
    items += envelope(0x17, [], field_length=5)
    items += profile(random_profile(rng, 256), field_nodes=0)
    items += envelope(0x18, random_residues(rng, 60))
    items += profile(random_profile(rng, 10), cut=30)
    items += envelope(0x19, random_residues(rng, 8))
    items += profile(random_profile(rng, 2), extra=4)
    items += envelope(0x1A, random_residues(rng, 16))
    write_case(folder, "stub_malformed", items, "+stall_in=30 +stall_out=30 +lane_stall=30")

    # configuration behind queued envelopes
    items = profile(random_profile(rng, 64))
    for env_id in range(0x30, 0x36):
        items += envelope(env_id, random_residues(rng, 40))
    items += config(11, 700) + config(12, 700)
    for env_id in range(0x36, 0x3A):
        items += envelope(env_id, random_residues(rng, 40))
    items += config(11, 512)
    items += envelope(0x3A, random_residues(rng, 40))
    write_case(folder, "stub_barrier", items, "+stall_out=60")

    # queue full under a stalled egress
    items = profile(random_profile(rng, 8))
    for env_id in range(0x400, 0x430):
        items += envelope(env_id, random_residues(rng, 128))
    write_case(folder, "stub_queue_full", items, "+stall_out=97")

    # resets in mid-traffic and during a profile load
    items = profile(random_profile(rng, 16))
    for env_id in range(0x50, 0x56):
        items += envelope(env_id, random_residues(rng, 20))
    items += [("idle", 4000), ("reset", 8)]
    items += envelope(0x57, random_residues(rng, 9))
    items += profile(random_profile(rng, 16), cut=25)
    items += envelope(0x5B, random_residues(rng, 9))
    items += profile(random_profile(rng, 16), cut=40, open_end=True)
    items += [("reset", 8)]
    items += envelope(0x58, random_residues(rng, 9))
    items += profile(random_profile(rng, 16))
    items += envelope(0x59, random_residues(rng, 33))
    items += [("reset", 12)]
    items += profile(random_profile(rng, 100))
    items += envelope(0x5A, random_residues(rng, 64))
    write_case(folder, "stub_reset", items, "+stall_out=20")

    # short batches behind a slow egress pause before their first R
    items = profile(random_profile(rng, 256))
    for env_id in range(0x700, 0x714):
        items += envelope(env_id, random_residues(rng, rng.randrange(1, 9)))
    write_case(folder, "stub_pause", items, "+stall_out=98")

    # back-pressure everywhere
    items = profile(random_profile(rng, 200))
    for env_id in range(0x600, 0x60C):
        items += envelope(env_id, random_residues(rng, rng.randrange(1, 129)))
    write_case(folder, "stub_backpressure", items,
               "+stall_in=50 +stall_out=80 +lane_stall=50")


def read_hex(path):
    items = []
    for line in path.read_text().split():
        tag, data = int(line[0], 16), int(line[1:], 16)
        if tag == model.TAG_END:
            break
        items.append((tag, data))
    return items


def model_cases(folder):
    """Model cases with behavioural lanes: parse, barriers, resets and error records from the model."""
    for source in sorted((ROOT / "tests" / "cases").glob("*.in.hex")):
        name = source.name[:-7]
        items = read_hex(source)
        out = []
        for event in model.parse_stream(items):
            if event[0] == "reset":
                out.append("reset")
            if event[0] != "envelope":
                continue
            _, ident, residues, profile, config = event
            if profile is None:
                out += [(data, bool(tag)) for tag, data in model.error_packet(ident, len(residues))]
            else:
                cfg = [config.begin_thr if i == 11 else config.end_thr if i == 12 else 0
                       for i in range(13)]
                out += stub_result(ident, len(residues), residues + [0] * 24, cfg)

        # error records must be the model's own, in the same order
        reference = [data for tag, data in read_hex(ROOT / "tests" / "cases" / f"{name}.out.hex")
                     if tag == model.TAG_LAST and data & 15 == model.REC_ERROR]
        ours = [data for beat in out if beat != "reset" for data in [beat[0]]
                if data & 15 == model.REC_ERROR]
        if reference != ours:
            sys.exit(f"error records of {name} differ from the model's run_stream")

        with open(folder / f"model_{name}.in.hex", "w") as f:
            f.write(source.read_text())
        with open(folder / f"model_{name}.out.hex", "w") as f:
            for beat in out:
                if beat == "reset":
                    f.write(f"e{0:032x}\n")
                else:
                    f.write(f"{1 if beat[1] else 0:01x}{beat[0]:032x}\n")
            f.write(f"f{0:032x}\n")
        with open(folder / f"model_{name}.args", "w") as f:
            f.write("+stall_out=10\n")


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases(folder)
    model_cases(folder)
    print(f"cases written to {folder}")
