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


# walk laid cell by cell on random memories, for D runs that scored cases seldom reach
class Path:
    def __init__(self, rng, length, nodes):
        self.rng = rng
        self.L = length
        self.M = nodes
        random_walk, _ = random_case(rng, length, nodes)
        self.ptr = random_walk.ptr
        self.records = random_walk.tb_records
        self.position = 0
        self.state = model.ST_N
        self.alignment = []
        self.last_end = None
        self.domains = 0
        self.d_steps = 0

    def set_record(self, p, field, value):
        self.records[p] = self.records[p] & ~(1 << field) | value << field

    def set_pointer(self, i, k, shift, width, value):
        mask = (1 << width) - 1
        self.ptr[i][k] = self.ptr[i][k] & ~(mask << shift) | value << shift

    def begin_field(self):
        return 8 if self.state == model.ST_N else 9

    # stay in N or J for some residues
    def flank(self, count):
        for _ in range(count):
            self.set_record(self.position, self.begin_field(), 0)
            self.alignment.append(model.alignment_entry(self.state))
            self.position += 1

    # begin at the entry node, make the D steps, then end the domain
    def domain(self, entry, steps):
        p = self.position
        i = p + 1
        self.records[p] = self.records[p] & ~255 | (entry - 1)
        self.set_record(p, self.begin_field(), 1)
        self.alignment.append(model.alignment_entry(model.ST_M, entry))
        last = entry + steps
        if steps == 0:
            self.set_pointer(i, entry, 0, 2, self.rng.choice((0, 2)) if entry == self.M else 3)
            end_row = i
        else:
            self.set_pointer(i, entry, 0, 2, 2)
            for k in range(entry + 1, last):
                self.set_pointer(i, k, 3, 1, 1)
            if last == self.M:
                end_row = i
            else:
                self.set_pointer(i, last, 3, 1, 0)
                following = self.rng.choice((0, 2, 3)) if last + 1 == self.M else 3
                self.set_pointer(i + 1, last + 1, 0, 2, following)
                self.alignment.append(model.alignment_entry(model.ST_M, last + 1))
                end_row = i + 1
        self.set_record(end_row - 1, 10, 1)
        self.state = model.ST_J
        self.position = end_row
        self.last_end = end_row
        self.domains += 1
        self.d_steps += steps

    # end in J or C and fill the rest
    def finish(self):
        if self.last_end is not None and self.rng.random() < 0.5:
            self.set_record(self.last_end - 1, 10, 0)
            self.alignment += [model.alignment_entry(model.ST_C)] * (self.L - self.position)
            self.position = self.L
        self.flank(self.L - self.position)

    def walk(self, name):
        entry = [(r & 255) + 1 for r in self.records]
        nb = [r >> 8 & 1 for r in self.records]
        jb = [r >> 9 & 1 for r in self.records]
        ej = [0] + [r >> 10 & 1 for r in self.records]
        alignment = model.traceback(self.L, self.M, self.ptr, entry, nb, jb, ej)
        if alignment != self.alignment:
            sys.exit(f"case {name}: the model's walk differs from the path laid out")
        return Walk(self.L, self.M, self.ptr, self.records), alignment


# cross the whole profile row in D in each of 64 domains
def worst_case(rng):
    path = Path(rng, 128, 256)
    for _ in range(64):
        path.domain(1, 254)
    path.finish()
    return path


# last D diagonal of a run for row j, each with the range of its first D diagonal
def run_choices(target, j, nodes):
    kind = target["kind"]
    if target.get("row", j) != j:
        return []
    if kind == "from_last":
        return [(None, None)]
    if kind == "stop":
        last_diags = range(j + 2, nodes + j)
    else:
        last_diags = [nodes - 1 + j if kind == "before_last" else nodes + j]
    span = target.get("span")
    choices = []
    for d2 in last_diags:
        if "stop" in target and d2 % 4 != target["stop"]:
            continue
        if "last_diag" in target and d2 not in target["last_diag"]:
            continue
        low, high = j + 2, d2
        if span == "many":
            high = min(high, 4 * (d2 // 4 - 2) + 3)
        elif span is not None:
            low = max(low, 4 * (d2 // 4 - span))
            high = min(high, 4 * (d2 // 4 - span) + 3)
        if target.get("wrap"):
            high = min(high, 255) if d2 >= 256 else -1
        if target.get("after_wrap"):
            low = max(low, 256)
        if "start" in target:
            low += (target["start"] - low) % 4
            firsts = range(low, high + 1, 4)
        else:
            firsts = range(low, high + 1)
        if len(firsts):
            choices.append((d2, firsts))
    return choices


# start and stop slots of a word, and runs to the last node
def slot_targets():
    targets = []
    for start in range(4):
        for stop in range(4):
            for span in (0, 1, "many"):
                if span != 0 or stop >= start:
                    targets.append(dict(kind="stop", start=start, stop=stop, span=span))
        targets.append(dict(kind="last", start=start, span=0))
        targets.append(dict(kind="last", start=start, span="many"))
    targets.append(dict(kind="before_last"))
    targets.append(dict(kind="from_last"))
    return targets


# runs across diagonal 255 to 256, for every row of the strip
def wrap_targets(nodes):
    targets = []
    for j in range(8):
        for d2 in range(256, nodes + j):
            if d2 - 256 < 4:
                targets.append(dict(kind="stop", row=j, wrap=True, last_diag=[d2]))
        if nodes + j >= 256:
            targets.append(dict(kind="last", row=j, wrap=True))
        targets.append(dict(kind="stop", row=j, last_diag=[254, 255]))
        if nodes - 1 + j >= 256:
            targets.append(dict(kind="stop", row=j, after_wrap=True))
    return targets


# place every target that the profile allows, moving the row with short flanks
def target_case(rng, name, length, nodes, targets, lead_chance):
    possible = [t for t in targets if any(run_choices(t, j, nodes) for j in range(8))]
    cache = {}
    for attempt in range(20):
        path = Path(rng, length, nodes)
        pending = list(possible)
        while pending and place_target(rng, path, pending, cache, lead_chance):
            pass
        if not pending:
            break
        print(f"case {name}: attempt {attempt + 1} left {len(pending)} of {len(possible)} D run targets out",
              flush=True)
    if pending:
        sys.exit(f"case {name}: {len(pending)} of {len(possible)} D run targets do not fit L {length}")
    impossible = len(targets) - len(possible)
    print(f"case {name}: {len(possible)} of {len(targets)} D run targets placed, {impossible} impossible at M {nodes}",
          flush=True)
    path.finish()
    return path


# lay the next target after the shortest flank that brings a row it fits
def place_target(rng, path, pending, cache, lead_chance):
    length, nodes = path.L, path.M
    lead = 1 if rng.random() < lead_chance else 0
    for flank in [lead] + [f for f in range(8) if f != lead]:
        p = path.position + flank
        j = p % 8
        fitting = []
        for target in pending:
            key = (id(target), j)
            if key not in cache:
                cache[key] = run_choices(target, j, nodes)
            if not cache[key]:
                continue
            d2, firsts = rng.choice(cache[key])
            d1 = None if d2 is None else rng.choice(firsts)
            residues = 1 if d2 is None or d2 - j == nodes else 2
            if p + residues <= length:
                fitting.append((target, d1, d2))
        if fitting:
            target, d1, d2 = rng.choice(fitting)
            path.flank(flank)
            if d1 is None:
                path.domain(nodes, 0)
            else:
                path.domain(d1 - j - 1, d2 - d1 + 1)
            pending.remove(target)
            return True
    return False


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
        ("d_worst", "worst", 128, 256, 16),
        ("d_slots_m256", "slots", 128, 256, 16),
        ("d_slots_m255", "slots", 128, 255, 16),
        ("d_slots_m130", "slots", 128, 130, 16),
        ("d_slots_m61", "slots", 128, 61, 16),
        ("d_slots_m6", "slots", 64, 6, 8),
        ("d_slots_m3", "slots", 30, 3, 4),
        ("d_slots_m2", "slots", 13, 2, 2),
        ("d_wrap_m256", "wrap", 128, 256, 16),
        ("d_wrap_m255", "wrap", 128, 255, 16),
    ]
    names = []
    for name, kind, length, nodes, batch_strips in plan:
        path = None
        if kind == "random":
            print(f"case {name}: random memories L {length} M {nodes}", flush=True)
            walk, alignment = random_case(rng, length, nodes)
        elif kind == "worst":
            print(f"case {name}: 64 domains of 254 D steps, L {length} M {nodes}", flush=True)
            path = worst_case(rng)
        elif kind == "slots":
            print(f"case {name}: D runs by start and stop slot, L {length} M {nodes}", flush=True)
            path = target_case(rng, name, length, nodes, slot_targets(), 0.25)
        elif kind == "wrap":
            print(f"case {name}: D runs across diagonal 256, L {length} M {nodes}", flush=True)
            path = target_case(rng, name, length, nodes, wrap_targets(nodes), 0.0)
        else:
            print(f"case {name}: scoring L {length} M {nodes}", flush=True)
            walk, alignment = scored_case(rng, length, nodes, kind == "scored")
        if path is not None:
            walk, alignment = path.walk(name)
            print(f"case {name}: {path.domains} domains, {path.d_steps} D steps", flush=True)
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
        if path is not None:
            domains = path.domains
        print(f"case {name}: {len(stream)} steps, {len(words)} words, states {states}, {domains} domains", flush=True)
        names.append(name)
    (out / "list").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
