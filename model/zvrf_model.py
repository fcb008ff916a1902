#!/usr/bin/env python3
"""Functional reference model of the Zinnia-VRF vector register file."""

import sys

BANKS = 8
ROWS = 64
ENGINES = 4
LANES = 8
MAPS = 16
POINTERS = 8
FIFO_DEPTH = 8
WRITE_VISIBLE_AFTER = 5

OP_NOP = 0
OP_DESPREAD = 1
OP_GATHER = 2
OP_MAP_LOAD = 3
OP_MAP_ADD = 4
OP_MAP_ADDI = 5

MODE_INTERLEAVED = 0
MODE_LINEAR = 1


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def round_result(accumulator, shift):
    """Shift right arithmetically, round half up and saturate to 16 bits."""
    shift = min(shift, 4)
    if shift == 0:
        return sat16(accumulator)
    return sat16((accumulator + (1 << (shift - 1))) >> shift)


def chip(word, index):
    return signed(field(word, 16 * index + 7, 16 * index), 8), signed(field(word, 16 * index + 15, 16 * index + 8), 8)


def code_chip(code, index):
    real_sign = -1 if (code >> (2 * index)) & 1 else 1
    imag_sign = -1 if (code >> (2 * index + 1)) & 1 else 1
    return real_sign, imag_sign


def lane_sum(word, code, lane):
    sum_i = 0
    sum_q = 0
    for index in (2 * lane, 2 * lane + 1):
        in_phase, quadrature = chip(word, index)
        real_sign, imag_sign = code_chip(code, index)
        sum_i += real_sign * in_phase - imag_sign * quadrature
        sum_q += imag_sign * in_phase + real_sign * quadrature
    return sum_i, sum_q


def pack_chips(chips):
    word = 0
    for index, (in_phase, quadrature) in enumerate(chips):
        word |= (in_phase & 0xFF) << (16 * index)
        word |= (quadrature & 0xFF) << (16 * index + 8)
    return word


def pack_results(results):
    word = 0
    for lane, (in_phase, quadrature) in enumerate(results):
        word |= (in_phase & 0xFFFF) << (32 * lane)
        word |= (quadrature & 0xFFFF) << (32 * lane + 16)
    return word


def unpack_results(word):
    return [(signed(field(word, 32 * lane + 15, 32 * lane), 16), signed(field(word, 32 * lane + 31, 32 * lane + 16), 16))
            for lane in range(LANES)]


def beat_address(mode, half, beat):
    if mode == MODE_INTERLEAVED:
        return 2 * (beat % 4) + half, beat // 4
    return 2 * (beat // 64) + half, beat % 64


def element(word, index):
    return field(word, 32 * index + 31, 32 * index)


# op encoding

def despread(smap=0, sptr=0, omap=0, half=0, clear=0, dump=0, to_bank=0, dmap=0, tag=0, shift=0,
             postinc=0, release=0, wait_next=0, wait_half=0, group=0, code=0):
    word = OP_DESPREAD << 60
    word |= (smap & 15) << 56 | (sptr & 7) << 53 | (omap & 15) << 49 | (half & 1) << 48
    word |= (clear & 1) << 47 | (dump & 1) << 46 | (to_bank & 1) << 45
    word |= ((dmap & 15) if to_bank else (tag & 7)) << 41
    word |= (shift & 7) << 38 | (postinc & 1) << 37 | (release & 1) << 36
    word |= (wait_next & 1) << 35 | (wait_half & 1) << 34 | (group & 3) << 32
    return word | (code & 0xFFFFFFFF)


def gather(smap=0, sptr=0, omap=0, to_bank=0, dmap=0, tag=0, dbank=0, wait_next=0, wait_half=0):
    word = OP_GATHER << 60
    word |= (smap & 15) << 56 | (sptr & 7) << 53 | (omap & 15) << 49 | (to_bank & 1) << 45
    word |= ((dmap & 15) if to_bank else (tag & 7)) << 41
    word |= (dbank & 7) << 38 | (wait_next & 1) << 35 | (wait_half & 1) << 34
    return word


def map_load(map_index, upper, pointers):
    word = OP_MAP_LOAD << 60 | (map_index & 15) << 56 | (upper & 1) << 55
    for k, pointer in enumerate(pointers):
        word |= (pointer & 511) << (9 * k)
    return word


def map_add(dst, a, b, mask):
    return OP_MAP_ADD << 60 | (dst & 15) << 56 | (a & 15) << 49 | (b & 15) << 41 | (mask & 255)


def map_addi(dst, a, immediate, mask):
    return OP_MAP_ADDI << 60 | (dst & 15) << 56 | (a & 15) << 49 | (immediate & 511) << 8 | (mask & 255)


class SymbolWord:
    def __init__(self, data, last, tag):
        self.data = data
        self.last = last
        self.tag = tag

    def __eq__(self, other):
        return (self.data, self.last, self.tag) == (other.data, other.last, other.tag)

    def __repr__(self):
        return f"SymbolWord(tag={self.tag}, last={self.last}, data={self.data:064x})"


class Vrf:
    """Executes ops in order, one at a time, and delays bank writes by the visibility rule."""

    def __init__(self):
        self.banks = [[0] * ROWS for _ in range(BANKS)]
        self.written = [[False] * ROWS for _ in range(BANKS)]
        self.mode = MODE_INTERLEAVED
        self.scratch = 0
        self.core_reset()

    def core_reset(self):
        self.maps = [[0] * POINTERS for _ in range(MAPS)]
        self.accumulators = [[[0, 0] for _ in range(LANES)] for _ in range(ENGINES)]
        self.pending = []
        self.op_count = 0
        self.stream = []
        self.filled = [False, False]
        self.released = [True, True]
        self.writer_half = 0
        self.writer_beat = 0
        self.illegal_op = False

    def restart(self):
        self.filled = [False, False]
        self.released = [True, True]
        self.writer_half = 0
        self.writer_beat = 0

    def status(self):
        word = int(self.filled[0]) | int(self.filled[1]) << 1
        word |= int(self.released[0]) << 2 | int(self.released[1]) << 3
        word |= self.writer_half << 4 | self.writer_beat << 8 | int(self.illegal_op) << 24
        return word

    # sample writer

    def can_accept_beat(self):
        return self.writer_beat != 0 or self.released[self.writer_half]

    def write_beat(self, data):
        if not self.can_accept_beat():
            raise ValueError(f"beat 0 offered to half {self.writer_half}, which is not released")
        half = self.writer_half
        if self.writer_beat == 0:
            self.filled[half] = False
            self.released[half] = False
        bank, row = beat_address(self.mode, half, self.writer_beat)
        self.banks[bank][row] = data
        self.written[bank][row] = True
        self.writer_beat += 1
        if self.writer_beat == 256:
            self.filled[half] = True
            self.writer_beat = 0
            self.writer_half ^= 1

    # ops

    def read_row(self, bank, row):
        if not self.written[bank][row]:
            raise ValueError(f"read of bank {bank} row {row}, which was never written")
        return self.banks[bank][row]

    def addresses(self, smap, sptr, omap):
        pointer = self.maps[smap][sptr]
        return [pointer] + [(pointer + self.maps[omap][bank]) % 512 for bank in range(1, BANKS)]

    def execute(self, word):
        index = self.op_count
        self.op_count += 1
        still_pending = []
        for visible, bank, row, data in self.pending:
            if visible <= index:
                self.banks[bank][row] = data
                self.written[bank][row] = True
            else:
                still_pending.append((visible, bank, row, data))
        self.pending = still_pending

        opcode = field(word, 63, 60)
        if opcode == OP_DESPREAD:
            self.despread(word, index)
        elif opcode == OP_GATHER:
            self.gather(word, index)
        elif opcode == OP_MAP_LOAD:
            target = field(word, 59, 56)
            base = 4 * field(word, 55, 55)
            for k in range(4):
                self.maps[target][base + k] = field(word, 9 * k + 8, 9 * k)
        elif opcode in (OP_MAP_ADD, OP_MAP_ADDI):
            target = field(word, 59, 56)
            a = list(self.maps[field(word, 52, 49)])
            if opcode == OP_MAP_ADD:
                b = list(self.maps[field(word, 44, 41)])
            else:
                b = [field(word, 16, 8)] * POINTERS
            mask = field(word, 7, 0)
            for i in range(POINTERS):
                if (mask >> i) & 1:
                    self.maps[target][i] = (a[i] + b[i]) % 512
        elif opcode != OP_NOP:
            self.illegal_op = True

    def despread(self, word, index):
        smap, sptr, omap = field(word, 59, 56), field(word, 55, 53), field(word, 52, 49)
        half, clear, dump, to_bank = field(word, 48, 48), field(word, 47, 47), field(word, 46, 46), field(word, 45, 45)
        shift, postinc, release = field(word, 40, 38), field(word, 37, 37), field(word, 36, 36)
        code = field(word, 31, 0)

        source = self.addresses(smap, sptr, omap)
        destination_pointer = self.maps[field(word, 44, 41)][sptr]
        if postinc:
            self.maps[smap][sptr] = (self.maps[smap][sptr] + 8) % 512

        results = []
        for engine in range(ENGINES):
            bank = 2 * engine + half
            sample = self.read_row(bank, source[bank] >> 3)
            lanes = []
            for lane in range(LANES):
                sum_i, sum_q = lane_sum(sample, code, lane)
                accumulator = self.accumulators[engine][lane]
                if clear:
                    accumulator[0] = accumulator[1] = 0
                accumulator[0] = signed(accumulator[0] + sum_i, 20)
                accumulator[1] = signed(accumulator[1] + sum_q, 20)
                lanes.append((round_result(accumulator[0], shift), round_result(accumulator[1], shift)))
            results.append(pack_results(lanes))
        if release:
            self.released[half] = True

        if not dump:
            return
        if to_bank:
            offsets = self.maps[field(word, 52, 49)]
            for engine in range(ENGINES):
                bank = 2 * engine + 1 - half
                pointer = destination_pointer if bank == 0 else (destination_pointer + offsets[bank]) % 512
                self.pending.append((index + WRITE_VISIBLE_AFTER, bank, pointer >> 3, results[engine]))
        else:
            tag = field(word, 43, 41)
            for engine in range(ENGINES):
                self.stream.append(SymbolWord(results[engine], engine == ENGINES - 1, tag))

    def gather(self, word, index):
        source = self.addresses(field(word, 59, 56), field(word, 55, 53), field(word, 52, 49))
        data = 0
        for bank in range(BANKS):
            row_word = self.read_row(bank, source[bank] >> 3)
            data |= element(row_word, source[bank] & 7) << (32 * bank)
        if field(word, 45, 45):
            row = self.maps[field(word, 44, 41)][field(word, 55, 53)] >> 3
            self.pending.append((index + WRITE_VISIBLE_AFTER, field(word, 40, 38), row, data))
        else:
            self.stream.append(SymbolWord(data, True, field(word, 43, 41)))


def selftest():
    failures = []
    checks = [0]

    def check(name, got, expected):
        checks[0] += 1
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    rounding = [
        (0, 5, 5), (0, 40000, 32767), (0, -40000, -32768), (0, -32768, -32768),
        (1, 1, 1), (1, -1, 0), (1, 3, 2), (1, -3, -1),
        (2, 2, 1), (2, 1, 0), (2, -2, 0), (2, -3, -1), (2, 6, 2),
        (3, 4, 1), (3, 3, 0), (3, -4, 0), (3, -5, -1),
        (4, 8, 1), (4, 7, 0), (4, -8, 0), (4, -9, -1),
        (4, 524287, 32767), (4, 524279, 32767), (4, 524280, 32767), (4, 524263, 32766),
        (4, -524288, -32768), (3, 262140, 32767), (3, 262139, 32767), (3, 262131, 32766),
        (5, 8, 1), (6, -9, -1), (7, 524280, 32767),
    ]
    for shift, accumulator, expected in rounding:
        check(f"round({accumulator}, {shift})", round_result(accumulator, shift), expected)

    check("signed wrap", signed(524287 + 1, 20), -524288)
    check("signed wrap down", signed(-524288 - 1, 20), 524287)

    sample = pack_chips([(3, -2)] + [(0, 0)] * 15)
    check("product +1+j", lane_sum(sample, 0b00, 0), (5, 1))
    check("product +1-j", lane_sum(sample, 0b10, 0), (1, -5))
    check("product -1+j", lane_sum(sample, 0b01, 0), (-1, 5))
    check("product -1-j", lane_sum(sample, 0b11, 0), (-5, -1))
    sample = pack_chips([(0, 0), (0, 0), (-128, -128), (127, 1)] + [(0, 0)] * 12)
    check("lane 1 pair", lane_sum(sample, 0b0110 << 4, 1), (-384, 126))

    check("interleaved beat 5", beat_address(MODE_INTERLEAVED, 1, 5), (3, 1))
    check("linear beat 130", beat_address(MODE_LINEAR, 0, 130), (4, 2))
    check("linear beat 255", beat_address(MODE_LINEAR, 1, 255), (7, 63))

    vrf = Vrf()
    for beat in range(256):
        vrf.write_beat(pack_chips([((beat + c) % 100 - 50, c) for c in range(16)]))
    check("filled after 256 beats", vrf.filled, [True, False])
    check("status after fill", vrf.status(), 0b1001 | 1 << 4)
    try:
        vrf.write_beat(0)
        vrf.released[1] = False
        for _ in range(255):
            vrf.write_beat(0)
        vrf.write_beat(0)
        failures.append("beat 0 into a half that is not released was accepted")
    except ValueError:
        pass

    vrf = Vrf()
    for bank in range(BANKS):
        for row in range(ROWS):
            vrf.banks[bank][row] = sum((bank << 28 | row << 20 | k << 16 | 0x1234) << (32 * k) for k in range(8))
            vrf.written[bank][row] = True
    vrf.execute(map_load(1, 0, [508, 0, 0, 0]))
    vrf.execute(map_load(2, 0, [0, 9, 3, 511]))
    vrf.execute(map_load(2, 1, [16, 0, 100, 1]))
    vrf.execute(gather(smap=1, sptr=0, omap=2, tag=5))
    word = vrf.stream[-1]
    expected_addresses = [508, 5, 511, 507, 12, 508, 96, 509]
    got_addresses = [(element(word.data, bank) >> 20 & 63) << 3 | (element(word.data, bank) >> 16 & 7)
                     for bank in range(BANKS)]
    check("gather addresses", got_addresses, expected_addresses)
    check("gather tag and last", (word.tag, word.last), (5, True))

    vrf.execute(map_addi(3, 1, 5, 0b00000011))
    check("map addi wrap", vrf.maps[3][:2], [1, 5])
    vrf.execute(map_add(2, 2, 2, 0b10000001))
    check("map add in place", (vrf.maps[2][0], vrf.maps[2][7]), (0, 2))

    vrf.execute(gather(smap=1, sptr=0, omap=0, to_bank=1, dmap=3, dbank=6))
    target_row = vrf.maps[3][0] >> 3
    old_word = vrf.banks[6][target_row]
    vrf.execute(map_load(4, 0, [target_row << 3, 0, 0, 0]))
    for distance in range(2, 7):
        vrf.execute(gather(smap=4, sptr=0, omap=0, tag=distance))
        seen = element(vrf.stream[-1].data, 6)
        expected_word = old_word if distance < WRITE_VISIBLE_AFTER else vrf.banks[6][target_row]
        check(f"gather {distance} ops after a bank write", seen, element(expected_word, 0))
    check("gathered word in bank 6", element(vrf.banks[6][0], 0), 63 << 20 | 4 << 16 | 0x1234)

    vrf = Vrf()
    for beat in range(256):
        vrf.write_beat(pack_chips([(-128, -128)] * 16))
    vrf.execute(despread(clear=1, code=0xFFFFFFFF))
    check("lane gain", vrf.accumulators[0][0], [0, 512])
    for _ in range(1022):
        vrf.execute(despread(code=0xFFFFFFFF))
    check("accumulator below 2^19", vrf.accumulators[3][7], [0, 523776])
    vrf.execute(despread(dump=1, tag=3, shift=4, code=0xFFFFFFFF))
    check("accumulator wrap", vrf.accumulators[2][5], [0, -524288])
    check("wrap dump", unpack_results(vrf.stream[0].data)[0], (0, -32768))
    check("dump order", [(w.last, w.tag) for w in vrf.stream], [(False, 3), (False, 3), (False, 3), (True, 3)])

    for failure in failures:
        print("FAIL", failure)
    print(f"{checks[0] - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: zvrf_model.py --selftest", file=sys.stderr)
    sys.exit(2)
