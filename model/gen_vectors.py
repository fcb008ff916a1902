#!/usr/bin/env python3
"""Writes the rounding and saturation vectors that the testbench run test=round reads."""

import argparse
import os
import random
import sys

import zvrf_model as zm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases", "round.hex")

KIND_BEAT = 1
KIND_OP = 2
KIND_WORD = 3
KIND_END = 15

ZERO_ROW = 0
DIGIT_ROWS = {2 << i: 1 + i for i in range(7)}
DIGIT_ROWS[256] = 8
PARITY_ROW = 9
BIG_ROW = 17
RANDOM_ROWS = range(18, 64)
ZERO_OFFSET_MAP = 8

# code chip signs (real, imaginary) to bit pairs
SIGN_BITS = {(1, 1): 0b00, (-1, 1): 0b01, (1, -1): 0b10, (-1, -1): 0b11}
# bit pair to (I, Q) step on the big row, whose chips are (-128, -128)
BIG_STEPS = {0b01: (256, 0), 0b10: (-256, 0), 0b00: (0, -256), 0b11: (0, 256)}


def engine_chip(engine, value):
    """Engine 0 gets the steered chip. The others see it negated, rotated or copied to the quadrature part."""
    if engine == 0:
        return value, 0
    if engine == 1:
        return max(-128, min(127, -value)), 0
    if engine == 2:
        return 0, value
    return value, max(-128, min(127, value))


def build_rows(rng):
    rows = [[[(0, 0)] * 16 for _ in range(zm.ROWS)] for _ in range(zm.ENGINES)]
    for engine in range(zm.ENGINES):
        for magnitude, row in DIGIT_ROWS.items():
            value = -128 if magnitude == 256 else magnitude // 2
            rows[engine][row] = [engine_chip(engine, value)] * 16
        for lane in range(zm.LANES):
            chips = [(0, 0)] * 16
            chips[2 * lane] = engine_chip(engine, 1)
            rows[engine][PARITY_ROW + lane] = chips
        rows[engine][BIG_ROW] = [(-128, -128) if engine != 1 else (127, -128)] * 16
        for row in RANDOM_ROWS:
            rows[engine][row] = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(16)]
    beats = []
    for row in range(zm.ROWS):
        for engine in range(zm.ENGINES):
            beats.append(zm.pack_chips(rows[engine][row]))
    return beats


def row_operand(row):
    return {"smap": row // 8, "sptr": row % 8, "omap": ZERO_OFFSET_MAP}


class Steering:
    """Builds op sequences that drive the 16 engine-0 accumulators of a symbol to chosen values."""

    def __init__(self, rng):
        self.rng = rng
        self.ops = []
        self.current = [[0, 0] for _ in range(zm.LANES)]
        self.tag = 0

    def op(self, row, code, **flags):
        self.ops.append(zm.despread(code=code, **row_operand(row), **flags))

    def digit_code(self, lane_digits, value):
        code = 0
        for lane, (digit_i, digit_q) in enumerate(lane_digits):
            signs = []
            for digit in (digit_i, digit_q):
                sign = digit if value > 0 else -digit
                signs.append((sign, sign) if digit else (1, -1))
            for position in range(2):
                pair = SIGN_BITS[(signs[0][position], signs[1][position])]
                code |= pair << (4 * lane + 2 * position)
        return code

    def start(self):
        self.op(ZERO_ROW, self.rng.getrandbits(32), clear=1)
        self.current = [[0, 0] for _ in range(zm.LANES)]

    def steer(self, targets):
        remaining = [[targets[lane][0] - self.current[lane][0], targets[lane][1] - self.current[lane][1]]
                     for lane in range(zm.LANES)]
        for lane, (rest_i, rest_q) in enumerate(remaining):
            if (rest_i - rest_q) % 2:
                raise ValueError(f"lane {lane}: I and Q steps must have the same parity")

        for lane in range(zm.LANES):
            if remaining[lane][0] % 2:
                sign_i = 1 if remaining[lane][0] > 0 else -1
                sign_q = 1 if remaining[lane][1] > 0 else -1
                code = self.rng.getrandbits(32) & ~(0b11 << (4 * lane))
                code |= SIGN_BITS[(sign_i, sign_q)] << (4 * lane)
                self.op(PARITY_ROW + lane, code)
                remaining[lane][0] -= sign_i
                remaining[lane][1] -= sign_q

        while any(abs(value) > 510 for pair in remaining for value in pair):
            code = 0
            for lane, rest in enumerate(remaining):
                if abs(rest[0]) > 510 or abs(rest[1]) > 510:
                    steps = []
                    for _ in range(2):
                        axis = 0 if abs(rest[0]) >= abs(rest[1]) else 1
                        step = [0, 0]
                        step[axis] = 256 if rest[axis] > 0 else -256
                        rest[axis] -= step[axis]
                        steps.append(tuple(step))
                else:
                    # lanes that are done take two steps that cancel
                    step = (256, 0) if self.rng.getrandbits(1) else (0, 256)
                    steps = [step, (-step[0], -step[1])]
                for position, step in enumerate(steps):
                    bits = next(bits for bits, value in BIG_STEPS.items() if value == step)
                    code |= bits << (4 * lane + 2 * position)
            self.op(BIG_ROW, code)

        for magnitude in sorted(DIGIT_ROWS, reverse=True):
            digits = []
            for rest in remaining:
                pair = []
                for axis in range(2):
                    digit = 0
                    if rest[axis] >= magnitude:
                        digit = 1
                    elif rest[axis] <= -magnitude:
                        digit = -1
                    rest[axis] -= digit * magnitude
                    pair.append(digit)
                digits.append(pair)
            if any(digit for pair in digits for digit in pair):
                value = -128 if magnitude == 256 else magnitude // 2
                self.op(DIGIT_ROWS[magnitude], self.digit_code(digits, value))

        if any(value for pair in remaining for value in pair):
            raise AssertionError(f"steering left {remaining}")
        self.current = [list(pair) for pair in targets]

    def dump_all_shifts(self):
        for shift in range(8):
            self.op(ZERO_ROW, self.rng.getrandbits(32), dump=1, shift=shift, tag=self.tag)
            self.tag = (self.tag + 1) % 8


def rounding_targets(rng, shift):
    half = 1 << (shift - 1)
    step = 1 << shift
    values = []
    for _ in range(4):
        k = rng.randrange(0, 200)
        values += [k * step + half, k * step + half - 1, -(k * step + half), -(k * step + half) + 1]
    values += [half, half - 1, -half, -half - 1]
    return values


def pair_targets(rng, values):
    odd = [value for value in values if value % 2]
    even = [value for value in values if not value % 2]
    rng.shuffle(odd)
    rng.shuffle(even)
    pairs = []
    for group in (odd, even):
        while len(group) >= 2:
            pairs.append([group.pop(), group.pop()])
        if group:
            extra = group.pop()
            pairs.append([extra, extra + 2 * rng.randrange(-5, 6)])
    while len(pairs) < zm.LANES:
        value = rng.randrange(-3000, 3000)
        pairs.append([value, value + 2 * rng.randrange(-100, 100)])
    rng.shuffle(pairs)
    return pairs[:zm.LANES], pairs[zm.LANES:]


def build_ops(rng):
    ops = []
    for index in range(8):
        pointers = [(8 * index + k) << 3 for k in range(8)]
        ops.append(zm.map_load(index, 0, pointers[:4]))
        ops.append(zm.map_load(index, 1, pointers[4:]))

    steering = Steering(rng)

    for shift in (1, 2, 3, 4):
        pool = rounding_targets(rng, shift)
        while pool:
            targets, rest = pair_targets(rng, pool)
            pool = [value for pair in rest for value in pair]
            steering.start()
            steering.steer(targets)
            steering.dump_all_shifts()

    saturation = [
        [[32767, 32767], [32768, -32768], [-32769, 32769], [-32767, -32769],
         [65533, 65535], [65534, -65536], [-65537, -65539], [-65538, 65532]],
        [[131069, 131071], [131070, -131072], [-131073, -131075], [-131074, 131068],
         [262139, 262141], [262140, -262144], [-262145, -262149], [-262148, 262136]],
    ]
    for targets in saturation:
        steering.start()
        steering.steer(targets)
        steering.dump_all_shifts()

    top = [
        [524287, 1], [-2, 524280], [524279, -3], [3, 524263],
        [-524288, 0], [5, -524281], [262140, -262144], [-262145, 262141],
    ]
    steering.start()
    steering.steer(top)
    steering.dump_all_shifts()
    wrapped = [[value + 1536 if value > 0 else value - 1536 for value in pair] for pair in top]
    steering.steer(wrapped)
    steering.dump_all_shifts()

    for _ in range(40):
        row = rng.choice(list(RANDOM_ROWS))
        steering.op(row, rng.getrandbits(32), clear=rng.random() < 0.2, dump=rng.random() < 0.3,
                    shift=rng.randrange(8), tag=rng.randrange(8))
    steering.op(ZERO_ROW, 0, dump=1, shift=2, tag=7)

    return ops + steering.ops


def records(seed):
    rng = random.Random(seed)
    beats = build_rows(rng)
    ops = build_ops(rng)

    vrf = zm.Vrf()
    for beat in beats:
        vrf.write_beat(beat)
    for op in ops:
        vrf.execute(op)

    lines = [f"// generated by model/gen_vectors.py (seed {seed}), do not edit",
             "// record: kind[263:260] last[259] tag[258:256] data[255:0]",
             "// kinds: 1 sample beat, 2 op in data[63:0], 3 expected symbol word, 15 end with counts"]
    for beat in beats:
        lines.append(f"{KIND_BEAT << 260 | beat:066x}")
    for op in ops:
        lines.append(f"{KIND_OP << 260 | op:066x}")
    for word in vrf.stream:
        lines.append(f"{KIND_WORD << 260 | int(word.last) << 259 | word.tag << 256 | word.data:066x}")
    counts = len(beats) | len(ops) << 16 | len(vrf.stream) << 32
    lines.append(f"{KIND_END << 260 | counts:066x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    arguments = parser.parse_args()

    text = records(arguments.seed)
    if arguments.check:
        try:
            with open(OUTPUT) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        if committed != text:
            print(f"FAIL {os.path.relpath(OUTPUT, ROOT)} differs from the generator output")
            return 1
        print(f"{os.path.relpath(OUTPUT, ROOT)} matches the generator")
        return 0

    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(OUTPUT, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
