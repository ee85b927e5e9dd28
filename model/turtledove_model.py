#!/usr/bin/env python3
"""Bit-exact reference model of Turtledove-HDR, at beat and frame level."""

import sys

# register map
CONTROL = 0x000
STATUS = 0x004
FRAME_SIZE = 0x008
EXPOSURE = 0x00C
SAT_THRESHOLD = 0x010
ACC_BASE = 0x014
ROW_STRIDE = 0x018
NOISE_TABLE = 0x100
ALPHA_TABLE = 0x200

ENABLE = 1 << 0
COMMIT = 1 << 1

DROP_DISABLED = 1 << 0
DROP_RANGE = 1 << 1
FRAME_ERROR = 1 << 2
READ_ERROR = 1 << 3
WRITE_ERROR = 1 << 4
RUNNING = 1 << 8
BUSY = 1 << 9

VALUE_MAX = (1 << 24) - 1


class Design:
    """Frame size range and FRAME_SIZE fields of one macro."""

    def __init__(self, name, width_max, height_max, width_bits, height_bits):
        self.name = name
        self.width_max = width_max
        self.height_max = height_max
        self.width_mask = (1 << width_bits) - 1
        self.height_mask = (1 << height_bits) - 1


RELEASED = Design("turtledove_hdr", 1920, 1080, 11, 11)
DERIVATIVE_4K = Design("turtledove_hdr_4k", 4096, 2160, 13, 12)
DESIGNS = {design.name: design for design in (RELEASED, DERIVATIVE_4K)}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# arithmetic

def normalize(pixel, exposure):
    return min((pixel * exposure + 4) >> 3, VALUE_MAX)


def is_saturated(pixel, threshold):
    return pixel >= threshold


def inverse_sigma(value, noise_table):
    segment = (value >> 19) & 0x1F
    fraction = (value >> 8) & 0x7FF
    entry = noise_table[segment]
    base = entry & 0xFFFF
    slope = signed16(entry >> 16)
    return max(0, min(65535, base + ((slope * fraction + 1024) >> 11)))


def noise_code(normalized, value, noise_table):
    difference = abs(normalized - value)
    return min(15, (difference * inverse_sigma(value, noise_table) + (1 << 19)) >> 20)


def blend(normalized, saturated, word, motion_bin, alpha_table):
    value = word & VALUE_MAX
    age = (word >> 24) & 0xF
    if saturated:
        new_value = value
        new_age = min(15, age + 1)
    else:
        alpha = alpha_table[4 * motion_bin + (age >> 2)] & 0x3FF
        new_value = value + ((alpha * (normalized - value) + 512) >> 10)
        new_age = 0
    return (motion_bin << 28) | (new_age << 24) | new_value


# settings

FIELDS = ("enable", "width", "height", "exposure", "threshold", "base", "stride")


class Bank:
    def __init__(self, design=RELEASED):
        self.design = design
        self.enable = 0
        self.width = 0
        self.height = 0
        self.exposure = 0
        self.threshold = 0
        self.base = 0
        self.stride = 0
        self.noise = [0] * 32
        self.alpha = [0] * 64

    def copy(self):
        other = Bank(self.design)
        for name in FIELDS:
            setattr(other, name, getattr(self, name))
        other.noise = list(self.noise)
        other.alpha = list(self.alpha)
        return other

    def in_range(self):
        return (self.width % 4 == 0 and 64 <= self.width <= self.design.width_max
                and 2 <= self.height <= self.design.height_max
                and self.base % 256 == 0 and self.stride % 256 == 0
                and self.stride >= 4 * self.width)


# dram

class Dram:
    """Sparse image of 32-bit accumulator words, keyed by byte address."""

    def __init__(self):
        self.words = {}

    def read(self, address):
        return self.words.get(address & 0xFFFFFFFC, 0)

    def write(self, address, value):
        self.words[address & 0xFFFFFFFC] = value & 0xFFFFFFFF

    def pixel_address(self, bank, row, column):
        return (bank.base + row * bank.stride + 4 * column) & 0xFFFFFFFF


# frame arithmetic

def process_frame(bank, dram, rows, partial=None):
    """Blend the complete rows of one frame.

    rows holds the raw 12-bit pixels of every complete row. partial, when the
    frame ended early, holds the pixels of the partial row k (columns below
    2n). Returns the output beats as (tuser, tlast, tdata) and the new
    accumulator words by byte address, without writing them.
    """
    width = bank.width
    complete = len(rows)
    if complete == 0:
        return [], {}
    partial = partial or []

    old = []
    codes = []
    for y, row in enumerate(rows + ([partial] if partial else [])):
        old_row = [dram.read(dram.pixel_address(bank, y, x)) for x in range(len(row))]
        old.append(old_row)
        codes.append([noise_code(normalize(p, bank.exposure), w & VALUE_MAX, bank.noise)
                      for p, w in zip(row, old_row)])

    def code_at(y, x):
        x = min(max(x, 0), width - 1)
        y = max(y, 0)
        if y >= complete:
            # the missing row below reads the last complete row, except where
            # the partial row has been received
            if y == complete and x < len(partial):
                return codes[complete][x]
            return codes[complete - 1][x]
        return codes[y][x]

    beats = []
    words = {}
    for y in range(complete):
        values = []
        for x in range(width):
            total = 0
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    total += code_at(y + dy, x + dx)
            motion_bin = min(15, total >> 3)
            pixel = rows[y][x]
            word = blend(normalize(pixel, bank.exposure),
                         is_saturated(pixel, bank.threshold),
                         old[y][x], motion_bin, bank.alpha)
            words[dram.pixel_address(bank, y, x)] = word
            values.append(word & VALUE_MAX)
        for j in range(width // 2):
            tuser = 1 if (y == 0 and j == 0) else 0
            tlast = 1 if j == width // 2 - 1 else 0
            beats.append((tuser, tlast, (values[2 * j + 1] << 24) | values[2 * j]))
    return beats, words


def alpha_indices(bank, dram, rows):
    """Alpha table indices that a complete frame uses."""
    beats_unused, words = process_frame(bank, dram, rows)
    used = set()
    for y, row in enumerate(rows):
        for x, pixel in enumerate(row):
            if is_saturated(pixel, bank.threshold):
                continue
            address = dram.pixel_address(bank, y, x)
            age = (dram.read(address) >> 24) & 0xF
            motion_bin = words[address] >> 28
            used.add(4 * motion_bin + (age >> 2))
    return used


# block

class Block:
    """Register file, input stage and frame sequencing at beat level."""

    def __init__(self, dram, design=RELEASED):
        self.dram = dram
        self.design = design
        self.outputs = []
        self.frames = []
        self.reset()

    def reset(self):
        self.pending = Bank(self.design)
        self.active = Bank(self.design)
        self.commit = 0
        self.status = 0
        self.state = "idle"
        self.frame = None

    # register port

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        bank = self.pending
        if address == CONTROL:
            bank.enable = data & ENABLE
            if data & COMMIT:
                self.commit = 1
        elif address == STATUS:
            self.status &= ~(data & 0x1F)
        elif address == FRAME_SIZE:
            bank.width = data & self.design.width_mask
            bank.height = (data >> 16) & self.design.height_mask
        elif address == EXPOSURE:
            bank.exposure = data & 0xFFFF
        elif address == SAT_THRESHOLD:
            bank.threshold = data & 0x1FFF
        elif address == ACC_BASE:
            bank.base = data
        elif address == ROW_STRIDE:
            bank.stride = data
        elif NOISE_TABLE <= address < NOISE_TABLE + 128:
            bank.noise[(address - NOISE_TABLE) >> 2] = data
        elif ALPHA_TABLE <= address < ALPHA_TABLE + 256:
            bank.alpha[(address - ALPHA_TABLE) >> 2] = data & 0x3FF

    def read(self, address):
        address &= 0xFFC
        bank = self.pending
        if address == CONTROL:
            return bank.enable | (COMMIT if self.commit else 0)
        if address == STATUS:
            status = self.status
            if self.active.enable and self.active.in_range():
                status |= RUNNING
            if self.state == "running":
                status |= BUSY
            return status
        if address == FRAME_SIZE:
            return bank.width | (bank.height << 16)
        if address == EXPOSURE:
            return bank.exposure
        if address == SAT_THRESHOLD:
            return bank.threshold
        if address == ACC_BASE:
            return bank.base
        if address == ROW_STRIDE:
            return bank.stride
        if NOISE_TABLE <= address < NOISE_TABLE + 128:
            return bank.noise[(address - NOISE_TABLE) >> 2]
        if ALPHA_TABLE <= address < ALPHA_TABLE + 256:
            return bank.alpha[(address - ALPHA_TABLE) >> 2]
        return 0

    # input stage

    def running(self):
        return self.active.enable and self.active.in_range()

    def beat(self, tdata, tuser, tlast, index=None):
        if self.state == "running":
            self._frame_beat(tdata, tuser, tlast, index)
            return
        if not tuser:
            if self.state == "idle" and self.running():
                self.status |= FRAME_ERROR
            return
        self._start(tdata, tlast, index)

    def _start(self, tdata, tlast, index):
        if self.commit:
            self.active = self.pending.copy()
            self.commit = 0
        if not self.active.enable:
            self.status |= DROP_DISABLED
            self.state = "dropping"
            return
        if not self.active.in_range():
            self.status |= DROP_RANGE
            self.state = "dropping"
            return
        self.state = "running"
        self.frame = {"bank": self.active.copy(), "rows": [], "row": [],
                      "first": index}
        self._frame_beat(tdata, 1, tlast, index, first=True)

    def _frame_beat(self, tdata, tuser, tlast, index, first=False):
        frame = self.frame
        width = frame["bank"].width
        column = len(frame["row"])
        last_in_row = column == width - 2
        if tuser and not first:
            self._end_frame(malformed=True)
            self._start(tdata, tlast, index)
            return
        if tlast != last_in_row:
            self._end_frame(malformed=True)
            self.state = "dropping"
            return
        frame["row"].extend([tdata & 0xFFF, (tdata >> 16) & 0xFFF])
        if last_in_row:
            frame["rows"].append(frame["row"])
            frame["row"] = []
            if len(frame["rows"]) == frame["bank"].height:
                self._end_frame(malformed=False)
                self.state = "idle"

    def _end_frame(self, malformed):
        frame = self.frame
        bank = frame["bank"]
        partial = frame["row"] if malformed else None
        beats, words = process_frame(bank, self.dram, frame["rows"], partial)
        for address, word in words.items():
            self.dram.write(address, word)
        self.frames.append({"first": frame["first"], "beats": beats,
                            "width": bank.width, "rows": len(frame["rows"]),
                            "height": bank.height, "malformed": malformed,
                            "bank": bank})
        self.outputs.extend(beats)
        if malformed:
            self.status |= FRAME_ERROR
        self.frame = None

    def abandon(self):
        """Pixel-domain reset: the running frame is lost and the banks clear."""
        lost = self.frame if self.state == "running" else None
        self.reset()
        return lost


# self-test

def self_test():
    noise = [0] * 32
    noise[0] = (0xFE00 << 16) | 1024
    alpha = [0] * 64
    alpha[17] = 300
    bank = Bank()
    bank.exposure = 0x0800
    bank.threshold = 4000
    bank.noise = noise
    bank.alpha = alpha
    checks = []

    # inverse sigma and code, worked by hand
    checks.append(("normalize", normalize(1000, 0x0800), 256000))
    checks.append(("normalize clamp", normalize(4095, 0xFFFF), VALUE_MAX))
    checks.append(("inverse sigma", inverse_sigma(250000, noise), 780))
    checks.append(("noise code", noise_code(256000, 250000, noise), 4))

    # uniform 4 x 2 frame, every code 4, motion sum 36, bin 4, age 5
    dram = Dram()
    bank.width = 4
    bank.height = 2
    bank.stride = 256
    for y in range(2):
        for x in range(4):
            dram.write(dram.pixel_address(bank, y, x), (9 << 28) | (5 << 24) | 250000)
    beats, words = process_frame(bank, dram, [[1000] * 4, [1000] * 4])
    checks.append(("blend up", words[0], 0x4003D76E))
    checks.append(("output beat", beats[0], (1, 0, (251758 << 24) | 251758)))

    # negative difference rounds with a floor shift
    checks.append(("blend down", blend(128000, False, (5 << 24) | 130000, 4, alpha) & VALUE_MAX, 129414))

    # saturated pixel holds and ages
    checks.append(("hold", blend(0, True, (3 << 28) | (15 << 24) | 1234, 7, alpha), 0x7F0004D2))

    # the partial row below row k-1 from column 2n on reads row k-1
    noise[0] = 0
    flat = Dram()
    for x in range(4):
        flat.write(flat.pixel_address(bank, 0, x), 256000)
        flat.write(flat.pixel_address(bank, 1, x), 0)
    beats, words = process_frame(bank, flat, [[1000] * 4], partial=[1000, 1000])
    checks.append(("partial row", [words[4 * x] >> 28 for x in range(4)], [0, 0, 0, 0]))
    noise[0] = 4095
    beats, words = process_frame(bank, flat, [[1000] * 4], partial=[1000, 1000])
    checks.append(("partial row codes", [words[4 * x] >> 28 for x in range(4)], [5, 3, 1, 0]))

    # range and FRAME_SIZE fields of both designs
    limits = Bank(DERIVATIVE_4K)
    limits.width, limits.height, limits.stride = 4096, 2160, 16384
    checks.append(("4K limits in range", limits.in_range(), True))
    limits.width = 4100
    checks.append(("4K width 4100", limits.in_range(), False))
    limits.width, limits.height = 4096, 2161
    checks.append(("4K height 2161", limits.in_range(), False))
    limits.width, limits.height, limits.stride = 1924, 1081, 7936
    released = limits.copy()
    released.design = RELEASED
    checks.append(("1924 x 1081", (limits.in_range(), released.in_range()), (True, False)))
    fields = []
    for design in (RELEASED, DERIVATIVE_4K):
        block = Block(Dram(), design)
        block.write(FRAME_SIZE, 0xF870F000 | 0x0FFF0FFF)
        fields.append(block.read(FRAME_SIZE))
    checks.append(("FRAME_SIZE fields", fields, [0x07FF07FF, 0x0FFF1FFF]))

    failed = 0
    for name, got, expected in checks:
        if got != expected:
            failed += 1
            print(f"self-test {name}: got {got!r}, expected {expected!r}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: turtledove_model.py --self-test", file=sys.stderr)
    sys.exit(2)
