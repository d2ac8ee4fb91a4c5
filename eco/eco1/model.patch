diff -ruN a/model/cortona_model.py b/model/cortona_model.py
--- a/model/cortona_model.py
+++ b/model/cortona_model.py
@@ -17,6 +17,11 @@
 COMMIT_COEF = 1
 COMMIT_CURVE = 2
 
+OUTPUT_RANGE = 0x01C
+NARROW_LOW = 256
+NARROW_LUMA_HIGH = 3760
+NARROW_CHROMA_HIGH = 3840
+
 
 # ----------------------------------------------------------------------------
 # Fixed-point primitives
@@ -49,6 +54,10 @@
     return min(4095, rnd(value, 4))
 
 
+def narrow12(value, high):
+    return max(NARROW_LOW, min(high, value))
+
+
 # ----------------------------------------------------------------------------
 # Datapath
 # ----------------------------------------------------------------------------
@@ -121,7 +130,7 @@
 # ----------------------------------------------------------------------------
 
 class Config:
-    """Signed coefficient values decoded from a register image."""
+    """Signed coefficient values and the output range decoded from a register image."""
 
     def __init__(self, image):
         def field(address, bits, is_signed=False):
@@ -129,6 +138,7 @@
             return signed(value, bits) if is_signed else value
 
         self.gain = field(0x00C, 16, True)
+        self.narrow = field(OUTPUT_RANGE, 1)
         self.luma_shift = field(0x010, 4)
         self.cb_shift = field(0x014, 4)
         self.cr_shift = field(0x018, 4)
@@ -173,6 +183,10 @@
     y12 = out12(tone_luma(luma, curve))
     cb12 = out12(tone_chroma(blue, config.gain))
     cr12 = out12(tone_chroma(red, config.gain))
+    if config.narrow:
+        y12 = narrow12(y12, NARROW_LUMA_HIGH)
+        cb12 = narrow12(cb12, NARROW_CHROMA_HIGH)
+        cr12 = narrow12(cr12, NARROW_CHROMA_HIGH)
     return (cr12 << 24) | (cb12 << 12) | y12
 
 
@@ -182,7 +196,7 @@
 
 def shadow_fields():
     """Address and width of every shadow register."""
-    fields = {0x00C: 16, 0x010: 4, 0x014: 4, 0x018: 4}
+    fields = {0x00C: 16, 0x010: 4, 0x014: 4, 0x018: 4, OUTPUT_RANGE: 1}
     for i in range(PIECES - 1):
         fields[0x020 + 4 * i] = 10
         fields[0x040 + 4 * i] = 10
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,7 +10,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from cortona_model import (PIECES, ID_VALUE, OKAY, SLVERR, SHADOW, CURVE_BASE, TUSER,  # noqa: E402
-                           TLAST, STATUS_MISMATCH, RegisterFile, Aligner, pixel)
+                           TLAST, STATUS_MISMATCH, OUTPUT_RANGE, Config, RegisterFile, Aligner,
+                           pixel)
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 
@@ -45,6 +46,7 @@
 OP_RATE = 0x17
 OP_EITHER = 0x18
 OP_EITHER_END = 0x19
+OP_LEAD = 0x1A
 OP_HEADER = 0xA5
 MAGIC = 0x434F5254
 
@@ -77,6 +79,7 @@
         self.aligner = Aligner()
         self.base_pos = self.residual_pos = 0
         self.base_limit = self.residual_limit = 0
+        self.residual_lead = 0
         self.swap_open = False
         self.start_paired = -1
         self.start_waited = -1
@@ -113,8 +116,10 @@
     def advance(self):
         while True:
             base = self.bases[self.base_pos] if self.base_pos < self.base_limit else None
-            residual = (self.residuals[self.residual_pos]
-                        if self.residual_pos < self.residual_limit else None)
+            offered = self.residual_pos < self.residual_limit
+            if self.residual_lead:
+                offered = offered and self.residual_pos < self.base_pos + self.residual_lead
+            residual = self.residuals[self.residual_pos] if offered else None
             if residual is not None and residual & TUSER and self.regs.commit:
                 self.regs.sample()
                 self.regs.swap()
@@ -148,6 +153,13 @@
             self.release(RESIDUAL, residual_limit)
         self.release(BASE, base_limit)
 
+    def lead(self, count):
+        """Keeps the residual source at most count elements ahead of the base
+        layer, or lets it run free with 0."""
+        self.emit(OP_LEAD, 0, count)
+        self.residual_lead = count
+        self.advance()
+
     def wait(self, which, count):
         self.emit(OP_WAIT, which, count)
 
@@ -365,7 +377,8 @@
 
 
 def empty_image():
-    return {address: 0 for address in SHADOW}
+    # coefficient registers only, so that a full image leaves the output range alone
+    return {address: 0 for address in SHADOW if address != OUTPUT_RANGE}
 
 
 def set_luma(image, p, coef):
@@ -710,7 +723,7 @@
     case.read(STATUS)
     case.write(STATUS, STATUS_MISMATCH)
     case.read(STATUS)
-    # base discards start once the residual stream has found its tuser
+    # base discards run free of the residual stream
     case.release_frames(next_base, next_residual + 1)
     case.wait(BASE, next_base)
     case.wait(RESIDUAL, next_residual + 1)
@@ -776,6 +789,55 @@
     case.end()
 
 
+def lead_resync(name, seed, lead, frames, flipped, clear_at):
+    """A tlast mismatch in the first of two frames, with the residual source
+    at most lead elements ahead of the base layer. The base stream has to
+    discard on its own, since the residual with tuser comes only once enough
+    base pixels have been taken. MISMATCH is cleared in the middle of the
+    discards and must stay clear."""
+    case = Case(name, seed, 10000)
+    rng = case.rng
+    case.emit(OP_FIGURES, 2)
+    case.write_config(mild_config(rng))
+    case.write_curve(tone_curve(rng))
+    case.commit(3)
+    case.lead(lead)
+    starts = [case.frame(lines, width, picture(rng, "random"), residual_codes(rng, "random"))
+              for width, lines in frames]
+    case.residuals[starts[0][1] + flipped] ^= TLAST
+
+    # pairs up to the flipped residual, then base discards alone
+    case.release(RESIDUAL, len(case.residuals))
+    case.release(BASE, clear_at)
+    assert len(case.expected) == flipped and case.regs.mismatch
+    case.wait(BASE, clear_at)
+    case.idle(8)
+    case.read(STATUS)
+    case.write(STATUS, STATUS_MISMATCH)
+    case.read(STATUS)
+
+    # both streams drained, the second frame whole
+    case.release(BASE, len(case.bases))
+    case.wait(BASE, len(case.bases))
+    case.wait(RESIDUAL, len(case.residuals))
+    case.settle()
+    assert [index for index, _ in case.expected] == (list(range(flipped))
+                                                      + list(range(starts[1][0], len(case.bases))))
+    case.emit(OP_COUNT, BASE, len(case.bases))
+    case.emit(OP_COUNT, RESIDUAL, len(case.residuals))
+    case.emit(OP_COUNT, OUTPUT, len(case.expected))
+    case.read(STATUS)
+    case.end()
+
+
+def resync_lockstep():
+    lead_resync("resync_lockstep", 24, 1, [(6, 3), (6, 3)], 2, 10)
+
+
+def resync_lead():
+    lead_resync("resync_lead", 25, 512, [(100, 12), (20, 2)], 150, 400)
+
+
 def passthrough():
     case = Case("passthrough", 16)
     case.emit(OP_PASS, 0, 1500)
@@ -1302,8 +1364,272 @@
     case.end()
 
 
+# ----------------------------------------------------------------------------
+# Output range
+# ----------------------------------------------------------------------------
+
+# 12-bit codes at and beside the narrow-range bounds of every channel
+RANGE_CODES = [0, 1, 255, 256, 257, 3759, 3760, 3761, 3839, 3840, 3841, 4094, 4095]
+PARTIAL_STROBES = (0x0, 0x1, 0x7, 0xE, 0x8)
+
+
+def linear_config():
+    """Each 16-bit sample before the output format is 64 * sample + residual - 512."""
+    image = empty_image()
+    image[GAIN] = 4096
+    image[0x010] = image[0x014] = image[0x018] = 8
+    for channel in range(3):
+        set_pivots(image, channel, [1023] * (PIECES - 1))
+        set_dq(image, channel, 512, 0, 1, 65535, 0)
+    for p in range(PIECES):
+        set_luma(image, p, [0, 16384, 0])
+        set_chroma(image, 1, p, [0, 0, 16384, 0, 0, 0, 0, 0])
+        set_chroma(image, 2, p, [0, 0, 0, 16384, 0, 0, 0, 0])
+    return image
+
+
+def linear_curve():
+    return [256 << 16 | 256 * a for a in range(256)]
+
+
+def code_pair(rng, code):
+    """Sample and residual code of one channel whose full-range output is code."""
+    low = -512 if code == 0 else 16 * code - 8
+    high = 65983 if code == 4095 else 16 * code + 7
+    value = rng.randint(low, high)
+    sample = max(0, min(1023, value // 64))
+    return sample, value - 64 * sample + 512
+
+
+# Pixels outside the narrow range on every channel, each side on each channel
+RANGE_EDGES = [(4095, 4095, 0), (0, 0, 4095), (4095, 0, 4095), (0, 4095, 0)]
+
+
+def range_codes(rng, count, turn):
+    """Output codes (Y, Cb, Cr) of one frame. Every channel takes each code of
+    RANGE_CODES in random order, and the first three and last five pixels lie
+    outside the narrow range on every channel; turn selects which edge pixel
+    comes last."""
+    first = [(4095, 0, 4095), (0, 4095, 0), (4095, 4095, 4095)]
+    last = [RANGE_EDGES[(turn + k + 1) % 4] for k in range(5)]
+    middle = count - len(first) - len(last)
+    assert middle >= 0
+    channels = []
+    for _ in range(3):
+        column = RANGE_CODES * (middle // len(RANGE_CODES))
+        column += [rng.randint(0, 4095) for _ in range(middle - len(column))]
+        rng.shuffle(column)
+        channels.append(column)
+    return first + list(zip(*channels)) + last
+
+
+def code_frame(case, codes, width):
+    """Appends one frame that leaves with the given codes under the linear
+    configuration at full range; returns the first base index after it."""
+    rng = case.rng
+    pairs = [[code_pair(rng, code) for code in triple] for triple in codes]
+    base, residual = case.frame(len(codes) // width, width,
+                                lambda line, x: [pair[0] for pair in pairs[line * width + x]],
+                                lambda line, x: [pair[1] for pair in pairs[line * width + x]])
+    image = linear_config()
+    image[OUTPUT_RANGE] = 0
+    config = Config(image)
+    curve = linear_curve()
+    for offset, (y12, cb12, cr12) in enumerate(codes):
+        word = pixel(config, curve, case.bases[base + offset] & 0x3FFFFFFF,
+                     case.residuals[residual + offset] & 0x3FFFFFFF)
+        assert word == cr12 << 24 | cb12 << 12 | y12
+    return base + len(codes)
+
+
+def narrow():
+    case = Case("narrow", 23)
+    rng = case.rng
+
+    def run_frame(narrowed, width=32):
+        code_frame(case, range_codes(rng, width, rng.randrange(4)), width)
+        case.release_frames(len(case.bases), len(case.residuals))
+        assert case.regs.active_config().narrow == narrowed
+        case.settle()
+
+    # reset value, bits above bit 0 and partial strobes
+    case.read(OUTPUT_RANGE)
+    case.write(OUTPUT_RANGE, 0xFFFFFFFF)
+    case.read(OUTPUT_RANGE)
+    for strobe in PARTIAL_STROBES:
+        case.write(OUTPUT_RANGE, 0xFFFFFFFE, strobe)
+    case.read(OUTPUT_RANGE)
+    case.write(OUTPUT_RANGE, 0xFFFFFFFE)
+    case.read(OUTPUT_RANGE)
+    for strobe in PARTIAL_STROBES:
+        case.write(OUTPUT_RANGE, 0xFFFFFFFF, strobe)
+    case.read(OUTPUT_RANGE)
+    case.write(OUTPUT_RANGE + 3, 0x80000001)
+    case.read(OUTPUT_RANGE + 2)
+    case.write(OUTPUT_RANGE, 0)
+
+    # both curve banks linear
+    image = linear_config()
+    case.write_config(image, full=True)
+    case.write_curve(linear_curve())
+    case.commit(3)
+    run_frame(0)
+    case.write_curve(linear_curve())
+    case.commit(2)
+    run_frame(0)
+
+    # only a commit with COEF loads the active copy
+    case.write(OUTPUT_RANGE, 1)
+    case.read(OUTPUT_RANGE)
+    run_frame(0)
+    case.commit(1)
+    case.commit(0)
+    run_frame(0)
+    case.commit(2)
+    run_frame(0)
+    case.commit(1)
+    run_frame(1)
+    case.write(OUTPUT_RANGE, 0)
+    case.read(OUTPUT_RANGE)
+    case.commit(2)
+    run_frame(1)
+    case.commit(3)
+    run_frame(0)
+
+    # chroma gains of two and minus two saturate samples both ways before the clip
+    case.write(OUTPUT_RANGE, 1)
+    for gain in (8192, -8192, 4096):
+        image[GAIN] = u(gain, 16)
+        case.write_config(image)
+        case.commit(1)
+        run_frame(1)
+
+    # frames alternating by commits mid-stream; at every second frame end the
+    # base layer waits five pixels early for the commit, so that the swap
+    # follows the frame's last pixel by the drain alone
+    settings = [1, 0, 1, 1, 0, 0, 1, 0, 1, 0]
+    ends = [code_frame(case, range_codes(rng, 64, number), 32) for number in range(len(settings))]
+    case.release(RESIDUAL, len(case.residuals))
+    case.write(OUTPUT_RANGE, settings[0])
+    case.commit(1)
+    for number, end in enumerate(ends):
+        following = settings[number + 1] if number + 1 < len(settings) else None
+        paused = following is not None and number % 2 == 1
+        case.release(BASE, end - 5 if paused else end)
+        if paused:
+            case.wait(BASE, end - 5)
+        assert case.regs.active_config().narrow == settings[number]
+        if following is not None:
+            case.write(OUTPUT_RANGE, following)
+            case.read(OUTPUT_RANGE)
+            case.commit(1)
+        if paused:
+            case.release(BASE, end)
+    case.settle()
+
+    # refused while a commit is pending, with no frame start at the head
+    setting = 1 - case.regs.active_config().narrow
+    case.write(OUTPUT_RANGE, setting)
+    case.commit(1)
+    case.read(STATUS)
+    case.write(OUTPUT_RANGE, 1 - setting)
+    for strobe in PARTIAL_STROBES:
+        case.write(OUTPUT_RANGE, 1 - setting, strobe)
+    case.read(OUTPUT_RANGE)
+    case.read(STATUS)
+    run_frame(setting)
+
+    # refused while the swap waits for the drain. Each write follows the
+    # release of the last one to four pixels of a frame, and is carried out on
+    # either side of the sample of the commit, in most attempts after it.
+    for parity in (0, 1):
+        for remaining in (1, 2, 3, 4):
+            setting = 1 - case.regs.active_config().narrow
+            end = code_frame(case, range_codes(rng, 16, remaining), 16)
+            code_frame(case, range_codes(rng, 16, remaining), 16)
+            case.release(RESIDUAL, len(case.residuals))
+            case.release(BASE, end - remaining)
+            case.wait(BASE, end - remaining)
+            case.write(OUTPUT_RANGE, setting)
+            case.commit(1)
+            assert case.regs.write(OUTPUT_RANGE, 1 - setting) == SLVERR
+            case.release(BASE, len(case.bases), parity)
+            case.emit(OP_WRITE, OUTPUT_RANGE | 0xF << 12 | SLVERR << 16, 1 - setting)
+            case.writes += 1
+            assert case.regs.active_config().narrow == setting
+            case.read(OUTPUT_RANGE)
+            case.settle()
+
+    # a core reset clears both copies: the next frame is at full range with
+    # the cleared coefficients, so every luma sample is 0
+    case.write(OUTPUT_RANGE, 1)
+    case.commit(1)
+    run_frame(1)
+    case.read(OUTPUT_RANGE)
+    case.quiet_core_reset(0, 2)
+    case.read(OUTPUT_RANGE)
+    case.read(STATUS)
+    run_frame(0)
+    case.write_config(image)
+    case.write(OUTPUT_RANGE, 1)
+    case.quiet_core_reset(1, 2)
+    case.read(OUTPUT_RANGE)
+    case.write_config(image)
+    case.commit(1)
+    run_frame(0)
+
+    # core reset while a write or a read of OUTPUT_RANGE is in flight. A read
+    # first presented at the edge that samples the reset is taken after the
+    # reset, and reads the cleared value.
+    accesses = [(CORE | delay << 4, 1, 4 + delay, 0) for delay in range(6)]
+    accesses += [(CORE | delay << 4 | 3 << 8, 1, 4, 0) for delay in (1, 2, 4)]
+    accesses += [(CORE | 2 | delay << 4, 0, 6, min(delay, 1)) for delay in range(3)]
+    for flags, data, cycles, restore in accesses:
+        case.write(OUTPUT_RANGE, 1)
+        case.emit(OP_RESET_ACCESS, flags, data, OUTPUT_RANGE | cycles << 16, restore)
+        case.regs.core_reset()
+        case.aligner.reset()
+        case.swap_open = False
+        case.start_paired = case.start_waited = -1
+        case.read(OUTPUT_RANGE)
+        case.read(STATUS)
+    case.write_config(image)
+    case.write(OUTPUT_RANGE, 1)
+    case.commit(1)
+    run_frame(1)
+
+    # an AXI4-Lite reset alone keeps both copies and a pending commit
+    code_frame(case, range_codes(rng, 192, 0), 32)
+    case.release_frames(len(case.bases), len(case.residuals))
+    case.wait(OUTPUT, len(case.expected) - 150)
+    case.reset(AXIL, 0, 1)
+    case.idle(7)
+    case.reset(AXIL, 1, 0)
+    case.read(OUTPUT_RANGE)
+    case.settle()
+    run_frame(1)
+    case.write(OUTPUT_RANGE, 0)
+    case.commit(1)
+    case.reset(AXIL, 0, 0)
+    case.idle(4)
+    case.reset(AXIL, 1, 1)
+    case.read(COMMIT)
+    case.read(OUTPUT_RANGE)
+    run_frame(0)
+    for delay in range(5):
+        old = case.regs.shadow[OUTPUT_RANGE]
+        where = OUTPUT_RANGE | (3 + delay) << 16
+        case.emit(OP_RESET_ACCESS, AXIL | delay << 4, 1 - old, where, old)
+        case.read(OUTPUT_RANGE)
+        case.write(OUTPUT_RANGE, 1 - old)
+    case.commit(1)
+    run_frame(1)
+    case.read(STATUS)
+    case.end()
+
+
 SCENARIOS = [workload, backtoback, stalls, skew, mismatch, passthrough, arith, commit, race,
-             core_reset, axil_reset, curve_reset]
+             core_reset, axil_reset, curve_reset, narrow, resync_lockstep, resync_lead]
 
 
 def main(names):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,9 +11,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from cortona_model import (  # noqa: E402
-    PIECES, OKAY, SLVERR, ID_VALUE, TUSER, TLAST, Aligner, Config, RegisterFile, align, chroma_reshape,
-    chroma_terms, compose, dequantize, luma_reshape, luma_terms, out12, piece, pixel, rnd, sat,
-    satu16, tone_chroma, tone_luma)
+    PIECES, OKAY, SLVERR, ID_VALUE, TUSER, TLAST, NARROW_LUMA_HIGH, NARROW_CHROMA_HIGH, Aligner,
+    Config, RegisterFile, align, chroma_reshape, chroma_terms, compose, dequantize, luma_reshape,
+    luma_terms, narrow12, out12, piece, pixel, rnd, sat, satu16, tone_chroma, tone_luma)
 
 
 # ----------------------------------------------------------------------------
@@ -168,6 +168,16 @@
     assert out12(value) == result
 
 
+@pytest.mark.parametrize("code, luma, chroma", [
+    (0, 256, 256), (1, 256, 256), (255, 256, 256), (256, 256, 256), (257, 257, 257),
+    (2048, 2048, 2048), (3759, 3759, 3759), (3760, 3760, 3760), (3761, 3760, 3761),
+    (3839, 3760, 3839), (3840, 3760, 3840), (3841, 3760, 3840), (4095, 3760, 3840),
+])
+def test_narrow_range_bounds(code, luma, chroma):
+    assert narrow12(code, NARROW_LUMA_HIGH) == luma
+    assert narrow12(code, NARROW_CHROMA_HIGH) == chroma
+
+
 # ----------------------------------------------------------------------------
 # Worked example and the cross-term scale
 # ----------------------------------------------------------------------------
@@ -196,6 +206,25 @@
     assert chroma_reshape(300, 512, 7, 512, config.cb_coef, config.cb_pivot, 8) == 32768
 
 
+def test_narrow_range_clips_after_the_format():
+    identity = [curve_word(256 * a, 256) for a in range(256)]
+    image = worked_image()
+    full = Config(image)
+    image[0x01C] = 0xFFFFFFFF
+    narrow = Config(image)
+    image[0x01C] = 0xFFFFFFFE
+    assert not full.narrow and narrow.narrow and not Config(image).narrow
+    cases = [((1023, 0, 1023), (4092, 0, 4092), (3760, 256, 3840)),
+             ((0, 1023, 0), (0, 4092, 0), (256, 3840, 256)),
+             ((64, 64, 64), (256, 256, 256), (256, 256, 256)),
+             ((940, 960, 961), (3760, 3840, 3844), (3760, 3840, 3840)),
+             ((941, 959, 63), (3764, 3836, 252), (3760, 3836, 256))]
+    for (y, cb, cr), wide, clipped in cases:
+        base = cr << 20 | cb << 10 | y
+        assert pixel(full, identity, base, 0) == wide[2] << 24 | wide[1] << 12 | wide[0]
+        assert pixel(narrow, identity, base, 0) == clipped[2] << 24 | clipped[1] << 12 | clipped[0]
+
+
 def test_gain_64_with_one_percent_cross_term():
     coef = [[0, 0, 16384, 0, 0, 0, 0, 164]] * PIECES
     rng = random.Random(5)
@@ -221,7 +250,8 @@
     regs = RegisterFile()
     assert regs.read(0x000) == (ID_VALUE, OKAY)
     assert regs.read(0x002) == (ID_VALUE, OKAY)
-    assert regs.read(0x01C) == (0, SLVERR)
+    assert regs.read(0x01C) == (0, OKAY)
+    assert regs.read(0x0E0) == (0, SLVERR)
     assert regs.read(0x800) == (0, SLVERR)
     assert regs.write(0x000, 1) == SLVERR
     assert regs.write(0x10C, 1) == SLVERR
@@ -260,6 +290,42 @@
     assert config.cr_coef[-1][7] == -32768
 
 
+def test_output_range_register():
+    regs = RegisterFile()
+    assert regs.write(0x01C, 0xFFFFFFFF) == OKAY
+    assert regs.read(0x01C) == (1, OKAY)
+    for strobe in (0x0, 0x1, 0x7, 0xE, 0x8):
+        assert regs.write(0x01C, 0xFFFFFFFE, strobe) == SLVERR
+    assert regs.read(0x01C) == (1, OKAY)
+    assert regs.write(0x01F, 0xFFFFFFFE) == OKAY
+    assert regs.read(0x01C) == (0, OKAY)
+
+
+def test_output_range_is_a_shadow_register():
+    regs = RegisterFile()
+    for a in range(256):
+        regs.write(0x800 + 4 * a, a)
+    assert regs.write(0x01C, 1) == OKAY
+    assert not Config(regs.active).narrow
+    regs.write(0x008, 1)
+    assert regs.write(0x01C, 0) == SLVERR
+    assert regs.sample()
+    assert regs.write(0x01C, 0) == SLVERR
+    regs.swap()
+    assert Config(regs.active).narrow and regs.read(0x01C) == (1, OKAY)
+    assert regs.write(0x01C, 0) == OKAY
+    regs.write(0x008, 2)
+    regs.sample()
+    regs.swap()
+    assert Config(regs.active).narrow and regs.read(0x01C) == (0, OKAY)
+    regs.write(0x008, 1)
+    regs.write(0x008, 0)
+    assert Config(regs.active).narrow
+    regs.write(0x01C, 1)
+    regs.core_reset()
+    assert regs.read(0x01C) == (0, OKAY) and not Config(regs.active).narrow
+
+
 def test_pending_commit_refuses_and_withdraws():
     regs = RegisterFile()
     assert regs.write(0x008, 1) == OKAY
@@ -437,6 +503,17 @@
     assert align(bases, residuals) == ([(0, 0), (4, 3), (5, 4)], 1)
 
 
+def test_last_differs_discards_bases_with_no_residual():
+    aligner = Aligner()
+    assert aligner.step(TUSER, TUSER) == (True, True, True, False)
+    assert aligner.step(1, TLAST | 1) == (True, True, False, True)
+    for word in (2, TLAST | 3):
+        assert aligner.step(word, None) == (True, False, False, False)
+    assert aligner.step(TUSER | 4, None) == (False, False, False, False)
+    assert aligner.step(TUSER | 4, 2) == (False, True, False, False)
+    assert aligner.step(TUSER | 4, TUSER | 4) == (True, True, True, False)
+
+
 def test_resynchronization_after_reset():
     aligner = Aligner()
     assert aligner.step(5, None) == (True, False, False, False)
