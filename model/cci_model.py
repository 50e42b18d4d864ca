import bisect
from collections import deque
from operator import mul

import tables

WORDS = 508
HALF = 254
FRAME = 10
CENTRE_OFFSET = 471859
CLASSES = 8
PAD = 8
MASK32 = 0xFFFFFFFF
MEASURED_WORDS = 480
BACK_PORCH_FIRST, BACK_PORCH_LAST = 71, 78
TIP_FIRST, TIP_LAST = 10, 17
FINE_FIRST, FINE_LAST = 2, 9
DEADLINE_PHASE = 489 << 20
MEASURE_MARGIN = 40
STATUS_SETTLE = 40
NO_EDGE = 0xFFFF
LMS_DELAY = 64
INC_FLOOR = 65536
INC_WRITE_MIN = 104333
PASS_COUNT_LEAD = 29
REVISIONS = ("A0", "A1")
DECIMATOR_TAPS = tables.decimator_taps()

SINE = tables.sine_table()
COSINE = [SINE[(p + 256) % 1024] for p in range(1024)]


class ModelError(Exception):
    pass


def sat(value, bits):
    top = 1 << (bits - 1)
    if value >= top:
        return top - 1
    if value < -top:
        return -top
    return value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def envelope(i, q):
    a = abs(i)
    b = abs(q)
    return (a + (b >> 1)) if a >= b else (b + (a >> 1))


def sign(value):
    return (value > 0) - (value < 0)


# register map

ID, CONTROL, CARRIER_INC, LINE_INC, LINE_LEN, TEMPLATE, LMS, TIMING, CARRIER, GAIN = range(10)
STATUS, LINE, OVERRANGE, PASSES, TIMING_ERROR, CARRIER_ERROR, LEVELS = range(0x10, 0x17)

REGISTERS = {
    ID: ("ID", "RO", 0x5C1A00A0, 0),
    CONTROL: ("CONTROL", "RW", 0x0000001F, 0x0000001F),
    CARRIER_INC: ("CARRIER_INC", "RW", 0x92666666, 0xFFFFFFFF),
    LINE_INC: ("LINE_INC", "RW", 0x0001999A, 0x000FFFFF),
    LINE_LEN: ("LINE_LEN", "RW", 0x1FC72464, 0x1FFFFFFF),
    TEMPLATE: ("TEMPLATE", "RW", 0x00000203, 0x00000F0F),
    LMS: ("LMS", "RW", 0x00000010, 0x0000003F),
    TIMING: ("TIMING", "RW", 0x0018B408, 0x07FFFFFF),
    CARRIER: ("CARRIER", "RW", 0x00000601, 0x00001F1F),
    GAIN: ("GAIN", "RW", 0x00004189, 0xFFFFFFFF),
    STATUS: ("STATUS", "W1C", 0x00000300, 0x00000F00),
    LINE: ("LINE", "RO", 0, 0),
    OVERRANGE: ("OVERRANGE", "WC", 0, 0),
    PASSES: ("PASSES", "RO", 0, 0),
    TIMING_ERROR: ("TIMING_ERROR", "RO", 0, 0),
    CARRIER_ERROR: ("CARRIER_ERROR", "RO", 0, 0),
    LEVELS: ("LEVELS", "RO", 0, 0),
}
SHADOWED = (CONTROL, CARRIER_INC, LINE_INC, LINE_LEN, TEMPLATE, LMS, TIMING, CARRIER, GAIN)

ADC_RESET_SEEN = 1 << 8
LINK_RESET_SEEN = 1 << 9
FRAME_ERROR = 1 << 10
LOCK_LOST = 1 << 11


def default_registers():
    return {address: REGISTERS[address][2] for address in SHADOWED}


class Settings:
    """Decoded fields of the shadow registers."""

    def __init__(self, values):
        control = values[CONTROL]
        self.cancel_enable = control & 1
        self.lms_enable = (control >> 1) & 1
        self.update_enable = (control >> 2) & 1
        self.timing_loop_enable = (control >> 3) & 1
        self.carrier_loop_enable = (control >> 4) & 1
        self.carrier_inc = values[CARRIER_INC] & MASK32
        self.line_inc = values[LINE_INC] & 0xFFFFF
        self.line_len = values[LINE_LEN] & 0x1FFFFFFF
        template = values[TEMPLATE]
        self.leak = template & 0xF
        self.use_passes = (template >> 8) & 0xF
        self.mu = values[LMS] & 0x3F
        timing = values[TIMING]
        self.kp = timing & 0xFF
        self.ki_shift = (timing >> 8) & 0xF
        self.fine_shift = (timing >> 12) & 0xF
        self.e0 = (timing >> 16) & 0x7FF
        carrier = values[CARRIER]
        self.ckp_shift = carrier & 0x1F
        self.cki_shift = (carrier >> 8) & 0x1F
        gain = values[GAIN]
        self.gain_i = signed(gain, 16)
        self.gain_q = signed(gain >> 16, 16)


# line classes

def line_classes(number, cp):
    """Template classes of frame line `number`: one, or two for a split line."""
    active = cp
    blanking = 2 + cp
    if 22 <= number <= 262 or 285 <= number <= 525:
        return (active,)
    if 10 <= number <= 21 or 273 <= number <= 284:
        return (blanking,)
    if number in (1, 2, 3, 7, 8, 9):
        return (4,)
    if number in (264, 265, 270, 271):
        return (5,)
    if number in (4, 5, 6):
        return (6,)
    if number in (267, 268):
        return (7,)
    split = {263: (active, 5), 266: (5, 7), 269: (7, 5), 272: (5, blanking)}
    return split[number]


BROAD_LINES = (4, 5, 6, 267, 268)


class Measurement:
    """What the slicer and the trackers keep of one frame line."""

    __slots__ = ("largest", "count", "back_porch", "edge", "sum_i", "sum_q", "fine")

    def __init__(self):
        self.largest = 0
        self.count = 0
        self.back_porch = 0
        self.edge = None
        self.sum_i = 0
        self.sum_q = 0
        self.fine = 0

    @property
    def broad(self):
        return self.count > 320


class FrameLine:
    __slots__ = ("start", "frame", "open", "thr", "previous", "measure", "measured", "writes", "write_class",
                 "leak", "first_pass", "fine_enabled", "fine_envelopes", "overranged")

    def __init__(self, start, thr):
        self.start = start
        self.frame = 0
        self.open = True
        self.thr = thr
        self.previous = 0
        self.measure = Measurement()
        self.measured = False
        self.writes = False
        self.write_class = 0
        self.leak = 0
        self.first_pass = True
        self.fine_enabled = False
        self.fine_envelopes = None
        self.overranged = False


class LineRecord:
    """State of one NCO line as set at its wrap, kept for analysis and status."""

    __slots__ = ("index", "wrap", "start", "number", "cp", "timing_ok", "vertical_found", "locked",
                 "classes", "usable", "active", "edge", "e_slow", "e_fine", "e_t", "e_c", "inc", "cinc",
                 "levels_valid", "measured", "count", "integ", "good", "writes", "phase", "inc_before",
                 "settle_count")


class Datapath:
    """The adc_clk domain of silba_cci from one reset release, indexed by sample n."""

    def __init__(self, taps=4, lookahead=14, revision="A0"):
        if taps not in tables.ALLOWED_TAPS:
            raise ModelError(f"TAPS {taps} is not one of {tables.ALLOWED_TAPS}")
        if revision not in REVISIONS:
            raise ModelError(f"revision {revision} is not one of {REVISIONS}")
        self.taps = taps
        self.revision = revision
        self.raw_on_overrange = revision == "A1"
        self.stop_on_overrange = revision == "A1"
        self.lookahead = lookahead
        rows = tables.lagrange_coefficients(taps)
        self.coefficients = [tuple(row[m] for row in rows) for m in range(tables.PHASES)]

        self.register = default_registers()
        self.settings = Settings(self.register)
        self.writes = []
        self.write_next = 0
        self.gain_written = False
        self.gain_write = None
        self.next_steps = None

        # sequencer
        self.line_index = 0
        self.line_counter = 0
        self.cp = 0
        self.number = 0
        self.timing_ok = 0
        self.vertical_found = 0
        self.locked = 0
        self.classes = ()
        self.line_active = False
        self.good_run = 0
        self.bad_run = 0
        self.settle_count = 0

        # loops
        self.integ = 0
        self.ci = 0

        # slicer
        self.tip = 0
        self.blank = 0
        self.thr = 0
        self.levels = 0
        self.levels_at_deadline = 0
        self.measure_previous = Measurement()
        self.pending = None
        self.deadline_seen = False
        self.status_windows = []
        self.window_start = None

        # templates; contents before the first pass never reach a port
        self.templates_i = [[0] * WORDS for _ in range(CLASSES)]
        self.templates_q = [[0] * WORDS for _ in range(CLASSES)]
        self.passes = [0] * CLASSES
        self.pass_snapshot = [0] * CLASSES
        self.passes_since_wrap = []
        self.window_i = None
        self.window_q = None
        self.pending_properties = None
        self.frame_line = None
        self.closed_line = None
        self.last_wrap = 0

        # logs, by sample index
        self.lines = []
        self.log_status = []
        self.log_line = []
        self.log_timing_error = []
        self.log_carrier_error = []
        self.log_levels = [(0, 0)]
        self.log_passes = [(0, 0)]
        self.log_gain = []
        self.adc_overrange = []
        self.template_overrange = []
        self.lock_falls = []
        self.write_log = []
        self.write_data = []
        self.cut_lines = []
        self.lms_log = []

    # host writes

    def set_writes(self, writes):
        """writes: (commit sample, address, value) in commit order."""
        self.writes = list(writes)
        self.write_next = 0

    def _apply_writes(self, until):
        while self.write_next < len(self.writes) and self.writes[self.write_next][0] <= until:
            _, address, value = self.writes[self.write_next]
            self.register[address] = value & REGISTERS[address][3]
            if address == GAIN:
                self.gain_written = True
            self.write_next += 1

    # per line

    def _status_bits(self):
        first_class = self.classes[0] if self.classes else 0
        field_2 = 1 if self.number >= 263 else 0
        return (self.locked | (self.timing_ok << 1) | (self.vertical_found << 2) | (field_2 << 3)
                | (first_class << 4) | (self.cp << 7))

    def _first_line(self):
        record = LineRecord()
        record.index = 0
        record.wrap = 0
        record.start = 0
        record.number = 0
        record.cp = 0
        record.timing_ok = record.vertical_found = record.locked = 0
        record.classes = ()
        record.usable = False
        record.active = False
        record.edge = None
        record.e_slow = record.e_fine = record.e_t = record.e_c = 0
        record.inc = self.settings.line_inc
        record.cinc = self.settings.carrier_inc
        record.levels_valid = False
        record.measured = False
        record.count = 0
        record.integ = 0
        record.good = False
        record.settle_count = 0
        record.writes = False
        record.phase = 0
        record.inc_before = record.inc
        self.lines.append(record)
        self.log_status.append((0, self._status_bits()))
        self.log_line.append((0, 0))
        self.log_timing_error.append((0, NO_EDGE << 16))
        self.log_carrier_error.append((0, 0))
        self.pending_properties = {"writes": False}

    def _wrap(self, w):
        self._apply_writes(w - self.lookahead)
        old = self.settings
        new = Settings(self.register)
        self.settings = new
        gain_write = self.gain_written
        self.gain_written = False

        # frame line L ends at this wrap, and the next one starts at w - 1 or at w
        current = self.frame_line
        started_early = current.start == w - 1
        ending = self.closed_line if started_early else current
        unmeasured = not ending.measured
        last = Measurement() if unmeasured else ending.measure
        previous = self.measure_previous
        self.measure_previous = last

        # slow timing error
        if last.edge is None:
            e_slow = 128 if last.count >= 8 else 0
        elif last.edge <= 1016:
            e_slow = old.e0 - last.edge
        else:
            e_slow = old.e0 - last.edge + 2034
        e_slow = clamp(e_slow, -256, 255)

        # timing lock
        good = last.edge is not None and abs(e_slow) <= 8
        bad = last.edge is None or abs(e_slow) > 16
        if good:
            self.good_run = min(self.good_run + 1, 8)
            self.bad_run = 0
        elif bad:
            self.bad_run = min(self.bad_run + 1, 4)
            self.good_run = 0
        else:
            self.good_run = 0
            self.bad_run = 0
        timing_ok_before = self.timing_ok
        if self.good_run >= 8:
            self.timing_ok = 1
        if self.bad_run >= 4:
            self.timing_ok = 0

        # vertical search
        if not self.timing_ok:
            self.vertical_found = 0
            self.number = 0
        elif not self.vertical_found:
            if last.broad and not previous.broad:
                self.vertical_found = 1
                self.number = 268 if previous.count > 128 else 5
            else:
                self.number = 0
        else:
            if last.broad != (self.number in BROAD_LINES):
                self.vertical_found = 0
                self.number = 0
            else:
                self.number = self.number % 525 + 1

        # lock, once timing_ok has held at the last eight wraps
        self.settle_count = min(self.settle_count + 1, 15) if self.timing_ok else 0
        settled = 1 if self.settle_count >= 8 else 0
        locked_before = self.locked
        self.locked = self.timing_ok & self.vertical_found & settled
        # a pass of the line that this wrap closes counts when its frame 507 ended early enough
        usable_counts = list(self.pass_snapshot)
        for end, c in self.passes_since_wrap:
            if end <= w - PASS_COUNT_LEAD:
                usable_counts[c] = min(usable_counts[c] + 1, 15)
        self.passes_since_wrap = []
        if self.locked and not locked_before:
            for c in range(4):
                self.passes[c] = 0
                usable_counts[c] = 0
            self._log_passes(w)
        if locked_before and not self.locked:
            self.lock_falls.append(w)
        self.pass_snapshot = list(self.passes)

        self.cp ^= 1
        self.line_counter = (self.line_counter + 1) & 0xFFFF
        self.line_index += 1
        self.classes = line_classes(self.number, self.cp) if self.locked else ()

        # timing loop, which takes no error until the slicer levels are valid
        e_fine = last.fine if last.edge is not None else 0
        e_t = clamp(e_slow + (e_fine >> old.fine_shift), -512, 511)
        levels_valid = self.levels_at_deadline >= 8
        if new.timing_loop_enable and levels_valid:
            # the integrator holds while the edge is more than four words away
            if abs(e_slow) <= 16:
                self.integ = sat(self.integ + e_t, 22)
            correction = sat(old.kp * e_t + (self.integ >> old.ki_shift), 15)
        else:
            correction = sat(self.integ >> old.ki_shift, 15)
        # the floor bounds every NCO line, and with it the wait of every S write
        inc = max(new.line_inc + correction, INC_FLOOR)

        # carrier loop
        e_c = last.sum_q if last.sum_i >= 0 else -last.sum_q
        if new.carrier_loop_enable and timing_ok_before and not unmeasured:
            self.ci = sat(self.ci + e_c, 32)
            cinc = (new.carrier_inc + (e_c >> old.ckp_shift) + (self.ci >> old.cki_shift)) & MASK32
        else:
            cinc = (new.carrier_inc + (self.ci >> old.cki_shift)) & MASK32
        if inc >= new.line_len:
            raise ModelError(f"line increment {inc} out of range at sample {w}")
        self.next_steps = (inc, cinc, new.line_len)

        # usability, decided with USE_PASSES as in effect for sample w
        need = max(old.use_passes, 1)
        usable = bool(self.classes) and all(usable_counts[c] >= need for c in self.classes)
        self.line_active = bool(self.locked and usable)
        if self.line_active:
            first = self.classes[0]
            second = self.classes[-1]
            ti = self.templates_i[first][:HALF] + self.templates_i[second][HALF:]
            tq = self.templates_q[first][:HALF] + self.templates_q[second][HALF:]
            self.window_i = [ti[0]] * PAD + ti + [ti[-1]] * PAD
            self.window_q = [tq[0]] * PAD + tq + [tq[-1]] * PAD
        else:
            self.window_i = None
            self.window_q = None

        # template writes of the frame line that starts at w or w - 1, only after a good line.
        # A line whose increment is below the write bound writes nothing, since its updater would pass the canceller.
        properties = {"writes": False}
        if self.locked and len(self.classes) == 1 and new.update_enable and good and inc >= INC_WRITE_MIN:
            c = self.classes[0]
            first_pass = self.passes[c] == 0
            properties = {"writes": True, "class": c, "leak": new.leak, "first_pass": first_pass}
            if not first_pass:
                properties["fine"] = [envelope(self.templates_i[c][k], self.templates_q[c][k])
                                      for k in range(FINE_FIRST - 1, FINE_LAST + 2)]
        if started_early:
            self._assign(current, properties)
        else:
            self.pending_properties = properties

        # gain write from the host
        self.gain_write = None
        if gain_write:
            self.gain_write = (w + 1, new.gain_i * 256, new.gain_q * 256)

        record = LineRecord()
        record.index = self.line_index
        record.wrap = w
        record.start = w - 1 if started_early else w
        record.number = self.number
        record.cp = self.cp
        record.timing_ok = self.timing_ok
        record.vertical_found = self.vertical_found
        record.locked = self.locked
        record.classes = self.classes
        record.usable = usable
        record.active = self.line_active
        record.edge = last.edge
        record.e_slow = e_slow
        record.e_fine = e_fine
        record.e_t = e_t
        record.e_c = e_c
        record.inc = inc
        record.cinc = cinc
        record.levels_valid = levels_valid
        record.measured = not unmeasured
        record.count = last.count
        record.integ = self.integ
        record.good = good
        record.settle_count = self.settle_count
        record.writes = properties["writes"]
        self.lines.append(record)

        self.status_windows.append((self.window_start, w + STATUS_SETTLE))
        self.window_start = None
        self.deadline_seen = False
        self.pending = None

        self.log_status.append((w, self._status_bits()))
        self.log_line.append((w, self.number | (self.line_counter << 16)))
        edge_field = NO_EDGE if last.edge is None else last.edge
        self.log_timing_error.append((w, (e_t & 0xFFFF) | (edge_field << 16)))
        self.log_carrier_error.append((w, e_c & MASK32))
        self.last_wrap = w

    def _assign(self, line, properties):
        line.writes = properties["writes"]
        if line.writes:
            line.write_class = properties["class"]
            line.leak = properties["leak"]
            line.first_pass = properties["first_pass"]
            line.fine_enabled = not line.first_pass
            line.fine_envelopes = properties.get("fine")

    def _line_start(self, n):
        old = self.frame_line
        if old is not None and old.open:
            # frames that have not ended are dropped, and the pass does not count
            self.cut_lines.append((old.start, old.frame))
            old.open = False
        line = FrameLine(n, self.thr)
        if n == self.last_wrap and self.pending_properties is not None:
            self._assign(line, self.pending_properties)
            self.pending_properties = None
        self.closed_line = old
        self.frame_line = line

    def _log_passes(self, n):
        value = 0
        for c in range(CLASSES):
            value |= self.passes[c] << (4 * c)
        if self.log_passes[-1][1] != value:
            self.log_passes.append((n, value))

    def _frame_end(self, n, di, dq, overrange):
        line = self.frame_line
        k = line.frame
        energy = envelope(di, dq)
        measure = line.measure

        # slicer
        if k < 480:
            thr = line.thr
            if energy > measure.largest:
                measure.largest = energy
            if energy > thr:
                measure.count += 1
            if BACK_PORCH_FIRST <= k <= BACK_PORCH_LAST:
                measure.back_porch += energy
            if measure.edge is None and k >= 1 and line.previous <= thr < energy:
                closer_before = thr - line.previous < energy - thr
                measure.edge = 4 * (k - 1) + (1 if closer_before else 3)
            line.previous = energy
            if TIP_FIRST <= k <= TIP_LAST:
                measure.sum_i += di
                measure.sum_q += dq
            if line.fine_enabled and FINE_FIRST <= k <= FINE_LAST:
                reference = line.fine_envelopes
                position = k - FINE_FIRST + 1
                slope = sign(reference[position + 1] - reference[position - 1])
                measure.fine += (energy - reference[position]) * slope
            if k == MEASURED_WORDS - 1:
                if not self.deadline_seen:
                    self.pending = (line, n)
                if self.window_start is None:
                    self.window_start = n

        # template write, which A1 stops from the line's first overranged word to its end
        if line.writes and overrange:
            self.template_overrange.append(n)
            if self.stop_on_overrange:
                line.overranged = True
        if line.writes and not line.overranged:
            c = line.write_class
            ti = self.templates_i[c]
            tq = self.templates_q[c]
            if line.first_pass or line.leak == 0:
                ti[k] = di
                tq[k] = dq
            else:
                ti[k] = ti[k] + round_shift(di - ti[k], line.leak)
                tq[k] = tq[k] + round_shift(dq - tq[k], line.leak)
            self.write_log.append((n, c, k))
            self.write_data.append(((ti[k] & 0xFFFF) << 16) | (tq[k] & 0xFFFF))
            if k == WORDS - 1:
                self.passes[c] = min(self.passes[c] + 1, 15)
                self.passes_since_wrap.append((n, c))
                self._log_passes(n)

        line.frame = k + 1
        if k == WORDS - 1:
            line.open = False

    def _deadline(self, n):
        """The measurement of the current frame line counts only if its word 479 ended 40 samples before."""
        self.deadline_seen = True
        if self.pending is not None:
            line, ended = self.pending
            self.pending = None
            if ended <= n - MEASURE_MARGIN:
                self._levels(n, line.measure)
                line.measured = True
        if self.window_start is None:
            self.window_start = n
        self.levels_at_deadline = self.levels

    def _levels(self, n, measure):
        if self.levels == 0:
            self.tip = measure.largest & 0xFFFF
        else:
            self.tip = (self.tip + ((measure.largest - self.tip) >> 2)) & 0xFFFF
        self.thr = self.tip - (self.tip >> 3) - (self.tip >> 4)
        if measure.count <= 128:
            self.blank = (self.blank + (((measure.back_porch >> 3) - self.blank) >> 2)) & 0xFFFF
        self.levels = min(self.levels + 1, 8)
        self.log_levels.append((n, self.tip | (self.blank << 16)))

    # per sample

    def run(self, xs, overs, keep_replica=False):
        """Runs samples 0 .. len(xs) - 1 and returns the port values {out_lock, out_data}."""
        count = len(xs)
        taps = self.taps
        coefficients = self.coefficients
        sine = SINE
        cosine = COSINE
        decimator = DECIMATOR_TAPS
        history = len(decimator) - 1
        base_offset = PAD + 1 - taps // 2
        ports = [0] * count
        replica = [0] * count if keep_replica else None

        # mixer products, with the zeros before sample 0 that the filter reads
        mixed_i = [0] * (count + history)
        mixed_q = [0] * (count + history)

        settings = self.settings
        inc = settings.line_inc
        cinc = settings.carrier_inc
        line_len = settings.line_len
        cancel_enable = settings.cancel_enable
        lms_enable = settings.lms_enable
        mu = settings.mu
        phase = 0
        theta = 0
        switch_at = -1
        control_at = -1
        gain_write_at = -1
        gain_write_i = gain_write_q = 0
        gi_acc = settings.gain_i * 256
        gq_acc = settings.gain_q * 256
        gi = gi_acc >> 8
        gq = gq_acc >> 8
        self.log_gain.append((0, (gi & 0xFFFF) | ((gq & 0xFFFF) << 16)))
        updates = deque()
        ti = tq = 0

        active = False
        wi = wq = None
        frame_overrange = 0
        frame_position = 0
        wrap_now = False
        start_next = False
        adc_overrange = self.adc_overrange
        raw_on_overrange = self.raw_on_overrange

        self._first_line()
        self._line_start(0)

        for n in range(count):
            if n == switch_at:
                inc, cinc, line_len = self.next_steps
            if n == control_at:
                settings = self.settings
                cancel_enable = settings.cancel_enable
                lms_enable = settings.lms_enable
                mu = settings.mu
            if wrap_now:
                self._wrap(n)
                self.lines[-1].phase = phase
                self.lines[-1].inc_before = inc
                active = self.line_active
                wi = self.window_i
                wq = self.window_q
                switch_at = n + 2
                control_at = n + 1
                if self.gain_write is not None:
                    gain_write_at, gain_write_i, gain_write_q = self.gain_write

            # gain in use for this sample
            changed = False
            while updates and updates[0][0] == n:
                _, delta_i, delta_q = updates.popleft()
                gi_acc = sat(gi_acc + delta_i, 24)
                gq_acc = sat(gq_acc + delta_q, 24)
                changed = True
            if n == gain_write_at:
                gi_acc = gain_write_i
                gq_acc = gain_write_q
                changed = True
            if changed:
                gi = gi_acc >> 8
                gq = gq_acc >> 8
                value = (gi & 0xFFFF) | ((gq & 0xFFFF) << 16)
                if self.log_gain[-1][1] != value:
                    self.log_gain.append((n, value))

            # measurement deadline of this NCO line
            if not self.deadline_seen and (phase >= DEADLINE_PHASE or phase + 3 * inc >= line_len):
                if n < switch_at:
                    raise ModelError(f"NCO line too short for its measurement deadline at sample {n}")
                self._deadline(n)

            # line phase and line start
            following = phase + inc
            wrap_next = following >= line_len
            if wrap_next:
                following -= line_len
            if start_next:
                self._line_start(n)
                frame_position = 0
                frame_overrange = 0
                start_next = False
            elif wrap_next and 2 * following > inc:
                self._line_start(n)
                frame_position = 0
                frame_overrange = 0
            elif wrap_next:
                start_next = True

            x = xs[n]
            overrange = overs[n]
            if overrange:
                adc_overrange.append(n)
            p = theta >> 22
            sn = sine[p]
            cs = cosine[p]
            frame_line = self.frame_line
            lms_sample = frame_position == 0 and frame_line.open

            # downconverter and decimator
            mixed_i[n + history] = x * cs
            mixed_q[n + history] = -(x * sn)
            if frame_line.open:
                frame_overrange |= overrange
                frame_position += 1
                if frame_position == FRAME:
                    di = (sum(map(mul, decimator, mixed_i[n:n + history + 1])) + 8192) >> 14
                    di = 32767 if di > 32767 else -32768 if di < -32768 else di
                    dq = (sum(map(mul, decimator, mixed_q[n:n + history + 1])) + 8192) >> 14
                    dq = 32767 if dq > 32767 else -32768 if dq < -32768 else dq
                    self._frame_end(n, di, dq, frame_overrange)
                    frame_position = 0
                    frame_overrange = 0

            # replica
            if active and cancel_enable:
                q = phase + CENTRE_OFFSET
                j = q >> 20
                cf = coefficients[(q >> 15) & 31]
                b = j + base_offset
                if b < 0 or b + taps > len(wi):
                    raise ModelError(f"window index {j} out of range at sample {n}")
                if taps == 4:
                    ti = cf[0] * wi[b] + cf[1] * wi[b + 1] + cf[2] * wi[b + 2] + cf[3] * wi[b + 3]
                    tq = cf[0] * wq[b] + cf[1] * wq[b + 1] + cf[2] * wq[b + 2] + cf[3] * wq[b + 3]
                else:
                    ti = 0
                    tq = 0
                    for i in range(taps):
                        ti += cf[i] * wi[b + i]
                        tq += cf[i] * wq[b + i]
                ti = (ti + 2048) >> 12
                ti = 32767 if ti > 32767 else -32768 if ti < -32768 else ti
                tq = (tq + 2048) >> 12
                tq = 32767 if tq > 32767 else -32768 if tq < -32768 else tq
                ui = (ti * gi - tq * gq + 8192) >> 14
                ui = 131071 if ui > 131071 else -131072 if ui < -131072 else ui
                uq = (ti * gq + tq * gi + 8192) >> 14
                uq = 131071 if uq > 131071 else -131072 if uq < -131072 else uq
                r = (ui * cs - uq * sn + 1024) >> 11
                r = 131071 if r > 131071 else -131072 if r < -131072 else r
                lock = 1
            else:
                r = 0
                lock = 0

            # sample path
            y = x * 64 - r
            out = (y + 8) >> 4
            out = 2047 if out > 2047 else -2048 if out < -2048 else out
            if raw_on_overrange and overrange:
                out = x * 4
            ports[n] = (lock << 12) | (out & 0xFFF)
            if keep_replica:
                replica[n] = r

            # lms on the first sample of each frame
            if lms_sample and lock and lms_enable:
                e = y
                a = (ti * cs - tq * sn + 1024) >> 11
                bb = (ti * sn + tq * cs + 1024) >> 11
                updates.append((n + LMS_DELAY, round_shift(e * a, mu), -round_shift(e * bb, mu)))
                self.lms_log.append(n)

            phase = following
            theta = (theta + cinc) & MASK32
            wrap_now = wrap_next

        self.final_gain = (gi_acc, gq_acc)
        self.count = count
        return ports, replica


# packets

START = 0xA5
WRITE = 0x57
READ = 0x52
WRITE_DONE = 0x77
READ_DATA = 0x72
REFUSAL = 0x6E
BAD_CHECK = 0x01
UNKNOWN_COMMAND = 0x02
NO_REGISTER = 0x03
READ_ONLY = 0x04


def check_byte(values):
    result = 0
    for value in values:
        result ^= value
    return result


def write_packet(address, value):
    body = [WRITE, address, (value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
    return [START] + body + [check_byte(body)]


def read_packet(address):
    body = [READ, address]
    return [START] + body + [check_byte(body)]


def refusal(code, info):
    body = [REFUSAL, code, info]
    return [START] + body + [check_byte(body)]


def write_done(address):
    body = [WRITE_DONE, address]
    return [START] + body + [check_byte(body)]


class Request:
    """One packet as the parser carried it out."""

    def __init__(self, first, kind, address=None, value=None, code=None, info=None):
        self.first = first
        self.kind = kind
        self.address = address
        self.value = value
        self.code = code
        self.info = info

    def answer(self):
        if self.kind == "write":
            return write_done(self.address)
        if self.kind == "refusal":
            return refusal(self.code, self.info)
        return [START, READ_DATA, self.address, None, None, None, None, None]


class PacketParser:
    """Hunts for the start byte, then takes a write or a read by its length."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "hunt"
        self.body = []
        self.first = None

    def take(self, value, index):
        if self.state == "hunt":
            if value == START:
                self.state = "command"
                self.first = index
            return None
        if self.state == "command":
            if value not in (WRITE, READ):
                self.state = "hunt"
                return Request(self.first, "refusal", code=UNKNOWN_COMMAND, info=value)
            self.body = [value]
            self.state = "body"
            return None
        self.body.append(value)
        length = 7 if self.body[0] == WRITE else 3
        if len(self.body) < length:
            return None
        self.state = "hunt"
        command, address = self.body[0], self.body[1]
        if check_byte(self.body[:-1]) != self.body[-1]:
            return Request(self.first, "refusal", code=BAD_CHECK, info=command)
        if address not in REGISTERS:
            return Request(self.first, "refusal", code=NO_REGISTER, info=address)
        if command == READ:
            return Request(self.first, "read", address=address)
        if REGISTERS[address][1] == "RO":
            return Request(self.first, "refusal", code=READ_ONLY, info=address)
        data = (self.body[2] << 24) | (self.body[3] << 16) | (self.body[4] << 8) | self.body[5]
        return Request(self.first, "write", address=address, value=data)


# link timing

ADC_PERIOD = 12.5
MSG_PERIOD = 20.0
MSG_FIRST_EDGE = 13.0
FIFO_DEPTH = 8


def adc_edge_time(g):
    return ADC_PERIOD / 2 + ADC_PERIOD * g


def last_adc_edge(t):
    return int((t - ADC_PERIOD / 2) // ADC_PERIOD)


class Latency:
    """Link latencies that the specification leaves to the implementation."""

    def __init__(self, name, in_sync, parse_interval, commit, out_sync, reopen):
        self.name = name
        self.in_sync = in_sync
        self.parse_interval = parse_interval
        self.commit = commit
        self.out_sync = out_sync
        self.reopen = reopen


LATENCIES = (
    Latency("nominal", 3, 1, 4, 2, 3),
    Latency("fast", 2, 1, 0, 1, 2),
    Latency("slow", 4, 2, 20, 3, 4),
    Latency("fast link, slow parser", 2, 2, 20, 1, 2),
    Latency("slow link, fast parser", 4, 1, 0, 3, 4),
)


class LinkRun:
    """The bytes of one run through the link at one set of latencies.

    The host driver behaves as the testbench's: it offers a byte after a msg_clk
    edge once the byte's send edge has passed, and the byte is taken at the next
    edge with msg_in_ready high. Commit edges are adc_clk edge numbers.
    """

    def __init__(self, script, latency):
        self.script = script
        self.latency = latency
        self.requests = []
        self.delivered = []
        self.accepted = {}

    def _pins_low(self, t):
        adc_low = any(adc_edge_time(a) - ADC_PERIOD / 2 <= t < adc_edge_time(b) - ADC_PERIOD / 2
                      for a, b in self.script.adc_resets)
        msg_low = any(adc_edge_time(a) - ADC_PERIOD / 2 <= t < adc_edge_time(b) - ADC_PERIOD / 2
                      for a, b in self.script.msg_resets)
        return adc_low, msg_low

    def _release_time(self, t):
        """Time at which the last reset pin that is low at t, or was low just before, rises."""
        ends = [adc_edge_time(b) - ADC_PERIOD / 2 for a, b in self.script.adc_resets + self.script.msg_resets
                if adc_edge_time(a) - ADC_PERIOD / 2 <= t]
        return max(ends) if ends else None

    def _stalled(self, g):
        position = bisect.bisect_right(self.stall_starts, g) - 1
        return position >= 0 and g < self.script.stalls[position][1]

    def run(self):
        script = self.script
        lat = self.latency
        host = script.host_bytes
        end_time = adc_edge_time(script.end_edge + 1)
        gaps = list(script.gaps)
        self.stall_starts = [a for a, _ in script.stalls]

        host_next = 0
        offering = False
        gap_left = 0
        gap_pending = 0
        gap_next = 0
        out_ready = True
        in_fifo = deque()
        out_fifo = deque()
        parser = PacketParser()
        answer_queue = deque()
        in_ready = False
        link_open = False
        parse_ready_at = 0.0
        adc_g = 0
        msg_m = 0
        was_reset = True
        reopen_at = None

        events = sorted({edge for edge, _ in script.gaps} | {a for a, _ in script.stalls}
                        | {b for _, b in script.stalls}
                        | {e for pair in script.adc_resets + script.msg_resets for e in pair})

        while True:
            t_adc = adc_edge_time(adc_g)
            t_msg = MSG_FIRST_EDGE + MSG_PERIOD * msg_m

            # skip stretches in which nothing moves on the link
            idle = (not offering and link_open and not was_reset and not in_fifo and not out_fifo
                    and not answer_queue and gap_left == 0 and gap_pending == 0)
            if idle:
                g_now = adc_g
                upcoming = [e for e in events if e > g_now][:1]
                if host_next < len(host):
                    upcoming.append(host[host_next][0])
                target = min(upcoming) - 4 if upcoming else script.end_edge + 1
                if target > g_now + 8:
                    adc_g = target
                    t_target = adc_edge_time(target)
                    msg_m = max(msg_m, int((t_target - MSG_FIRST_EDGE) // MSG_PERIOD))
                    t_adc = adc_edge_time(adc_g)
                    t_msg = MSG_FIRST_EDGE + MSG_PERIOD * msg_m
                    out_ready = not self._stalled(last_adc_edge(t_msg))
            if min(t_adc, t_msg) >= end_time:
                break
            if t_adc < t_msg:
                t = t_adc
                adc_low, msg_low = self._pins_low(t)
                if adc_low or msg_low:
                    parser.reset()
                    answer_queue.clear()
                    in_fifo.clear()
                    out_fifo.clear()
                else:
                    release = self._release_time(t)
                    adc_running = release is None or t >= release + 2 * ADC_PERIOD
                    if adc_running:
                        if answer_queue:
                            if len(out_fifo) < FIFO_DEPTH:
                                value, request, position = answer_queue.popleft()
                                out_fifo.append((value, request, position, t + lat.out_sync * MSG_PERIOD))
                        elif in_fifo and in_fifo[0][2] <= t and t >= parse_ready_at:
                            value, index, _ = in_fifo.popleft()
                            parse_ready_at = t + (lat.parse_interval - 1) * ADC_PERIOD
                            request = parser.take(value, index)
                            if request is not None:
                                request.commit_edge = adc_g + lat.commit
                                request.bytes_taken = index
                                self.requests.append(request)
                                for position, byte in enumerate(request.answer()):
                                    answer_queue.append((byte, request, position))
                adc_g += 1
            else:
                t = t_msg
                g = last_adc_edge(t)
                adc_low, msg_low = self._pins_low(t)
                in_reset = adc_low or msg_low
                if in_reset:
                    link_open = False
                    in_ready = False
                    reopen_at = None
                    was_reset = True
                    in_fifo.clear()
                    out_fifo.clear()
                elif was_reset:
                    release = self._release_time(t)
                    if reopen_at is None:
                        reopen_at = release + 2 * ADC_PERIOD + lat.reopen * MSG_PERIOD
                    if t >= reopen_at:
                        link_open = True
                        was_reset = False

                # bytes taken at this edge
                if offering and in_ready and link_open:
                    self.accepted[host_next] = t
                    in_fifo.append((host[host_next][1], host_next, t + lat.in_sync * ADC_PERIOD))
                    host_next += 1
                    offering = False
                if link_open and out_fifo and out_fifo[0][3] <= t and out_ready:
                    value, request, position, _ = out_fifo.popleft()
                    self.delivered.append((t, g, value, request, position))

                # host driver, as the testbench
                while gap_next < len(gaps) and g >= gaps[gap_next][0]:
                    gap_pending += gaps[gap_next][1]
                    gap_next += 1
                if gap_left > 0:
                    gap_left -= 1
                if not offering and gap_left == 0 and gap_pending > 0:
                    gap_left = gap_pending
                    gap_pending = 0
                if not offering and gap_left == 0 and host_next < len(host) and g >= host[host_next][0]:
                    offering = True
                out_ready = not self._stalled(g)
                in_ready = link_open and len(in_fifo) < FIFO_DEPTH
                msg_m += 1
        self.host_left = len(host) - host_next
        return self


# cases

class Script:
    """The commands of one case, in the testbench's script format."""

    def __init__(self, end_edge):
        self.end_edge = end_edge
        self.adc_resets = []
        self.msg_resets = []
        self.host_bytes = []
        self.sends = []
        self.gaps = []
        self.stalls = []
        self.quiets = []
        self.figures = []
        self.commands = []

    def reset_adc(self, first, last):
        self.adc_resets.append((first, last))
        self.commands.append((first, f"reset_adc {first} {last}"))

    def reset_msg(self, first, last):
        self.msg_resets.append((first, last))
        self.commands.append((first, f"reset_msg {first} {last}"))

    def send(self, edge, values):
        if self.host_bytes and edge < self.host_bytes[-1][0]:
            raise ModelError(f"send at edge {edge} is out of time order")
        first = len(self.host_bytes)
        for value in values:
            self.host_bytes.append((edge, value))
        self.sends.append((edge, first, list(values)))
        self.commands.append((edge, "send {} {}".format(edge, " ".join(f"{v:02X}" for v in values))))
        return first

    def gap(self, edge, cycles):
        self.gaps.append((edge, cycles))
        self.commands.append((edge, f"gap {edge} {cycles}"))

    def stall(self, first, last):
        # the testbench takes stalls in time order and without overlap
        if first >= last or (self.stalls and first < self.stalls[-1][1]):
            raise ModelError(f"stall {first} {last} is empty, overlaps or is out of order")
        self.stalls.append((first, last))
        self.commands.append((first, f"stall {first} {last}"))

    def quiet(self, first, last):
        self.quiets.append((first, last))
        self.commands.append((first, f"quiet {first} {last}"))

    def figure(self, name, low, high, comment=None):
        self.figures.append((name, low, high, comment))


class Epoch:
    """The datapath between one release of adc_rst_n and the next assertion."""

    def __init__(self, release, stop, datapath):
        self.release = release
        self.base = release + 2
        self.stop = stop
        self.datapath = datapath

    def sample(self, t):
        return clamp(t - self.base, 0, self.datapath.count - 1)


def logged(log, n):
    position = bisect.bisect_right(log, (n, 1 << 40)) - 1
    return log[position][1] if position >= 0 else 0


def count_between(times, low, high):
    return bisect.bisect_right(times, high) - bisect.bisect_right(times, low)


class RegisterView:
    """Register values as the parser reads them, from the datapath logs and the packets."""

    SHIFTS = (-40, -20, 0, 20, 40)

    def __init__(self, epochs, script):
        self.epochs = epochs
        self.script = script
        for epoch in epochs:
            datapath = epoch.datapath
            epoch.lock_fall_edges = [epoch.base + n for n in datapath.lock_falls]

    def epoch_at(self, t):
        for epoch in self.epochs:
            if epoch.release <= t < epoch.stop:
                return epoch
        return None

    def values(self, address, t, shift, earlier):
        """Values that a read carried out at edge t can return; earlier holds (commit, request) in order."""
        epoch = self.epoch_at(t)
        if epoch is None:
            raise ModelError(f"read carried out at edge {t} outside any running epoch")
        datapath = epoch.datapath
        n = epoch.sample(t + shift)
        kind = REGISTERS[address][1]
        if address == ID:
            return {REGISTERS[ID][2]}
        if address == GAIN:
            # the accumulators hold updates that reach the replica up to 64 samples later
            later = bisect.bisect_right(datapath.log_gain, (n + LMS_DELAY, 1 << 40))
            earlier_position = bisect.bisect_right(datapath.log_gain, (n, 1 << 40))
            return {logged(datapath.log_gain, n)} | {v for _, v in datapath.log_gain[earlier_position:later]}
        if address in SHADOWED:
            value = REGISTERS[address][2]
            for commit, request in earlier:
                if request.kind == "write" and request.address == address and epoch.release <= commit < t:
                    value = request.value & REGISTERS[address][3]
            return {value}
        if address == STATUS:
            sticky = self._sticky(t, shift, earlier)
            return {value | sticky for value in self._once_a_line(datapath.log_status, datapath, n)}
        logs = {LINE: datapath.log_line, PASSES: datapath.log_passes, TIMING_ERROR: datapath.log_timing_error,
                CARRIER_ERROR: datapath.log_carrier_error, LEVELS: datapath.log_levels}
        if address in logs:
            return self._once_a_line(logs[address], datapath, n)
        if address == OVERRANGE:
            cleared = epoch.release
            for commit, request in earlier:
                if request.kind == "write" and request.address == OVERRANGE and epoch.release <= commit < t:
                    cleared = commit
            low = cleared - epoch.base - shift
            high = t - epoch.base - shift
            adc = min(count_between(datapath.adc_overrange, low, high), 0xFFFF)
            template = min(count_between(datapath.template_overrange, low, high), 0xFFFF)
            return {adc | (template << 16)}
        raise ModelError(f"no read rule for register {address:02X} ({kind})")

    @staticmethod
    def _once_a_line(log, datapath, n):
        """A register that changes somewhere between a line's word 479 and 40 samples after its wrap."""
        for first, last in datapath.status_windows:
            if first <= n <= last:
                return {logged(log, first - 1), logged(log, last + 1)}
        return {logged(log, n)}

    def _sticky(self, t, shift, earlier):
        events = []
        for a, b in self.script.adc_resets:
            events.append((a, 0, "adc"))
        for a, b in self.script.msg_resets:
            events.append((a, 0, "msg"))
        for epoch in self.epochs:
            for edge in epoch.lock_fall_edges:
                events.append((edge + shift, 1, "lock"))
        for commit, request in earlier:
            if request.kind == "refusal" and request.code in (BAD_CHECK, UNKNOWN_COMMAND):
                events.append((commit, 1, "frame"))
            if request.kind == "write" and request.address == STATUS:
                events.append((commit, 0, ("clear", request.value & 0xF00)))
        value = 0
        for time, order, event in sorted(events, key=lambda item: (item[0], item[1])):
            if time > t:
                break
            if event == "adc":
                value = ADC_RESET_SEEN | LINK_RESET_SEEN
            elif event == "msg":
                value |= LINK_RESET_SEEN
            elif event == "lock":
                value |= LOCK_LOST
            elif event == "frame":
                value |= FRAME_ERROR
            else:
                value &= ~event[1]
        return value


class CaseResult:
    pass


def run_case(words, script, taps=4, keep_replica=False, revision="A0"):
    """Runs one case: stimulus words (bit 10 adc_ovr, bits 9:0 adc_data) and its script, for revision A0 or A1.

    Returns the port values v[g] = {out_lock, out_data} for every edge, the expected
    link bytes as ("expect" | "maybe", bytes) groups, and the epochs for analysis.
    """
    if not script.adc_resets or script.adc_resets[0][0] != 0:
        raise ModelError("a case starts with reset_adc 0 B")
    edges = len(words)
    xs_all = [signed(w, 10) for w in words]
    overs_all = [(w >> 10) & 1 for w in words]

    # link at every set of latencies
    runs = [LinkRun(script, latency).run() for latency in LATENCIES]
    nominal = runs[0]

    # epochs between adc_clk resets
    resets = sorted(script.adc_resets)
    epochs = []
    for position, (first, last) in enumerate(resets):
        stop = resets[position + 1][0] if position + 1 < len(resets) else edges
        datapath = Datapath(taps, revision=revision)
        epoch = Epoch(last, stop, datapath)
        writes = []
        for request in nominal.requests:
            if request.kind == "write" and request.address in SHADOWED and last <= request.commit_edge < stop:
                writes.append((request.commit_edge - epoch.base, request.address, request.value))
        datapath.set_writes(writes)
        epochs.append(epoch)

    ports = [0] * edges
    for epoch in epochs:
        first_sample = epoch.base
        count = max(epoch.stop - first_sample, 0)
        out, replica = epoch.datapath.run(xs_all[first_sample:first_sample + count],
                                          overs_all[first_sample:first_sample + count], keep_replica)
        epoch.replica = replica
        for n in range(count):
            g = first_sample + 2 + n
            if g < epoch.stop:
                ports[g] = out[n]

    _check_writes(runs, epochs)
    view = RegisterView(epochs, script)
    groups = _expected_bytes(runs, view)

    result = CaseResult()
    result.ports = ports
    result.groups = groups
    result.epochs = epochs
    result.runs = runs
    result.xs = xs_all
    return result


def _check_writes(runs, epochs):
    """Every host write to a shadowed register must land on one wrap whatever the latencies."""
    for request in runs[0].requests:
        if request.kind != "write" or request.address not in SHADOWED:
            continue
        landings = set()
        for run in runs:
            match = [r for r in run.requests if r.first == request.first and r.kind == "write"]
            if not match:
                raise ModelError(f"write from host byte {request.first} is carried out at some latencies only")
            commit = match[0].commit_edge
            for epoch in epochs:
                if epoch.release <= commit < epoch.stop:
                    wraps = [epoch.base + line.wrap for line in epoch.datapath.lines[1:]]
                    for lookahead in (4, 40):
                        landing = next((w for w in wraps if w - lookahead > commit), None)
                        landings.add(landing)
        if len(landings) > 1:
            raise ModelError(f"write from host byte {request.first} to {REGISTERS[request.address][0]} "
                             f"lands on different wraps {sorted(x for x in landings if x is not None)}")


def _answers(run):
    """Answers that reached the host, in order, each whole; a partial answer is an error."""
    answers = []
    current = None
    for t, g, value, request, position in run.delivered:
        if position == 0:
            if current is not None:
                raise ModelError(f"answer to host byte {current[0].first} cut short ({run.latency.name})")
            current = [request, [value], g]
        else:
            if current is None or current[0] is not request or position != len(current[1]):
                raise ModelError(f"answer bytes out of order near edge {g} ({run.latency.name})")
            current[1].append(value)
        if len(current[1]) == len(request.answer()):
            answers.append((request, current[2]))
            current = None
    if current is not None:
        raise ModelError(f"answer to host byte {current[0].first} cut short at the end ({run.latency.name})")
    return answers


def _expected_bytes(runs, view):
    per_run = []
    for run in runs:
        answers = _answers(run)
        commits = [(r.commit_edge, r) for r in run.requests]
        per_run.append({request.first: (request, commits[:index]) for index, (_, request) in enumerate(commits)
                        if any(a is request for a, _ in answers)})
    identifiers = sorted(set().union(*[set(d) for d in per_run]))
    groups = []
    for identifier in identifiers:
        present = [d[identifier] for d in per_run if identifier in d]
        kinds = {(r.kind, r.address, r.value, r.code, r.info) for r, _ in present}
        if len(kinds) > 1:
            raise ModelError(f"packet from host byte {identifier} is carried out differently: {kinds}")
        request = present[0][0]
        answer = request.answer()
        if request.kind == "read":
            values = set()
            for run, d in zip(runs, per_run):
                if identifier not in d:
                    continue
                req, earlier = d[identifier]
                for shift in view.SHIFTS:
                    values |= view.values(req.address, req.commit_edge, shift, earlier)
            data = []
            for position in (24, 16, 8, 0):
                seen = {(v >> position) & 0xFF for v in values}
                data.append(seen.pop() if len(seen) == 1 else None)
            answer = answer[:3] + data
            answer.append(None if None in data else check_byte(answer[1:7]))
        kind = "expect" if len(present) == len(runs) else "maybe"
        if kind == "maybe" and request.kind == "write":
            _check_harmless(request, view)
        groups.append((kind, answer, request))
    return groups


def _check_harmless(request, view):
    if request.address == STATUS and request.value & 0xF00 == 0:
        return
    raise ModelError(f"write from host byte {request.first} may or may not be carried out, and is not harmless")
