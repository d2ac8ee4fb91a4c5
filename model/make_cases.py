# ============================================================================
# make_cases.py -- writes the testbench cases from the model
# ============================================================================

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cortona_model import (PIECES, ID_VALUE, OKAY, SLVERR, SHADOW, CURVE_BASE, TUSER,  # noqa: E402
                           TLAST, STATUS_MISMATCH, RegisterFile, Aligner, pixel)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

STATUS = 0x004
COMMIT = 0x008
GAIN = 0x00C

# Script operations, one 128-bit word each: {op, a[23:0], b, c, d}
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_LIMIT = 0x03
OP_WAIT = 0x04
OP_IDLE = 0x05
OP_TRAFFIC = 0x06
OP_POLL = 0x07
OP_RESET = 0x08
OP_SEEK = 0x09
OP_COUNT = 0x0A
OP_FILL = 0x0B
OP_PASS = 0x0C
OP_FIGURES = 0x0D
OP_RACE_SETUP = 0x0E
OP_RACE_GO = 0x0F
OP_RACE_END = 0x10
OP_RESET_ACCESS = 0x11
OP_WRITE_BLOCK = 0x12
OP_WRITE_LIST = 0x13
OP_WRITE_SWEEP = 0x14
OP_WRITE_READ = 0x15
OP_READ_SWEEP = 0x16
OP_RATE = 0x17
OP_EITHER = 0x18
OP_EITHER_END = 0x19
OP_HEADER = 0xA5
MAGIC = 0x434F5254

BASE, RESIDUAL, OUTPUT = 0, 1, 2
CORE, AXIL = 0, 1


def pack(first, second, third):
    return (third << 20) | (second << 10) | first


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    """Script, stimulus and expected output of one testbench run, kept in
    step with the register and stream model."""

    def __init__(self, name, seed, watchdog=60000):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog = watchdog
        self.script = []
        self.bases = []
        self.residuals = []
        self.data = []
        self.expected = []
        self.regs = RegisterFile()
        self.aligner = Aligner()
        self.base_pos = self.residual_pos = 0
        self.base_limit = self.residual_limit = 0
        self.swap_open = False
        self.start_paired = -1
        self.start_waited = -1
        self.writes = 0
        self.reads = 0
        self.streams_open = True

    def emit(self, op, a=0, b=0, c=0, d=0):
        self.script.append((op, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    # stimulus

    def add_base(self, word):
        self.bases.append(word)
        return len(self.bases) - 1

    def add_residual(self, word):
        self.residuals.append(word)
        return len(self.residuals) - 1

    def frame(self, lines, width, base_sample, residual_code):
        """Appends one frame to both streams; returns (base start, residual start)."""
        base_start = len(self.bases)
        residual_start = len(self.residuals)
        for line in range(lines):
            for x in range(width):
                markers = (TUSER if line == 0 and x == 0 else 0) | (TLAST if x == width - 1 else 0)
                self.bases.append(markers | pack(*base_sample(line, x)))
                self.residuals.append(markers | pack(*residual_code(line, x)))
        return base_start, residual_start

    # stream model

    def advance(self):
        while True:
            base = self.bases[self.base_pos] if self.base_pos < self.base_limit else None
            residual = (self.residuals[self.residual_pos]
                        if self.residual_pos < self.residual_limit else None)
            if residual is not None and residual & TUSER and self.regs.commit:
                self.regs.sample()
                self.regs.swap()
                self.swap_open = True
            take_base, take_residual, paired, mismatch = self.aligner.step(base, residual)
            if not (take_base or take_residual):
                return
            if paired:
                word = pixel(self.regs.active_config(), self.regs.active_curve(),
                             base & 0x3FFFFFFF, residual & 0x3FFFFFFF)
                markers = (base >> 30) & 3
                self.expected.append((self.base_pos, markers << 36 | word))
                if base & TUSER:
                    self.start_paired = self.base_pos
            if mismatch:
                self.regs.mismatch = 1
            self.base_pos += take_base
            self.residual_pos += take_residual

    def release(self, stream, limit, parity=None):
        flags = stream | ((0x100 | parity << 9) if parity is not None else 0)
        self.emit(OP_LIMIT, flags, limit)
        if stream == BASE:
            self.base_limit = limit
        else:
            self.residual_limit = limit
        self.advance()

    def release_frames(self, base_limit, residual_limit=None):
        if residual_limit is not None:
            self.release(RESIDUAL, residual_limit)
        self.release(BASE, base_limit)

    def wait(self, which, count):
        self.emit(OP_WAIT, which, count)

    def wait_outputs(self):
        self.wait(OUTPUT, len(self.expected))

    def idle(self, cycles):
        self.emit(OP_IDLE, 0, cycles)

    def traffic(self, base_gap=0, residual_gap=0, stall=0):
        self.emit(OP_TRAFFIC, 0, base_gap, residual_gap, stall)

    def settle(self):
        """Waits until every released pair has left and the aligner is idle."""
        self.wait_outputs()
        self.idle(48)

    # register access

    def before_write(self, address, data):
        address &= 0xFFC
        if address == COMMIT or address in SHADOW or CURVE_BASE <= address < CURVE_BASE + 1024:
            if self.swap_open:
                self.emit(OP_POLL, STATUS, 0, 3)
                self.swap_open = False
            if address == COMMIT and data & 3 and self.start_paired > self.start_waited:
                self.wait(BASE, self.start_paired + 1)
                self.start_waited = self.start_paired

    def write(self, address, data, strobe=0xF):
        self.before_write(address, data)
        response = self.regs.write(address, data, strobe)
        self.emit(OP_WRITE, (address & 0xFFF) | strobe << 12 | response << 16, data)
        self.writes += 1
        self.advance()
        return response

    def write_list(self, pairs):
        """Several writes from the data table; responses from the model."""
        if not pairs:
            return
        index = len(self.data)
        for address, data in pairs:
            self.before_write(address, data)
            response = self.regs.write(address, data)
            self.data += [(address & 0xFFF) | 0xF << 12 | response << 16, data & 0xFFFFFFFF]
            self.writes += 1
        self.emit(OP_WRITE_LIST, 0, index, len(pairs))
        self.advance()

    def write_curve(self, words):
        self.before_write(CURVE_BASE, 0)
        index = len(self.data)
        responses = set()
        for entry, word in enumerate(words):
            responses.add(self.regs.write(CURVE_BASE + 4 * entry, word))
            self.data.append(word)
        assert len(responses) == 1
        self.emit(OP_WRITE_BLOCK, CURVE_BASE, index, len(words), responses.pop())
        self.writes += len(words)

    def refused_curve_write(self, entry, word, delay, cycles=4):
        """Curve write met by a core reset that answers it with SLVERR.

        The bench checks the response, which takes the place of the value to
        restore. The entry becomes unknown in the bank that was idle."""
        address = CURVE_BASE + 4 * entry
        self.before_write(address, word)
        self.emit(OP_RESET_ACCESS, CORE | 4 | delay << 4, word, address | cycles << 16, SLVERR)
        self.writes += 1
        bank = self.regs.core_reset_in_curve_write(address)
        self.aligner.reset()
        self.swap_open = False
        self.start_paired = self.start_waited = -1
        return bank

    def either_frame(self, lines, width, sample, bank, entry, words):
        """Releases one frame that reads a curve entry holding one of two words.

        The pixels for words[0] are expected first and those for words[1]
        follow them, and the bench accepts either block."""
        start = len(self.expected)
        base, residual = self.frame(lines, width, sample, residual_codes(self.rng, "random"))
        count = lines * width
        self.emit(OP_EITHER, 0, start, start + count, count)
        self.regs.curve[bank][entry] = words[0]
        self.release_frames(len(self.bases), len(self.residuals))
        assert len(self.expected) == start + count
        self.regs.curve[bank][entry] = words[1]
        config = self.regs.active_config()
        curve = self.regs.active_curve()
        other = []
        for offset in range(count):
            word = pixel(config, curve, self.bases[base + offset] & 0x3FFFFFFF,
                         self.residuals[residual + offset] & 0x3FFFFFFF)
            other.append((base + offset, ((self.bases[base + offset] >> 30) & 3) << 36 | word))
        assert [w for _, w in other] != [w for _, w in self.expected[start:]]
        self.regs.curve[bank][entry] = None
        self.settle()
        self.expected.extend(other)
        self.emit(OP_EITHER_END)

    def sweep_writes(self, start, count, odd=False):
        """Writes random data to consecutive words; a bit map of refusals follows the data."""
        index = len(self.data)
        refused = 0
        for i in range(count):
            address = start + 4 * i
            data = self.rng.getrandbits(32) | odd
            self.before_write(address, data)
            if self.regs.write(address, data) == SLVERR:
                refused |= 1 << i
            self.data.append(data)
        self.data += [(refused >> bit) & 0xFFFFFFFF for bit in range(0, count, 32)]
        self.emit(OP_WRITE_SWEEP, start, index, count)
        self.writes += count
        self.advance()

    def sweep_reads(self, start, count):
        """Reads consecutive words; a bit map of refusals follows the values."""
        assert self.regs.status_mask() == 0x10F and not self.swap_open
        index = len(self.data)
        refused = 0
        for i in range(count):
            data, response = self.regs.read(start + 4 * i)
            if response == SLVERR:
                refused |= 1 << i
            self.data.append(data)
        self.data += [(refused >> bit) & 0xFFFFFFFF for bit in range(0, count, 32)]
        self.emit(OP_READ_SWEEP, start, index, count)
        self.reads += count

    def read(self, address, mask=0xFFFFFFFF):
        if address & 0xFFC in (STATUS, COMMIT) and self.swap_open:
            self.emit(OP_POLL, STATUS, 0, 3)
            self.swap_open = False
        data, response = self.regs.read(address)
        if address & 0xFFC == STATUS:
            mask &= self.regs.status_mask()
        self.emit(OP_READ, (address & 0xFFF) | response << 16, data, mask)
        self.reads += 1
        return data

    def write_config(self, image, full=False):
        pairs = [(address, value) for address, value in sorted(image.items())
                 if full or self.regs.shadow[address] != value & ((1 << SHADOW[address]) - 1)]
        self.write_list(pairs)

    def commit(self, bits):
        return self.write(COMMIT, bits)

    # resets

    def reset(self, kind, level, phase=0, cycles=0):
        self.emit(OP_RESET, kind | level << 1 | phase << 2 | cycles << 8)

    def core_reset(self, cycles, base_at, residual_at, phase=0, release_phase=0):
        """Core reset mid-traffic; both sources restart at the given words."""
        self.reset(CORE, 0, phase)
        self.idle(2)
        self.seek(base_at, residual_at)
        self.idle(max(0, cycles - 2))
        self.regs.core_reset()
        self.aligner.reset()
        self.swap_open = False
        self.start_paired = self.start_waited = -1

    def quiet_core_reset(self, phase, cycles):
        """Core reset with nothing in flight; the sources restart at their next words."""
        self.seek(self.base_limit, self.residual_limit)
        self.reset(CORE, 0, phase, cycles)
        self.regs.core_reset()
        self.aligner.reset()
        self.swap_open = False
        self.start_paired = self.start_waited = -1

    def seek(self, base_at, residual_at):
        self.emit(OP_SEEK, BASE, base_at)
        self.emit(OP_SEEK, RESIDUAL, residual_at)
        self.emit(OP_SEEK, OUTPUT, len(self.expected))
        self.base_pos = self.base_limit = base_at
        self.residual_pos = self.residual_limit = residual_at

    # output

    def save(self):
        counts = (len(self.bases), len(self.residuals), len(self.data))
        words = self.bases + self.residuals + self.data
        assert len(words) <= 16384 and len(self.expected) <= 16384 and len(self.script) < 8190
        header = [(OP_HEADER, 0, MAGIC, len(self.script) + 2, self.watchdog),
                  (OP_HEADER, len(self.expected), counts[0], counts[1], counts[2])]
        note = "// generated by model/make_cases.py\n"
        with open(os.path.join(CASES, self.name + ".script.hex"), "w") as handle:
            handle.write(note)
            for op, a, b, c, d in header + self.script:
                handle.write("%02x%06x%08x%08x%08x\n" % (op, a, b, c, d))
        with open(os.path.join(CASES, self.name + ".words.hex"), "w") as handle:
            handle.write(note)
            handle.write("".join("%08x\n" % word for word in words))
        with open(os.path.join(CASES, self.name + ".expected.hex"), "w") as handle:
            handle.write(note)
            handle.write("".join("%04x%010x\n" % (index, word) for index, word in self.expected))

    def end(self):
        self.emit(OP_END, 0, len(self.expected))
        self.save()


# ----------------------------------------------------------------------------
# Coefficient sets, curves and pictures
# ----------------------------------------------------------------------------

def u(value, bits):
    return value & ((1 << bits) - 1)


def empty_image():
    return {address: 0 for address in SHADOW}


def set_luma(image, p, coef):
    for k, value in enumerate(coef):
        image[0x100 + 16 * p + 4 * k] = u(value, 16)


def set_chroma(image, channel, p, coef):
    base = 0x200 if channel == 1 else 0x300
    for k, value in enumerate(coef):
        image[base + 32 * p + 4 * k] = u(value, 16)


def set_dq(image, channel, offset, threshold, slope, clip, shift):
    base = 0x080 + 32 * channel
    image[base] = offset
    image[base + 4] = threshold
    image[base + 8] = u(slope, 16)
    image[base + 12] = clip
    image[base + 16] = shift


def set_pivots(image, channel, pivots):
    for i, value in enumerate(pivots):
        image[0x020 + 0x20 * channel + 4 * i] = value


def mild_config(rng, gain=4096):
    """Near-identity reshaping with small piecewise corrections."""
    image = empty_image()
    image[GAIN] = u(gain, 16)
    image[0x010] = image[0x014] = image[0x018] = 8
    for channel in range(3):
        set_pivots(image, channel, sorted(rng.sample(range(64, 960), PIECES - 1)))
    for p in range(PIECES):
        set_luma(image, p, [rng.randint(-600, 600), 16384 + rng.randint(-1500, 1500),
                            rng.randint(-900, 900)])
        for channel in (1, 2):
            coef = [rng.randint(-500, 500) for _ in range(8)]
            coef[channel + 1] = 16384 + rng.randint(-1200, 1200)
            coef[7] = rng.randint(-200, 200)
            set_chroma(image, channel, p, coef)
    for channel in range(3):
        set_dq(image, channel, 512 + rng.randint(-8, 8), rng.randint(0, 6),
               rng.randint(40, 400) * rng.choice((1, -1)), rng.randint(800, 6000),
               rng.randint(0, 4))
    return image


def wild_config(rng):
    """Coefficients of random magnitude, saturating some terms."""
    def magnitude(bits=16):
        value = rng.getrandbits(rng.randint(0, bits - 1))
        return value if rng.random() < 0.5 else -value - (rng.random() < 0.1)

    image = empty_image()
    image[GAIN] = u(magnitude(), 16)
    for address in (0x010, 0x014, 0x018):
        image[address] = rng.randint(0, 15)
    for channel in range(3):
        pivots = [rng.choice((0, 1023, rng.randint(0, 1023))) for _ in range(PIECES - 1)]
        set_pivots(image, channel, pivots if rng.random() < 0.3 else sorted(pivots))
    for p in range(PIECES):
        set_luma(image, p, [magnitude() for _ in range(3)])
        for channel in (1, 2):
            set_chroma(image, channel, p, [magnitude() for _ in range(8)])
    for channel in range(3):
        set_dq(image, channel, rng.randint(0, 1023), rng.choice((0, rng.randint(0, 1023))),
               magnitude(), rng.choice((0, 65535, rng.randint(0, 65535))), rng.randint(0, 15))
    return image


def fullscale_config(rng):
    """Every term near the 25-bit limit at large samples."""
    image = empty_image()
    image[GAIN] = u(rng.choice((1, -1)) * rng.randint(3000, 32767), 16)
    image[0x010] = rng.randint(10, 12)
    image[0x014] = rng.randint(11, 13)
    image[0x018] = rng.randint(11, 13)
    for channel in range(3):
        set_pivots(image, channel, sorted(rng.sample(range(1, 1023), PIECES - 1)))

    def near():
        return rng.choice((1, -1)) * rng.randint(15500, 16800) - (rng.random() < 0.1)

    for p in range(PIECES):
        set_luma(image, p, [near() for _ in range(3)])
        for channel in (1, 2):
            set_chroma(image, channel, p, [near() for _ in range(8)])
    for channel in range(3):
        set_dq(image, channel, rng.randint(0, 1023), rng.randint(0, 40),
               rng.choice((1, -1)) * rng.randint(20000, 32767), rng.randint(30000, 65535),
               rng.randint(0, 3))
    return image


def tone_curve(rng, knee=None):
    """Monotone curve with the slope of linear interpolation."""
    knee = knee if knee is not None else rng.uniform(0.4, 0.9)
    levels = []
    for a in range(257):
        x = a / 256.0
        value = x / knee if x < knee else 1.0 + (x - knee) * 0.2
        levels.append(min(65535, int(65535 * (value / (1.0 + (1 - knee) * 0.2)) ** 0.8)))
    words = []
    for a in range(256):
        slope = max(-32768, min(32767, levels[a + 1] - levels[a]))
        words.append(u(slope, 16) << 16 | levels[a])
    return words


def random_curve(rng):
    words = []
    for _ in range(256):
        level = rng.choice((0, 65535, rng.randint(0, 65535)))
        slope = rng.choice((-32768, 32767, rng.randint(-32768, 32767), rng.randint(-300, 300)))
        words.append(u(slope, 16) << 16 | level)
    return words


def picture(rng, style="natural", pivots=()):
    corners = [0, 1, 511, 512, 513, 1022, 1023] + [p + d for p in pivots for d in (-1, 0)
                                                    if 0 <= p + d <= 1023]

    def sample(line, x):
        if style == "random":
            return [rng.randint(0, 1023) for _ in range(3)]
        if style == "corner":
            return [rng.choice(corners) if rng.random() < 0.5 else rng.randint(0, 1023)
                    for _ in range(3)]
        if style == "high":
            return [rng.randint(900, 1023) for _ in range(3)]
        y = (x * 13 + line * 37 + rng.randint(0, 40)) % 1024
        return [y, 512 + rng.randint(-200, 200), 512 + rng.randint(-200, 200)]
    return sample


def residual_codes(rng, style="natural"):
    def code(line, x):
        if style == "random":
            return [rng.choice((0, 1023, rng.randint(0, 1023))) for _ in range(3)]
        return [max(0, min(1023, 512 + int(rng.gauss(0, 24)))) for _ in range(3)]
    return code


def pivots_of(image):
    return [image[0x020 + 0x20 * c + 4 * i] for c in range(3) for i in range(PIECES - 1)]


def setup_curves(case, rng, lines=1, width=16):
    """Writes and commits both curve banks so that neither is unknown."""
    curves = []
    for _ in range(2):
        curves.append(tone_curve(rng))
        case.write_curve(curves[-1])
        case.commit(2)
        case.frame(lines, width, picture(rng, "random"), residual_codes(rng))
        case.release_frames(len(case.bases), len(case.residuals))
        case.settle()
    return curves


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", 11)
    rng = case.rng
    case.emit(OP_FIGURES, 1)
    for number in range(3):
        image = mild_config(rng, gain=rng.randint(3500, 4700))
        base = case.frame(8, 64, picture(rng), residual_codes(rng))[0]
        case.release(RESIDUAL, len(case.residuals))
        case.write_config(image, full=number == 0)
        case.write_curve(tone_curve(rng))
        case.commit(3)
        if number:
            case.wait(BASE, base)
            case.idle(40)
        case.release(BASE, len(case.bases))
    case.settle()
    case.read(STATUS)
    case.end()


def backtoback():
    case = Case("backtoback", 12)
    rng = case.rng
    case.emit(OP_FIGURES, 1)
    image = mild_config(rng)
    case.write_config(image, full=True)
    case.write_curve(tone_curve(rng))
    case.commit(3)
    for number in range(5):
        case.frame(4, 64, picture(rng), residual_codes(rng))
    case.release(RESIDUAL, len(case.residuals))
    for number in range(5):
        case.release(BASE, 256 * (number + 1))
        if number < 4:
            image[GAIN] = u(rng.randint(2000, 8000), 16)
            image[0x104 + 16 * rng.randrange(PIECES)] = u(16384 + rng.randint(-3000, 3000), 16)
            case.write_config(image)
            case.commit(1)
    case.settle()
    case.end()


def stalls():
    case = Case("stalls", 13, 120000)
    rng = case.rng
    case.traffic(35, 35, 40)
    case.write_config(mild_config(rng), full=True)
    setup_curves(case, rng)
    kinds = [1, 0, 2, 3, 1, 0]
    for number, kind in enumerate(kinds):
        case.frame(3, 48, picture(rng, "corner"), residual_codes(rng, "random"))
        case.release(RESIDUAL, len(case.residuals))
        if kind & 1:
            case.write_config(mild_config(rng, gain=rng.randint(-9000, 20000)))
        if kind & 2:
            case.write_curve(random_curve(rng))
        if kind:
            case.commit(kind)
        case.release(BASE, len(case.bases))
        if number == 2:
            case.traffic(70, 10, 80)
        if number == 4:
            case.traffic(5, 60, 20)
    case.settle()
    case.read(STATUS)
    case.end()


def skew():
    case = Case("skew", 14)
    rng = case.rng
    case.write_config(mild_config(rng), full=True)
    case.write_curve(tone_curve(rng))
    case.commit(3)
    for _ in range(4):
        case.frame(4, 64, picture(rng), residual_codes(rng))
    case.release(RESIDUAL, 256)
    case.release(BASE, 256)
    case.settle()

    # residuals 512 ahead, with a commit on the way
    case.release(RESIDUAL, 256 + 520)
    case.emit(OP_FILL, 0, 256 + 512)
    case.emit(OP_COUNT, BASE, 256)
    case.write(GAIN, u(5000, 16))
    case.commit(1)
    case.release(BASE, 512)
    case.wait(BASE, 300)
    case.write(GAIN, u(3000, 16))
    case.commit(1)
    case.release(RESIDUAL, 1024)
    case.release(BASE, 768)
    case.settle()
    case.release(BASE, 1024)
    case.settle()

    # base layer ahead of the residuals
    case.frame(4, 64, picture(rng, "random"), residual_codes(rng, "random"))
    case.release(BASE, len(case.bases))
    case.idle(60)
    case.emit(OP_COUNT, BASE, 1024)
    case.traffic(0, 75, 0)
    case.release(RESIDUAL, len(case.residuals))
    case.settle()
    case.traffic(0, 0, 0)
    case.end()


def mismatch():
    case = Case("mismatch", 15)
    rng = case.rng
    case.emit(OP_FIGURES, 2)
    case.write_config(mild_config(rng), full=True)
    case.write_curve(tone_curve(rng))
    case.commit(3)

    def small(lines=2, width=16):
        return case.frame(lines, width, picture(rng, "random"), residual_codes(rng, "random"))

    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)

    # only the base pixel has tuser: extra residuals are dropped
    for _ in range(5):
        case.add_residual(pack(rng.randint(0, 1023), 3, 5) | (TLAST if rng.random() < 0.3 else 0))
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.write(STATUS, STATUS_MISMATCH)
    case.read(STATUS)

    # only the residual has tuser: extra base pixels are dropped
    for _ in range(7):
        case.add_base(pack(rng.randint(0, 1023), 40, 50))
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFEFF)
    case.read(STATUS)
    case.write(STATUS, STATUS_MISMATCH)
    case.read(STATUS)

    # tlast differs mid-frame: both dropped up to the next frame
    base, residual = small(3, 16)
    case.bases[base + 9] |= TLAST
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.write(STATUS, STATUS_MISMATCH)

    # tuser on both, tlast on one: the whole frame is lost
    base, residual = small(1, 1)
    case.residuals[residual] &= ~TLAST
    small(1, 1)
    case.bases[-1] &= ~TLAST
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.write(STATUS, STATUS_MISMATCH)
    case.read(STATUS)

    # discards take no credit and leave MISMATCH clear, with the output blocked
    case.traffic(0, 0, 100)
    base, residual = small(1, 64)
    case.bases[base + 3] |= TLAST
    next_base, next_residual = small(1, 16)
    case.release_frames(base + 4, residual + 4)
    case.wait(BASE, base + 4)
    case.idle(8)
    case.read(STATUS)
    case.write(STATUS, STATUS_MISMATCH)
    case.read(STATUS)
    # base discards start once the residual stream has found its tuser
    case.release_frames(next_base, next_residual + 1)
    case.wait(BASE, next_base)
    case.wait(RESIDUAL, next_residual + 1)
    case.read(STATUS)
    small(1, 48)
    case.release_frames(len(case.bases), len(case.residuals))
    case.idle(100)
    case.traffic(0, 0, 0)
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)

    # every credit is back: one pixel per cycle with the residuals ahead
    base, residual = small(1, 64)
    case.release(RESIDUAL, len(case.residuals))
    case.wait(RESIDUAL, len(case.residuals))
    first = len(case.expected)
    case.release(BASE, len(case.bases))
    case.emit(OP_RATE, 0, first + 1, 60)
    case.settle()

    # every marker pair, compared live and where each resynchronization ends
    def element(markers):
        word = pack(rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 1023))
        return word | (TUSER if markers & 2 else 0) | (TLAST if markers & 1 else 0)

    def markers_case(bases, residuals):
        for markers in bases:
            case.add_base(element(markers))
        for markers in residuals:
            case.add_residual(element(markers))
        while case.base_pos < len(case.bases) or case.residual_pos < len(case.residuals):
            small(1, 4)
            case.release_frames(len(case.bases), len(case.residuals))
        case.settle()
        case.read(STATUS)
        case.write(STATUS, STATUS_MISMATCH)

    user, last = 2, 1
    for base_markers in range(4):
        for residual_markers in range(4):
            markers_case([user, 0, base_markers, 0, last], [user, 0, residual_markers, 0, last])
    for base_last in (0, last):
        for residual_last in (0, last):
            markers_case([user, last, 0, user | base_last, last],
                         [user, 0, 0, user | residual_last, last])
            markers_case([user, 0, 0, 0, user | base_last, last],
                         [user, 0, user | residual_last, last])
            markers_case([user, 0, user | base_last, last],
                         [user, 0, 0, 0, user | residual_last, last])

    # a mismatch with back-pressure, and a commit after resynchronization
    case.traffic(20, 20, 50)
    for _ in range(3):
        case.add_residual(pack(1, 2, 3))
    small(2, 20)
    case.write(GAIN, u(-4096, 16))
    case.commit(1)
    small(2, 20)
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.end()


def passthrough():
    case = Case("passthrough", 16)
    case.emit(OP_PASS, 0, 1500)
    case.end()


# c0 on both sides of the t0 saturation limits
T0_EDGES = [16384, -16385, 16383, -16384, 32767, -32768]


def arith():
    case = Case("arith", 17)
    rng = case.rng
    styles = ["wild", "fullscale", "wild", "fullscale", "wild", "fullscale", "wild", "wild"]
    for number, style in enumerate(styles):
        image = wild_config(rng) if style == "wild" else fullscale_config(rng)
        if style == "fullscale":
            for p in range(PIECES):
                edge = T0_EDGES[(number + p) % len(T0_EDGES)]
                image[0x100 + 16 * p] = u(edge, 16)
                image[0x200 + 32 * p] = u(-1 - edge, 16)
                image[0x300 + 32 * p] = u(edge, 16)
        case.write_config(image, full=number == 0)
        if number in (0, 4):
            case.write_curve(random_curve(rng))
            case.commit(3)
        else:
            case.commit(1)
        sample = picture(rng, "high" if style == "fullscale" else "corner", pivots_of(image))
        case.frame(1, 64, sample, residual_codes(rng, "random"))
        case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.end()


def commit():
    case = Case("commit", 18)
    rng = case.rng

    def small(lines=1, width=24):
        return case.frame(lines, width, picture(rng, "random"), residual_codes(rng))

    case.read(0x000)
    case.read(STATUS)
    case.read(COMMIT)

    # coefficient-only commit keeps curve A
    curve_a = tone_curve(rng, 0.5)
    case.write_config(mild_config(rng), full=True)
    case.write_curve(curve_a)
    case.commit(3)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.write(GAIN, u(7000, 16))
    case.commit(1)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.read(COMMIT)

    # pending commit: refusals, replacement and withdrawal with the base layer stopped
    base, residual = small(2, 24)
    case.release(RESIDUAL, len(case.residuals))
    case.release(BASE, base + 10)
    case.wait(BASE, base + 10)
    case.write(GAIN, u(1234, 16))
    case.commit(1)
    case.read(STATUS)
    case.read(COMMIT)
    case.write(GAIN, u(999, 16))
    case.write(0x104, 77)
    case.write(CURVE_BASE + 20, 0x12345678)
    case.write(CURVE_BASE + 1020, 0x12345678)
    case.read(GAIN)
    case.commit(2)
    case.read(COMMIT)
    case.write(COMMIT, 4)
    case.read(COMMIT)
    case.read(STATUS)
    case.commit(1)
    case.read(STATUS)
    case.write(COMMIT, 0)
    case.read(STATUS)
    case.write(GAIN, u(2500, 16))
    case.read(GAIN)
    case.release(BASE, len(case.bases))
    case.settle()
    case.read(STATUS)

    # register map, every word
    case.write(0x000, 0)
    case.sweep_writes(0x000, 2)
    case.sweep_writes(0x00C, (CURVE_BASE - 0x00C) // 4)
    case.sweep_writes(CURVE_BASE + 1024, 256)
    case.sweep_reads(0x000, 1024)
    for strobe in (0x0, 0x1, 0x7, 0xE, 0x8):
        case.write(GAIN, 0x5555, strobe)
        case.write(COMMIT, 1, strobe)
    case.read(GAIN)
    case.read(COMMIT)
    case.read(0x001)
    case.read(0x00F)
    case.write(0x013, 0xFFFFFFF9)
    case.read(0x010)
    image = mild_config(rng)
    case.write_config(image, full=True)
    case.before_write(GAIN, 0)
    assert case.regs.write(GAIN, u(4321, 16)) == OKAY
    case.emit(OP_WRITE_READ, GAIN, u(4321, 16), GAIN, case.regs.read(GAIN)[0])
    case.read(GAIN)

    # exactly one swap per commit at both phases of the frame start
    curve_b = tone_curve(rng, 0.8)
    case.write_curve(curve_b)
    case.commit(3)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    for parity in (0, 1, 0, 1):
        for bits in (2, 3):
            if bits & 1:
                case.write(GAIN, u(rng.randint(2000, 9000), 16))
            case.commit(bits)
            base, residual = small(1, 12)
            case.release(BASE, len(case.bases))
            case.release(RESIDUAL, len(case.residuals), parity)
            case.settle()
            case.read(STATUS)
            case.read(COMMIT)
            base, residual = small(1, 12)
            case.release(RESIDUAL, len(case.residuals))
            case.release(BASE, len(case.bases), parity)
            case.settle()
            case.read(STATUS)
        # frame start while the previous frame drains, commit already waiting
        small(1, 12)
        base, residual = small(1, 12)
        case.release(RESIDUAL, residual - 1)
        case.release(BASE, len(case.bases))
        case.commit(2)
        case.idle(30)
        case.release(RESIDUAL, len(case.residuals), parity)
        case.settle()
        case.read(STATUS)
        small(1, 12)
        case.release_frames(len(case.bases), len(case.residuals))
        case.settle()
        case.read(STATUS)

    # commit written while the first residual of the frame already waits
    small(1, 12)
    case.release(RESIDUAL, len(case.residuals))
    case.idle(20)
    case.write(GAIN, u(8000, 16))
    case.commit(3)
    case.release(BASE, len(case.bases))
    case.settle()
    case.read(STATUS)
    case.end()


def race():
    """Writes and reads swept across the sample of a commit."""
    case = Case("race", 19)
    rng = case.rng
    case.write_config(mild_config(rng), full=True)
    case.write_curve(tone_curve(rng))
    case.commit(3)
    case.frame(1, 4, picture(rng, "random"), residual_codes(rng))
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    offsets = list(range(-7, 38, 3))
    for kind in (2, 0, 1):
        for offset in offsets:
            race_attempt(case, kind, offset)
        case.emit(OP_RACE_END, kind)
    case.settle()
    case.end()


def race_attempt(case, kind, offset):
    rng = case.rng
    earlier = rng.randint(2000, 4000)
    later = rng.randint(6000, 12000)
    case.write(GAIN, u(earlier, 16))
    case.commit(1)
    case.frame(1, 6, picture(rng, "random"), residual_codes(rng))
    base, residual = case.frame(1, 6, picture(rng, "random"), residual_codes(rng))
    case.release(RESIDUAL, residual - 1)
    case.release(BASE, len(case.bases))
    case.wait(BASE, base - 1)
    case.wait_outputs()
    case.write(GAIN, u(later, 16))
    case.commit(1)
    case.swap_open = False

    held = copy.deepcopy(case.regs)
    swap_index = len(case.expected) + 1
    case.emit(OP_RACE_SETUP, 0, len(case.residuals), base, 6)
    case.residual_limit = len(case.residuals)
    case.advance()
    swapped = case.expected[swap_index:]
    del case.expected[swap_index:]
    assert len(swapped) == 6
    held.commit = 0
    case_regs = case.regs
    case.regs = held
    case.expected.extend(swapped)
    no_swap_index = len(case.expected)
    for b, r in zip(range(base, base + 6), range(residual, residual + 6)):
        word = pixel(held.active_config(), held.active_curve(),
                     case.bases[b] & 0x3FFFFFFF, case.residuals[r] & 0x3FFFFFFF)
        case.expected.append((b, ((case.bases[b] >> 30) & 3) << 36 | word))
    assert [w for _, w in case.expected[no_swap_index:]] != [w for _, w in swapped]
    case.regs = case_regs
    case.regs.last_swap = None
    case.start_paired = case.start_waited = base
    case.emit(OP_RACE_GO, kind | (offset & 0xFFFF) << 8, 0, swap_index, no_swap_index)


def core_reset():
    case = Case("core_reset", 20)
    rng = case.rng
    case.emit(OP_FIGURES, 2)

    def small(lines=1, width=32, style="random"):
        return case.frame(lines, width, picture(rng, style), residual_codes(rng, "random"))

    # both banks written; curve select ends on bank 1
    case.write_config(mild_config(rng), full=True)
    curve_a = tone_curve(rng, 0.45)
    case.write_curve(curve_a)
    case.commit(3)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    curve_b = random_curve(rng)
    curve_b[0] = 0x0000F000
    case.write_curve(curve_b)
    case.commit(2)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.write_config(mild_config(rng, gain=9000))
    case.commit(3)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)

    # reset mid-frame after an odd and an even number of writes, last write a pending commit
    for parity in (1, 0):
        base, residual = small(6, 32)
        case.release_frames(len(case.bases), len(case.residuals))
        case.wait(OUTPUT, len(case.expected) - 150)
        case.write(GAIN, u(3333, 16))
        if (case.writes + 1) % 2 != parity:
            case.write(0x108, 98)
        case.commit(3)
        assert case.writes % 2 == parity
        case.wait(BASE, base + 70)
        junk_base = [case.add_base(pack(rng.randint(0, 1023), 7, 9)) for _ in range(3)]
        junk_residual = case.add_residual(pack(5, 6, 7) | TLAST)
        small(2, 32, "natural")
        case.core_reset(8, junk_base[0], junk_residual, phase=parity)
        case.release(BASE, len(case.bases))
        case.release(RESIDUAL, len(case.residuals))
        case.reset(CORE, 1, 0)
        case.write(0x204, 0x1111)
        case.read(COMMIT)
        case.read(STATUS)
        case.read(GAIN)
        case.read(0x108)
        case.read(0x204)
        case.settle()
        case.read(COMMIT)
        case.read(STATUS)

    # reset while a write or a read is in flight
    case.write_curve(tone_curve(rng))
    case.commit(2)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    accesses = [(CORE | delay << 4, 0x0F0F + delay, GAIN, 4 + delay) for delay in range(6)]
    accesses += [(CORE | 2 | delay << 4, 0, 0x000, 6) for delay in range(3)]
    accesses += [(CORE | 1 << 4, 3, COMMIT, 5)]
    accesses += [(CORE | delay << 4 | 3 << 8, 0x0A00 + delay, GAIN, 4) for delay in (1, 2, 4)]
    for flags, data, address, cycles in accesses:
        if not flags & 2:
            case.write(GAIN, u(1000 + cycles, 16))
        restore = ID_VALUE if flags & 2 else 0
        case.emit(OP_RESET_ACCESS, flags, data, address | cycles << 16, restore)
        case.regs.core_reset()
        case.aligner.reset()
        case.start_paired = case.start_waited = -1
        case.read(GAIN)
        case.read(COMMIT)
        case.read(STATUS)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()

    # every shadow register returns to zero
    case.sweep_writes(0x00C, (0x400 - 0x00C) // 4, odd=True)
    case.sweep_reads(0x000, 256)
    case.quiet_core_reset(1, 2)
    case.sweep_reads(0x000, 256)

    # shortest resets at both phases, with an access and a transfer right after each
    for phase in (0, 1, 1, 0):
        case.write(GAIN, u(4444, 16))
        small(1, 16)
        case.quiet_core_reset(phase, 2)
        case.release(BASE, len(case.bases))
        case.release(RESIDUAL, len(case.residuals))
        case.read(GAIN)
        case.settle()
        case.read(STATUS)
    case.write_config(mild_config(rng), full=True)
    case.commit(1)
    small(2, 32)
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.end()


def axil_reset():
    case = Case("axil_reset", 21)
    rng = case.rng

    def small(lines=1, width=32, style="random"):
        return case.frame(lines, width, picture(rng, style), residual_codes(rng, "random"))

    case.write_config(mild_config(rng), full=True)
    setup_curves(case, rng)
    small()
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()

    # resets mid-frame while the pixels keep flowing; a commit survives
    small(6, 32)
    case.release(RESIDUAL, len(case.residuals))
    case.write(GAIN, u(6000, 16))
    case.commit(1)
    case.release(BASE, len(case.bases))
    case.wait(OUTPUT, len(case.expected) - 150)
    case.reset(AXIL, 0, 1)
    case.idle(7)
    case.reset(AXIL, 1, 0)
    case.wait(OUTPUT, len(case.expected) - 60)
    case.write(GAIN, u(7000, 16))
    case.commit(1)
    case.reset(AXIL, 0, 0)
    case.idle(4)
    case.reset(AXIL, 1, 1)
    case.read(COMMIT)
    case.read(GAIN)
    small(2, 32)
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.read(COMMIT)

    # no access is created by a reset, after an odd and an even number of writes
    for parity in (1, 0):
        if case.writes % 2 == parity:
            case.write(0x104, 91)
        case.commit(3)
        assert case.writes % 2 == parity
        small(1, 24)
        case.release_frames(len(case.bases), len(case.residuals))
        case.settle()
        case.reset(AXIL, 0, parity)
        case.idle(6)
        case.reset(AXIL, 1, 0)
        case.read(COMMIT)
        case.read(STATUS)
        small(1, 24)
        case.release_frames(len(case.bases), len(case.residuals))
        case.settle()
        case.read(STATUS)
        if case.reads % 2 == parity:
            case.read(0x000)

    # resets while a write or a read is in flight, pixels flowing
    small(8, 32)
    case.release_frames(len(case.bases), len(case.residuals))
    for delay in range(6):
        old = case.regs.shadow[GAIN]
        case.emit(OP_RESET_ACCESS, AXIL | delay << 4, 0x2000 + delay, GAIN | (3 + delay) << 16, old)
        case.write(GAIN, old ^ 0x40)
        case.read(GAIN)
    for delay in (1, 3):
        old = case.regs.shadow[GAIN]
        case.emit(OP_RESET_ACCESS, AXIL | delay << 4 | 3 << 8, 0x3000 + delay, GAIN | 4 << 16, old)
        case.write(GAIN, old ^ 0x80)
    for delay in (0, 2, 4):
        case.emit(OP_RESET_ACCESS, AXIL | 2 | delay << 4, 0, 0x000 | 4 << 16, ID_VALUE)
    case.read(0x000)
    case.settle()
    case.write_config(mild_config(rng))
    case.commit(1)
    small(2, 32)
    case.release_frames(len(case.bases), len(case.residuals))
    case.settle()
    case.read(STATUS)
    case.end()


# Delays of the core reset, in clk cycles after the curve write is first
# presented, at which the write is answered with SLVERR. The RTL carries it
# out at 3 and 4 but not at 2, and the bench requires one carried out.
CURVE_RESET_DELAYS = [2, 3, 4]


def identity_luma(image):
    """Luma Y16 = 64 * y with no residual, so that y >> 2 is the curve entry."""
    for p in range(PIECES):
        set_luma(image, p, [0, 16384, 0])
    image[0x010] = 8
    set_dq(image, 0, 512, 0, 0, 0, 0)


def entry_picture(rng, entry):
    """Every eighth pixel reads the given curve entry, the others any entry."""
    def sample(line, x):
        y = 4 * entry if x % 8 == 0 else 4 * rng.randrange(256)
        return [y + rng.randint(0, 3), rng.randint(0, 1023), rng.randint(0, 1023)]
    return sample


def curve_reset():
    case = Case("curve_reset", 22, 400000)
    rng = case.rng
    case.emit(OP_FIGURES, 2)
    image = mild_config(rng)
    identity_luma(image)

    def run_frame(width=64, entry=None):
        entry = rng.randrange(256) if entry is None else entry
        case.frame(1, width, entry_picture(rng, entry), residual_codes(rng, "random"))
        case.release_frames(len(case.bases), len(case.residuals))
        case.settle()

    def flip():
        case.commit(2)
        run_frame(4)

    # a write of 0 to COMMIT with nothing pending leaves LAST_SWAP alone
    case.write_config(image, full=True)
    case.write_curve(tone_curve(rng))
    case.commit(3)
    run_frame()
    case.read(STATUS)
    case.commit(0)
    case.read(STATUS)
    case.read(COMMIT)
    case.commit(1)
    case.commit(0)
    case.read(STATUS)
    case.commit(0)
    case.read(STATUS)
    case.write_curve(tone_curve(rng))

    def refuse(select):
        assert case.regs.select == select and not case.regs.commit
        entry = rng.randrange(256)
        old = case.regs.curve[1 - select][entry]
        assert old is not None
        new = old ^ 0x8000
        assert case.refused_curve_write(entry, new, delay) == 1 - select
        case.read(STATUS)
        case.write_config(image)
        return entry, [new, old]

    for delay in CURVE_RESET_DELAYS:
        # bank 1 active: the refused write may reach bank 0, which the reset
        # makes active; the rule rewrites bank 1 and commits it
        entry, words = refuse(1)
        case.write_curve(tone_curve(rng))
        case.commit(3)
        run_frame(entry=entry)
        case.commit(2)
        case.either_frame(1, 64, entry_picture(rng, entry), 0, entry, words)
        flip()
        case.write_curve(tone_curve(rng))

        # bank 1 active: a curve commit alone returns to bank 1, whole
        entry, words = refuse(1)
        case.commit(3)
        run_frame(entry=entry)
        case.commit(2)
        case.either_frame(1, 64, entry_picture(rng, entry), 0, entry, words)
        flip()
        case.write_curve(tone_curve(rng))

        # bank 0 active: the refused write may reach bank 1 and the rule
        # overwrites it
        flip()
        entry, words = refuse(0)
        case.write_curve(tone_curve(rng))
        case.commit(3)
        run_frame(entry=entry)

        # bank 0 active: it stays whole, and bank 1 holds either word
        flip()
        entry, words = refuse(0)
        case.commit(1)
        run_frame(entry=entry)
        case.commit(2)
        case.either_frame(1, 64, entry_picture(rng, entry), 1, entry, words)
        case.write_curve(tone_curve(rng))
        flip()
        case.write_curve(tone_curve(rng))
        flip()

    case.emit(OP_EITHER_END, 1)
    case.read(STATUS)
    case.end()


SCENARIOS = [workload, backtoback, stalls, skew, mismatch, passthrough, arith, commit, race,
             core_reset, axil_reset, curve_reset]


def main(names):
    os.makedirs(CASES, exist_ok=True)
    known = {scenario.__name__: scenario for scenario in SCENARIOS}
    for name in names or known:
        known[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
