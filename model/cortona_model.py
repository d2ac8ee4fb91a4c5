# ============================================================================
# cortona_model.py -- bit-exact model of the Cortona-HDRC engine
# ============================================================================

PIECES = 2
ID_VALUE = 0x48445243

OKAY = 0
SLVERR = 2

STATUS_PENDING = 1 << 0
STATUS_SWAP_HOLD = 1 << 1
STATUS_LAST_SWAP = 1 << 2
STATUS_CURVE_BANK = 1 << 3
STATUS_MISMATCH = 1 << 8

COMMIT_COEF = 1
COMMIT_CURVE = 2


# ----------------------------------------------------------------------------
# Fixed-point primitives
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def satu16(value):
    return max(0, min(65535, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def out12(value):
    return min(4095, rnd(value, 4))


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

def piece(sample, pivots):
    return sum(1 for pivot in pivots if pivot <= sample)


def luma_terms(y, coef):
    c0, c1, c2 = coef
    return [sat(c0 * 1024, 25),
            sat(c1 * y, 25),
            sat(rnd(c2 * y * y, 10), 25)]


def luma_reshape(y, coef, pivots, shift):
    terms = luma_terms(y, coef[piece(y, pivots)])
    return satu16(rnd(sum(terms), shift))


def chroma_terms(y, cb, cr, coef):
    c0, c1, c2, c3, c4, c5, c6, c7 = coef
    return [sat(c0 * 1024, 25),
            sat(c1 * y, 25),
            sat(c2 * cb, 25),
            sat(c3 * cr, 25),
            sat(rnd(c4 * y * cb, 10), 25),
            sat(rnd(c5 * y * cr, 10), 25),
            sat(rnd(c6 * cb * cr, 10), 25),
            sat(rnd(c7 * y * cb * cr, 20), 25)]


def chroma_reshape(y, cb, cr, own, coef, pivots, shift):
    terms = chroma_terms(y, cb, cr, coef[piece(own, pivots)])
    return satu16(rnd(sum(terms), shift))


def dequantize(code, offset, threshold, slope, shift, clip):
    difference = code - offset
    if difference > threshold:
        zoned = difference - threshold
    elif difference < -threshold:
        zoned = difference + threshold
    else:
        zoned = 0
    value = sat(rnd(slope * zoned, shift), 17)
    return min(max(value, -clip), clip)


def compose(reshaped, residual):
    return satu16(reshaped + residual)


def tone_luma(y16, curve):
    word = curve[y16 >> 8]
    level = word & 0xFFFF
    slope = signed(word >> 16, 16)
    step = rnd(slope * (y16 & 0xFF), 8)
    assert -32768 <= step <= 32767
    return satu16(level + step)


def tone_chroma(c16, gain):
    scaled = sat(rnd(gain * (c16 - 32768), 12), 17)
    return satu16(32768 + scaled)


# ----------------------------------------------------------------------------
# Coefficient set
# ----------------------------------------------------------------------------

class Config:
    """Signed coefficient values decoded from a register image."""

    def __init__(self, image):
        def field(address, bits, is_signed=False):
            value = image[address] & ((1 << bits) - 1)
            return signed(value, bits) if is_signed else value

        self.gain = field(0x00C, 16, True)
        self.luma_shift = field(0x010, 4)
        self.cb_shift = field(0x014, 4)
        self.cr_shift = field(0x018, 4)
        self.luma_pivot = [field(0x020 + 4 * i, 10) for i in range(PIECES - 1)]
        self.cb_pivot = [field(0x040 + 4 * i, 10) for i in range(PIECES - 1)]
        self.cr_pivot = [field(0x060 + 4 * i, 10) for i in range(PIECES - 1)]
        self.dq = []
        for channel in range(3):
            base = 0x080 + 32 * channel
            self.dq.append(dict(offset=field(base, 10),
                                threshold=field(base + 4, 10),
                                slope=field(base + 8, 16, True),
                                clip=field(base + 12, 16),
                                shift=field(base + 16, 4)))
        self.luma_coef = [[field(0x100 + 16 * p + 4 * k, 16, True) for k in range(3)]
                          for p in range(PIECES)]
        self.cb_coef = [[field(0x200 + 32 * p + 4 * k, 16, True) for k in range(8)]
                        for p in range(PIECES)]
        self.cr_coef = [[field(0x300 + 32 * p + 4 * k, 16, True) for k in range(8)]
                        for p in range(PIECES)]


def split3(word, bits):
    mask = (1 << bits) - 1
    return word & mask, (word >> bits) & mask, (word >> 2 * bits) & mask


def composed(config, base, residual):
    """Composed 16-bit samples (Y16, Cb16, Cr16) of one pair."""
    y, cb, cr = split3(base, 10)
    luma = luma_reshape(y, config.luma_coef, config.luma_pivot, config.luma_shift)
    blue = chroma_reshape(y, cb, cr, cb, config.cb_coef, config.cb_pivot, config.cb_shift)
    red = chroma_reshape(y, cb, cr, cr, config.cr_coef, config.cr_pivot, config.cr_shift)
    codes = split3(residual, 10)
    errors = [dequantize(code, **config.dq[c]) for c, code in enumerate(codes)]
    return (compose(luma, errors[0]), compose(blue, errors[1]), compose(red, errors[2]))


def pixel(config, curve, base, residual):
    """36-bit output word {Cr, Cb, Y} of one base pixel and its residual."""
    luma, blue, red = composed(config, base, residual)
    y12 = out12(tone_luma(luma, curve))
    cb12 = out12(tone_chroma(blue, config.gain))
    cr12 = out12(tone_chroma(red, config.gain))
    return (cr12 << 24) | (cb12 << 12) | y12


# ----------------------------------------------------------------------------
# Register file and bank swap
# ----------------------------------------------------------------------------

def shadow_fields():
    """Address and width of every shadow register."""
    fields = {0x00C: 16, 0x010: 4, 0x014: 4, 0x018: 4}
    for i in range(PIECES - 1):
        fields[0x020 + 4 * i] = 10
        fields[0x040 + 4 * i] = 10
        fields[0x060 + 4 * i] = 10
    for channel in range(3):
        base = 0x080 + 32 * channel
        fields.update({base: 10, base + 4: 10, base + 8: 16, base + 12: 16, base + 16: 4})
    for p in range(PIECES):
        for k in range(3):
            fields[0x100 + 16 * p + 4 * k] = 16
        for k in range(8):
            fields[0x200 + 32 * p + 4 * k] = 16
            fields[0x300 + 32 * p + 4 * k] = 16
    return fields


SHADOW = shadow_fields()
CURVE_BASE = 0x800
CURVE_END = CURVE_BASE + 4 * 256


class RegisterFile:
    """Register-level behaviour of the AXI4-Lite map and the bank swap.

    LAST_SWAP is None where a case leaves it open (a COMMIT write that races
    the sample), and a curve entry is None while its value is unknown."""

    def __init__(self):
        self.curve = [[None] * 256, [None] * 256]
        self.core_reset()

    def core_reset(self):
        self.shadow = {address: 0 for address in SHADOW}
        self.active = dict(self.shadow)
        self.select = 0
        self.commit = 0
        self.sampled = False
        self.last_swap = 0
        self.mismatch = 0

    def status(self):
        value = self.mismatch << 8 | self.select << 3
        value |= (1 if self.last_swap else 0) << 2
        value |= (1 if self.sampled else 0) << 1
        value |= 1 if (self.commit and not self.sampled) else 0
        return value

    def status_mask(self):
        return 0x10F & ~(STATUS_LAST_SWAP if self.last_swap is None else 0)

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if strobe != 0xF:
            return SLVERR
        if address == 0x004:
            if data & STATUS_MISMATCH:
                self.mismatch = 0
            return OKAY
        if address == 0x008:
            if self.sampled:
                return SLVERR
            bits = data & 3
            if bits:
                self.commit = bits
            elif self.commit:
                self.commit = 0
                self.last_swap = 0
            return OKAY
        if address in SHADOW:
            if self.commit:
                return SLVERR
            self.shadow[address] = data & ((1 << SHADOW[address]) - 1)
            return OKAY
        if CURVE_BASE <= address < CURVE_END:
            if self.commit:
                return SLVERR
            self.curve[1 - self.select][(address - CURVE_BASE) >> 2] = data & 0xFFFFFFFF
            return OKAY
        return SLVERR

    def core_reset_in_curve_write(self, address):
        """Core reset that refuses a curve write in flight.

        The write may already have reached the bank that was idle, so that
        entry becomes unknown. Returns the bank, or None when the write was
        refused for a pending commit and cannot have been carried out."""
        bank = None
        if not self.commit:
            bank = 1 - self.select
            self.curve[bank][(address & 0x3FC) >> 2] = None
        self.core_reset()
        return bank

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, OKAY
        if address == 0x004:
            return self.status(), OKAY
        if address == 0x008:
            return self.commit, OKAY
        if address in SHADOW:
            return self.shadow[address], OKAY
        return 0, SLVERR

    def sample(self):
        """Frame start with COMMIT nonzero: freeze the commit."""
        if self.commit and not self.sampled:
            self.sampled = True
            return True
        return False

    def swap(self):
        if self.commit & COMMIT_COEF:
            self.active = dict(self.shadow)
        if self.commit & COMMIT_CURVE:
            self.select ^= 1
        self.commit = 0
        self.sampled = False
        self.last_swap = 1

    def active_config(self):
        return Config(self.active)

    def active_curve(self):
        curve = self.curve[self.select]
        if any(word is None for word in curve):
            raise ValueError("active curve bank holds unknown entries")
        return list(curve)


# ----------------------------------------------------------------------------
# Marker check and resynchronization
# ----------------------------------------------------------------------------

TUSER = 1 << 31
TLAST = 1 << 30


class Aligner:
    """Pairs base pixels with residuals; words carry tuser in bit 31 and
    tlast in bit 30 above the 30-bit tdata."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.base_resync = True
        self.residual_resync = True

    def step(self, base, residual):
        """Consumes what it can of the two heads.

        Returns (take_base, take_residual, pair, mismatch): which heads
        leave, whether they form a pair, and whether a mismatch was found."""
        if self.base_resync and base is not None and not base & TUSER:
            return True, False, False, False
        if self.residual_resync and residual is not None and not residual & TUSER:
            return False, True, False, False
        if base is None or residual is None:
            if base is not None and base & TUSER:
                self.base_resync = False
            if residual is not None and residual & TUSER:
                self.residual_resync = False
            return False, False, False, False
        self.base_resync = False
        self.residual_resync = False
        base_user = bool(base & TUSER)
        residual_user = bool(residual & TUSER)
        if base_user == residual_user and bool(base & TLAST) == bool(residual & TLAST):
            return True, True, True, False
        if base_user and not residual_user:
            self.residual_resync = True
            return False, True, False, True
        if residual_user and not base_user:
            self.base_resync = True
            return True, False, False, True
        self.base_resync = True
        self.residual_resync = True
        return True, True, False, True


def align(bases, residuals):
    """Stream-level pairing: list of (base index, residual index) and the
    number of mismatches found."""
    aligner = Aligner()
    pairs = []
    mismatches = 0
    b = r = 0
    while True:
        base = bases[b] if b < len(bases) else None
        residual = residuals[r] if r < len(residuals) else None
        take_base, take_residual, paired, mismatch = aligner.step(base, residual)
        if not (take_base or take_residual):
            return pairs, mismatches
        if paired:
            pairs.append((b, r))
        mismatches += mismatch
        b += take_base
        r += take_residual
