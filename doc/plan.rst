Silba-CCI specification
=======================

Silba-CCI removes a co-channel NTSC station from the IF sample stream of an
8-VSB demodulator. It sits between the IF ADC and the demodulator's
downconverter, runs on the ADC clock at 80 MHz, and holds eight line
templates in eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. Every incoming
line is averaged into the template of its class, and the template of the
line now arriving is interpolated to 80 MS/s, scaled by an adapted complex
gain, remodulated to IF and subtracted from the raw sample.

This document is the specification of the block. It gives every rule that
the RTL, the reference model and the testbench share. The ports, the packet
format and the register map are in the interface specification
(doc/interface.rst). Names of levels, clocks, modes, ports and figures
follow the architecture plan.

Notation
--------

Sample index ``n`` counts adc_clk cycles from the release of the adc_clk
reset. Sample 0 is the ADC sample taken by the third adc_clk rising edge
after adc_rst_n rises: the two-stage reset synchronizer releases the
domain after the second edge, and the capture register loads at the
third. Every rule below starts from that sample, with every register at
its default. ``x[n]`` is the signed 10-bit ADC sample and ``ovr[n]`` its
overrange flag. ``>>>`` is an arithmetic shift right (floor), ``sat_b(v)``
clamps ``v`` to the signed ``b``-bit range, and ``round_s(v)`` is
``(v + 2^(s-1)) >>> s``, with ``round_0(v) = v``. All arithmetic is on integers of unlimited width
unless a saturation or a register width is stated. A register value
"in effect" for a line is its shadow copy (section Configuration timing).

Overview of the data flow
-------------------------

.. code-block:: text

   adc_data ──► capture ──► transport ──► subtract, round, saturate ──► out_data
                   │                          ▲
                   ▼                          │ replica r[n]
             downconverter ──► decimator      │
                   ▲            (8 MS/s)      │
    carrier NCO ───┤               │          │
    (D ahead)      │               ▼          │
                   │   sync slicer, timing and carrier trackers
                   │               │
    line NCO ──────┼───► line sequencer (class, lock)
    (D ahead)      │               │
                   │        template updater ──► template store (8 macros)
                   │                                   │
                   └──► remodulator ◄── gain ◄── interpolator ◄──┘
                                         ▲
                                LMS ─────┘ (residual from the subtractor)

The sample path is three registers long. The replica pipeline is ``D``
cycles deep, so the carrier NCO and the line NCO run ``D`` cycles ahead of
the sample path and every other user takes delayed copies of their
outputs. ``D`` is an implementation choice. It is not visible at the
ports, because every rule below is stated per sample index.

Line-phase NCO
--------------

The line phase ``P[n]`` is an unsigned number of template words with 20
fraction bits, in the range ``0 <= P < LINE_LEN`` (29 bits). The step is

.. code-block:: text

   P[n+1] = P[n] + inc[n]            if P[n] + inc[n] <  LINE_LEN
   P[n+1] = P[n] + inc[n] - LINE_LEN otherwise        (a wrap)

``P[0] = 0`` and ``inc[n]`` is the line increment of the current line
(section Timing tracker). The sample ``w`` with ``P[w] < P[w-1]`` is a wrap
sample, and the samples from one wrap sample up to the next form one NCO
line. The increment that the sequencer sets at a wrap sample ``w``
governs the steps out of samples ``w + 2`` onwards, so ``inc[n]`` changes
at ``n = w + 2``. This leaves the look-ahead logic a full cycle, after the
shadow registers have loaded, to compute the new value.
Sample 0 counts as the wrap sample of NCO line 0, and line 0 has the
default increments.

The defaults give 0.1 word per clock and a line of 5,084.444 clocks
(508.446 words), the NTSC line at 80 MHz.

Decimation grid
---------------

The decimator's frames restart at each line so that every decimated sample
lies within 0.05 word of an integer line phase (DR-1). The line start
sample ``s`` of the NCO line that begins at wrap sample ``w`` is the sample
nearest to line phase 0:

.. code-block:: text

   s = w       if 2 * P[w] <= inc[w-1]
   s = w - 1   otherwise

with ``s = 0`` for line 0. Frame ``k`` of a line holds the ten samples
``s + 10k`` to ``s + 10k + 9``, for ``k = 0 .. 507``. The samples after
frame 507 and before the next line start (four or five) form no frame and
have no word. Word ``k`` of a template describes frame ``k`` of its lines,
and the decimation filter centres it at line phase ``k - 0.45``.

Two notions of "the line of a sample" are used and kept apart. The replica
and out_lock use the NCO line (from wrap to wrap). The decimator, the
updater and the trackers use frame lines (from line start to line start).

Carrier NCO and sine table
--------------------------

The carrier phase ``theta[n]`` is a 32-bit accumulator,
``theta[0] = 0`` and ``theta[n+1] = (theta[n] + cinc[n]) mod 2^32``, where
``cinc[n]`` is the carrier increment of the current NCO line (section
Carrier tracker), which like ``inc[n]`` changes at ``n = w + 2``. Sine and cosine come from one 1,024-entry table of signed
12-bit values:

.. code-block:: text

   S(p)    = round(2047 * sin(2 * pi * (p + 0.5) / 1024)),  p = 0 .. 1023
             (rounded half away from zero, as every table here)
   p[n]    = theta[n] >> 22
   sin[n]  = S(p[n])
   cos[n]  = S((p[n] + 256) mod 1024)

The half-step offset makes the quarter-wave symmetry exact. The table is
generated by model/tables.py, which writes rtl/cci_sine_table.vh.

Downconverter and decimator
---------------------------

.. code-block:: text

   bI[n] = x[n] * cos[n]
   bQ[n] = -(x[n] * sin[n])
   e_k   = s + 10k + 9                  (last sample of frame k)
   DI[k] = sat16(round14(sum over i = 0 .. 27 of h[i] * bI[e_k - i]))
   DQ[k] = likewise from bQ
   dovr[k] = OR of ovr over frame k

``h`` is the impulse response of three cascaded ten-sample sums (28 taps,
rising 1, 3, 6 ... 63, 69, 73, 75, 75, 73 ... 1, with a sum of 1,000).
``b[n] = 0`` before sample 0. The filter is a plain FIR over the sample
stream, so it runs across line starts, and only the instants at which it
is read follow the frame grid. Its triple zeros at every multiple of 8 MHz
reject the mixing image (at twice the carrier, 11.5 MHz from DC for the
default 45.75 MHz carrier) by at least 39 dB before the image folds into
the band. The price is a passband droop, 0.34 at the 3.58 MHz chroma
subcarrier, which limits the cancellation of chroma (section Expected
performance). Three running sums (two ten-deep running sums at 80 MHz and
a sum of the third over the frame) compute the filter exactly.

``(DI[k], DQ[k])`` is decimated sample ``k`` of the frame line, and
``dovr[k]`` its overrange flag. ``dovr`` reaches the template write in step
with the sample, and in A0 it drives the overranged-template-sample
counter, so that synthesis keeps it and revision A1 can gate the writes
with it (DR-15).

Sync slicer
-----------

Envelope of each decimated sample, with ``a = |DI|`` and ``b = |DQ|``:
``E[k] = max(a, b) + (min(a, b) >> 1)`` (unsigned 16 bits).

Per frame line ``L`` the slicer measures over words 0 to 479:

* ``M[L]``, the largest ``E[k]``;
* ``C[L]``, the number of words with ``E[k] > thr`` (the sync count);
* ``Bsum[L]``, the sum of ``E[k]`` for ``k = 71 .. 78`` (back porch);
* the sync edge: the first ``k`` in 1 to 479 with ``E[k-1] <= thr`` and
  ``E[k] > thr``. Its position in quarter words is ``4(k-1) + 1`` when
  ``thr - E[k-1] < E[k] - thr`` and ``4(k-1) + 3`` otherwise. ``edge[L]``
  holds that position, or "none".

``thr`` is the threshold in effect for the whole line, taken at its line
start. The levels are updated at the end of each frame line's measurement,
after word 479, in this order:

.. code-block:: text

   tip    += (M[L] - tip) >>> 2                 tip = M[L] at the first update
   thr     = tip - (tip >> 3) - (tip >> 4)
   blank  += ((Bsum[L] >> 3) - blank) >>> 2    only if C[L] <= 128
   levels  = min(levels + 1, 8)

``tip``, ``thr`` and ``blank`` are unsigned 16-bit, and they and the
4-bit count ``levels`` reset to 0. The first update after reset (with
``levels`` still 0) loads the tip directly, so that the threshold is near
its final value when the levels become valid. NTSC puts blanking at 75% of the sync
tip's carrier, so the half-amplitude point of the sync's leading edge lies
at 7/8 of the tip. The measured tip is each line's largest envelope, which
noise and the envelope's own error (up to 12% with the carrier's phase)
lift above the flat tip, so the threshold sits lower, at 13/16 of it.
At 7/8, broad pulses read 305 to 340 words against the limit of 320 in
the reference model and gave false vertical finds. The threshold is taken
from the tip alone, because a blanking level measured with a threshold
that is not yet right never settles on a dark picture. The blanking level is reported in LEVELS. The
levels are valid once ``levels`` has reached 8, and until then the timing
loop takes no error.

A frame line can be cut short when the loop shortens the NCO line below
508 frames (during acquisition only, since a locked loop moves the line
by well under a sample). Frames that have not ended at the next line start
are not produced, so their words are neither measured nor written, and
the line's pass does not count.

The measurement of frame line ``L`` must be complete well before the wrap
that consumes it, since the next line's state is needed ahead of that wrap.
Its deadline is the earlier of the first sample of NCO line ``L`` whose
phase is at least 489 words and the sample three before the wrap that
opens line ``L+1``. The measurement counts only if frame 479 of line ``L``
ended at least 40 samples before the deadline. Otherwise, as for a line
cut before its word 479 ends, the line has no measurement: no edge (so
no fine term), ``C = 0``, no level update, no carrier error (``e_c = 0``
and ``ci`` holds), and ``levels`` does not count. The count
``levels`` that the loop sees is taken at the same deadline. This happens
only to lines shortened by more than about 1%, during acquisition.

Line classes
------------

A frame has 525 lines, numbered 1 to 525. A line's class selects its
template and macro (bank N holds class N).

===== ======================== ===========================
class name                     frame lines
===== ======================== ===========================
0     active, chroma phase 0   22-262, 285-525 with cp = 0
1     active, chroma phase 1   22-262, 285-525 with cp = 1
2     blanking, chroma phase 0 10-21, 273-284 with cp = 0
3     blanking, chroma phase 1 10-21, 273-284 with cp = 1
4     equalizing, field 1      1-3, 7-9
5     equalizing, field 2      264, 265, 270, 271
6     vertical sync, field 1   4-6
7     vertical sync, field 2   267, 268
===== ======================== ===========================

Field 2 has four split lines, which are half one type and half another:

==== ========================== ==========================
line words 0 to 253             words 254 to 507
==== ========================== ==========================
263  active (0 + cp)            equalizing, field 2 (5)
266  equalizing, field 2 (5)    vertical sync, field 2 (7)
269  vertical sync, field 2 (7) equalizing, field 2 (5)
272  equalizing, field 2 (5)    blanking (2 + cp)
==== ========================== ==========================

On a split line every word is read from the template of its own half, and
no template is written, so that no whole-line template averages two line
types (DR-16). ``cp`` is the chroma phase bit, which toggles at
every wrap, so that lines one apart never share a chroma-phase template.
The chroma phase of a given frame line alternates from frame to frame, as
NTSC's colour subcarrier does (525 lines of 227.5 cycles).

Line sequencer
--------------

At each wrap sample ``w`` that opens NCO line ``L+1``, the sequencer takes
the measurements of frame line ``L`` (complete after its word 479) and of
frame line ``L-1``, and sets the state of line ``L+1``. All of the
following happen together at that wrap.

Timing lock. Line ``L`` is good when ``edge[L]`` exists and
``|e_slow[L]| <= 8`` (two words), and bad when there is no edge or
``|e_slow[L]| > 16``. The edge comes in half-word steps and moves with
noise, so one word would be too narrow. ``timing_ok`` sets after eight good lines in a row
and clears after four bad lines in a row; a line that is neither good nor
bad breaks both runs. Both run counters saturate and reset to 0.

Vertical search. ``broad[L] = C[L] > 320``. When ``timing_ok`` is 0 the
frame line number is unknown and ``vertical_found`` is 0. The search
uses the ``timing_ok`` decided at the same wrap, so lock can rise at the
wrap where ``timing_ok`` sets. A wrap at which
``vertical_found`` clears does not also search, so a lost frame always
drops lock for at least one line and the chroma-phase templates are
emptied when lock returns. When
``vertical_found`` is 0 and ``broad[L]`` is 1 and ``broad[L-1]`` is 0, line
``L`` was line 267 if ``C[L-1] > 128`` and line 4 otherwise, and
``vertical_found`` sets. The number of line ``L+1`` is then 268 or 5. When
``vertical_found`` is 1, line numbers count up and wrap from 525 to 1, and
``vertical_found`` clears if ``broad[L]`` differs from whether line ``L``
was one of 4, 5, 6, 267 or 268.

Lock. ``locked = timing_ok AND vertical_found AND settled`` for line
``L+1``, where ``settled`` means that ``timing_ok`` has been 1 at the last
eight wraps, the wrap at which it sets included (a 4-bit count of wraps
with ``timing_ok``, cleared when it falls). The carrier loop runs only while ``timing_ok`` is 1, so the wait
lets it pull in before any template is written or used. When
``locked`` rises, the pass counts of classes 0 to 3 are cleared and
classes 0 to 3 are not usable on the line at which lock rises, because a
lock regained after an odd line slip would otherwise swap the two chroma
phases (DR-13). When ``locked`` falls, the sticky bit lock_lost sets.

Class. When ``locked`` is 1 the class (or the two classes of a split line)
follows from the line number and ``cp``. When ``locked`` is 0 the line has
no class, reads no template and writes none.

Counters. The line counter (16 bits) counts every wrap. ``cp`` toggles at
every wrap and resets to 0. The line counter and ``cp`` are 0 on line 0,
since the wrap at sample 0 is not counted.

Timing tracker
--------------

The timing error of frame line ``L`` is in quarter words:

.. code-block:: text

   e_slow[L] = E0 - edge[L]             if edge[L] <= 1016
   e_slow[L] = E0 - edge[L] + 2034      if edge[L] >  1016
   e_slow[L] = 128                      if there is no edge and C[L] >= 8
   e_slow[L] = 0                        if there is no edge and C[L] < 8
   e_slow is then clamped to -256 .. 255

A line with sync-level words but no rising edge in words 1 to 479 starts
inside its sync pulse, so its edge lies just before word 0 and the line
NCO is late. The fixed error of 32 words pulls it out of that dead zone.

``E0`` is the nominal edge position (register TIMING, default 24, that is
word 6). The front porch is 1.5 us (12 words), so line phase 0 lies in the
middle of the flat front porch and the window's repeated edge words see
blanking level at both line ends. The slow term holds the sync edge to a
fixed word, which gives the loop its restoring force (DR-2).

The fine term is an early/late correlation of the sync edge against the
template of the line. It is computed only on lines that write their
template, whose class had at least one pass before the line, and which
have an edge:

.. code-block:: text

   ET[k]  = envelope of the template word k as read before this line's write
   e_fine = sum over k = 2 .. 9 of (E[k] - ET[k]) * sign(ET[k+1] - ET[k-1])

with ``sign`` giving -1, 0 or 1. Otherwise ``e_fine = 0``. The combined
error and the loop are

.. code-block:: text

   e_t   = clamp(e_slow + (e_fine >>> FINE_SHIFT), -512, 511)
   integ = sat22(integ + e_t)                   only if |e_slow| <= 16
   corr  = sat15(KP * e_t + (integ >>> KI_SHIFT))
   inc   = max(LINE_INC + corr, 65536)          for NCO line L+1

The integrator holds while the edge is more than four words away, so that
it does not wind up during acquisition. KP defaults to 8, at which a good
line (``|e_t| <= 8``) moves the next line by at most 3.1 samples, inside
the 4.4 samples that a line has beyond its 508 frames, so a locked loop
does not cut lines.

The loop updates at the wrap that opens line ``L+1`` when the timing loop
is enabled (CONTROL) and the slicer's levels are valid. Otherwise
``integ`` holds and ``corr = sat15(integ >>> KI_SHIFT)``, with the same
floor on ``inc``. ``e_t`` is computed and reported on every line. ``integ``
resets to 0.

The floor INC_FLOOR = 65,536 (1/16 word a clock) keeps every NCO line
finite, so that a write to a shadowed register always reaches the
datapath. The interface specification, section Registers, gives the
longest wait.

Carrier tracker
---------------

Over the sync tip, words 10 to 17 of frame line ``L`` (inside the
equalizing pulse, the shortest, which spans words 6 to 24):

.. code-block:: text

   AI  = sum of DI[k],  AQ = sum of DQ[k],   k = 10 .. 17
   e_c = AQ  if AI >= 0,  else -AQ
   ci  = sat32(ci + e_c)
   cinc = CARRIER_INC + (e_c >>> CKP_SHIFT) + (ci >>> CKI_SHIFT)   (mod 2^32)

The update happens at the wrap that opens line ``L+1`` when the carrier
loop is enabled and ``timing_ok`` was 1 during line ``L``. Otherwise
``ci`` holds and ``cinc = CARRIER_INC + (ci >>> CKI_SHIFT)``. ``ci``
resets to 0. The tracker keeps the baseband phase of the sync tip still,
so templates that are updated at different rates see the same carrier
phase (DR-3).

Template store and updater
--------------------------

Each template holds words 0 to 507 of ``{I[15:0], Q[15:0]}`` (I in bits 31
to 16) at the macro addresses of the same number. Addresses 508 to 511 are
never issued (DR-4). Macro contents are not reset. Each class has a pass
count (4 bits, saturating at 15) that resets to 0.

On a frame line ``L`` that has a class, is locked, is not split, follows
a good line (section Line sequencer), has the updater enabled (CONTROL)
and is not slow, each word ``k`` is read and written back. The line is
slow when ``inc`` of NCO line ``L``, the increment that the sequencer sets
at the wrap sample opening it (section Timing tracker), is below
INC_WRITE_MIN = 104,333 (0.0995 word a clock, 0.5% below the default). A
slow line is treated as one that does not follow a good line: it reads
and writes no word, its ``e_fine`` is 0 and its class's pass count does
not change. Frames are always ten samples long, so only the increment
decides how far the canceller's read of word ``k``, which follows the
line phase, trails the updater's write of word ``k``, which follows the
frames. The canceller reads word 507 at least 54 samples before the
updater writes it at the default increment and at least 29 samples
before at INC_WRITE_MIN, while about 1.1% below the default the updater
would overtake the canceller.

.. code-block:: text

   if pass count of the class is 0:   T' = D[k]
   else if LEAK = 0:                  T' = D[k]
   else:                              T' = T + round_LEAK(D[k] - T)

for I and Q alike. This is the leaky average with rounding. The pass count
used is the one after every earlier line. When a line has written all 508
words, its class's pass count increments. The count is taken from the
write strobes that reach the macro, so a pass cut short never counts
(DR-11).

A template is usable for NCO line ``L+1`` when its pass count, counting
only passes completed by lines up to ``L-1``, and the pass of line ``L``
too when its frame 507 ended at least 29 samples before the wrap that
opens line ``L+1``, is at least ``max(USE_PASSES, 1)``. On a line of
normal length frame 507 ends about six samples before the wrap, so the
pass of line ``L`` completes after the usability of line ``L+1`` has been
decided and counts from line ``L+2``.

Port 0 of each macro serves one access a clock. The updater reads and
writes word ``k`` at fixed offsets after its decimated sample (five cycles
apart), and the canceller reads in any other cycle, since the updater has
priority and a canceller read that loses waits for the next cycle. The
canceller reads each word once a line, well ahead of need, and preloads
the next line's first words at most once every ten clocks, so a macro sees
about three accesses in ten clocks. Port 1 is tied inactive. The canceller never sees a word written by the
line that it is cancelling: every read of line ``L`` returns the word as
written by the lines before ``L``.

Interpolator
------------

For replica sample ``n`` in NCO line ``L`` with ``TAPS`` taps (2, 4 or 6):

.. code-block:: text

   q   = P[n] + 471859                  (0.45 word)
   j   = q >>> 20
   m   = (q >> 15) mod 32               (fraction in 1/32 word)
   W_i = T[clamp(j + i, 0, 507)]        for i = 1 - TAPS/2 .. TAPS/2
   tI  = sat16(round12(sum of c_i(m) * W_i.I))     (likewise tQ)

Near the line ends the window repeats the edge words. Each word comes from
the template of its class (on a split line, of its half). The coefficients
are Lagrange weights at the middle of each 1/32 interval, scaled by 4,096:

.. code-block:: text

   u      = (m + 0.5) / 32
   c_i(m) = round(4096 * product over k != i of (u - k) / (i - k))

with ``i`` and ``k`` over the window offsets. model/tables.py writes them
for every allowed ``TAPS`` into rtl/cci_interp_coeffs.vh. The design is
built with TAPS 2.

Gain and remodulator
--------------------

The complex gain ``G = (GI, GQ)`` is the top 16 bits of a 24-bit signed
accumulator per component, ``GI = GI_acc >>> 8``.

.. code-block:: text

   uI = sat18(round14(tI * GI - tQ * GQ))
   uQ = sat18(round14(tI * GQ + tQ * GI))
   r[n] = sat18(round11(uI * cos[n] - uQ * sin[n]))

when the replica is active for sample ``n``, and ``r[n] = 0`` otherwise.
The replica is active when cancellation is enabled (CONTROL), the NCO line
of ``n`` is locked, and every template that the NCO line reads (both of
a split line) is usable.

LMS
---

The LMS adapts ``G`` on one sample per frame, ``n = s + 10k`` for
``k = 0 .. 507``, when the LMS is enabled and the replica of ``n`` is
active. A frame that the next line start cuts still adapts on its first
sample, so two updates can come less than ten samples apart.

.. code-block:: text

   e   = x[n] * 64 - r[n]                (the residual, before rounding)
   a   = round11(tI * cos[n] - tQ * sin[n])
   b   = round11(tI * sin[n] + tQ * cos[n])
   GI_acc = sat24(GI_acc + round_MU(e * a))
   GQ_acc = sat24(GQ_acc - round_MU(e * b))

``MU`` is the LMS shift (register LMS). The residual is taken at the
subtractor, ahead of the point where revision A1's multiplexer lands. An
update from sample ``n`` takes effect for the replica of sample
``n + 64`` onwards. A host write of GAIN sets ``GI_acc = GI * 256`` and
``GQ_acc = GQ * 256`` for the replica from sample ``w + 1`` onwards,
where ``w`` is the next wrap sample, and wins over an update that takes effect at the same sample.
Later updates then apply on top of the written value. The accumulators
reset to the GAIN default.

Sample path and output
----------------------

.. code-block:: text

   y        = x[n] * 64 - r[n]
   out[n]   = sat12(round4(y))
   lock[n]  = replica active for sample n

``x[n]`` is captured at the west edge, carried east by a transport
register, and ``out_data`` and ``out_lock`` change on the second adc_clk
edge after the one that captured ``x[n]``. Counted as the plan counts it
(edges from capture to launch, plus one), the latency is 3 cycles against
the limit of 4. With the replica inactive, ``out_data`` carries the scaled
raw sample ``x * 4``. The raw overrange flag travels with the sample to the
subtractor and is counted in the status register OVERRANGE.

Configuration timing
--------------------

Register values that steer the datapath (CONTROL, CARRIER_INC, LINE_INC,
LINE_LEN, TEMPLATE, LMS, TIMING, CARRIER and GAIN) are copied to shadow
registers at every wrap sample ``w`` and are in effect from sample
``w + 1``.

* Per-sample uses take the value in effect for the sample: cancel_enable
  and lms_enable in the replica-active and LMS rules, and MU.
* Per-line uses take the values in effect for sample ``w + 1`` of the line:
  LEAK and update_enable for the template writes of the frame line that
  starts at ``w`` or ``w - 1``, and both loop enables in the loop updates
  made at ``w``. LINE_INC, CARRIER_INC and LINE_LEN, with the loop
  corrections, govern the NCO steps out of samples ``w + 2`` onwards.
* The loop constants KP, KI_SHIFT, FINE_SHIFT, E0, CKP_SHIFT and
  CKI_SHIFT take the values in effect for sample ``w``, that is those of
  the line that the wrap closes. E0 decides whether a line is good, and so
  the next line's lock and classes, which must be known before the wrap.
* The usability of a line's templates is decided before the line starts,
  with USE_PASSES as in effect for sample ``w``.

A host write therefore takes effect at the first wrap whose
look-ahead processing follows the write's commit, so a write made in
mid-line acts from the next NCO line. The look-ahead processing of a
sample runs ``D`` cycles before the sample is captured, and a write takes
up to about 20 adc_clk cycles from its check byte to the register file,
so a host that needs to know the line at which a write acts must send it
at least 100 samples away from a wrap.

Resets
------

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain. With test_mode high the reset
pins drive the flops directly.

=============== ======================================================
reset           effect
=============== ======================================================
adc_rst_n alone The adc_clk domain returns to its defaults: register
                file, shadows, NCOs, loops, lock, pass counts (all
                templates empty), LMS gain and the sample path.
                Cancellation stops and out_data carries ``x * 4``. The
                link is reset as for msg_rst_n below, and the sticky
                bits adc_reset_seen and link_reset_seen read 1.
msg_rst_n alone The register file and the datapath keep running. Both
                message FIFOs are emptied, the packet parser restarts
                in its hunt state, and link_reset_seen sets.
both            Both of the above.
=============== ======================================================

out_data and out_lock are 0 while adc_rst_n is low and until sample 0
reaches them.

The link is reset as one unit. Either reset pin asserts, asynchronously
and at once, the link reset in both clock domains: both FIFOs' pointers
and their synchronizers, msg_in_ready and msg_out_valid. Because both
sides of each FIFO are cleared together, no side ever sees the other's
pointer move under it (DR-10), and msg_in_ready falls at the same instant
as the logic behind it enters reset (DR-17).
The parser is in the adc_clk domain. On msg_rst_n alone it is cleared
synchronously, two adc_clk cycles after the pin falls, so a register write
is committed whole or not at all. Between the pin and that clear the
inbound FIFO reads as empty, so the parser takes no byte.

The link reopens only when both domains are out of reset. The msg_clk side
raises msg_in_ready once its own link reset is released and it has seen,
through a synchronizer, that the adc_clk side's link reset is released
too. msg_out_valid rises only for bytes that were queued after the reset.

Minimum length. Each reset pin must stay low for at least 80 ns, four
msg_clk periods and 6.4 adc_clk periods, with both clocks running. The
binding need is the synchronous clear of the parser on msg_rst_n, which
must be sampled by two adc_clk edges, with margin for the synchronizer's
setup time. Both clocks keep running through every reset.

No port accepts a transfer while the logic behind it is in reset:
msg_in_ready is low whenever the inbound FIFO or the parser is in reset.
A packet cut by a reset is lost whole. Bytes that the host sends after the
reset are hunted for the next start byte, and the sticky bits tell the host
that the link was reset (DR-12).

Clocks, modes and test
----------------------

======= ======= =================================================
clock   period  clocks
======= ======= =================================================
adc_clk 12.5 ns datapath, template store, parser, register file
msg_clk 20 ns   link side of the two FIFOs and the link handshake
======= ======= =================================================

The clocks are asynchronous. The only crossings are the Gray pointers and
data words of the two FIFOs, the link-ready flag and the synchronized link
reset, each through cci_sync or the FIFO's own read mux. Crossings are
bounded by set_max_delay of 12.5 ns with the hold check removed.

In the func mode scan_en and test_mode are 0. In the shift mode both are
1 and the tester drives both clocks at 25 MHz. Every flop is a scan flop,
each chain holds flops of one clock, and clock gates are
sky130_fd_sc_hd__sdlclkp cells behind cci_clock_gate with SCE on scan_en.
The scan ports stand in the RTL with scan_out tied low, and the chains are
stitched during layout.

Floorplan
---------

The macros fill most of the core, so the logic lives in the channels
between them. They form a three by three grid with the centre slot empty as
the hub. Each macro is 683.1 by 416.54 um.

The plan sized the outline from an estimate of 38,000 cells of 12.1 um2
(0.46 mm2), which at 45% gives a core of about 3.30 mm2, 2,225 by 1,483
um. The first placement of the full RTL (at TAPS 4) put 0.60 mm2 of cells
in it and every region was above 60%, so the channels were widened.

The frozen RTL synthesizes at TAPS 2 to 67,856 cells of 0.434 mm2, so
the planned size is about 68,000 synthesized cells: the area meets the
estimate, and the count is 1.8 times the estimate because the cells are
small (6.4 um2 on average). The synthesis script maps the adders without
the kit's adder cells (the adder map is empty), so no full or half adder
cell is used. ABC's area script then builds the adders' sums, their
Kogge-Stone carry trees and the carry-save trees' full adders from
two-input gates. NAND2 alone makes up 26,907 cells (39.7% of the cells,
23.3% of the area), with 8,011 inverters and 6,662 NAND3, each of 3.75 to
5.0 um2. The 6,663 flops (9.8% of the cells) hold 36% of the area. The
locked limits bound the count at 76,000 cells, twice the first estimate.

The RTL is frozen at commit a855993. Its placement (run r07) holds
0.557 mm2 of standard cells. At 45% utilization and an aspect of 1.5 that
area gives a core of 2,295.7 by 1,530.5 um and, with the 20 um core
margin, a die of 3.677 mm2. The locked limits bound the die at 3.70 mm2.
The outline below meets that bound. The routing strips round the macro
grid carry only the tie and clock nets of the macros' unused port 1, so
they hold no rows and no cells. The channel heights are multiples of the
macro pin pitch (6.9 um) less the macro height's remainder, so that every
macro top edge sits 0.8 um above a multiple of the pitch.

==================== ============================================ ===========
quantity             derivation                                   value
==================== ============================================ ===========
macro area           8 x 683.1 x 416.54 um2                       2.276 mm2
channels             v1, v2 115 um wide; h1 128.56, h2 142.36 um
strips               west, east 10 um; north 8 um; south 4.1 um
core width           3 x 683.1 + 2 x 115 + strips                 2,299.5 um
core height          3 x 416.54 + 128.56 + 142.36 + strips        1,534.1 um
aspect ratio         2,299.5 / 1,534.1                            1.499
die                  core plus 20.24 and 21.76 um margins         2,340.0 x
                     (site and row grid)                          1,577.6 um
die area                                                          3.692 mm2
utilization, placed  0.536 mm2 / (3.528 - 2.276), run r15         42.8%
==================== ============================================ ===========

Utilization is standard-cell area (taps, tree and repair buffers and spare
cells included, fill and decap excluded) over core area less macro area.

Macro orientations keep every port-0 data edge facing h1 or h2, which meet
the hub, and every port-0 side edge facing v1 or v2.

=== ======================== ================================
row macros                   port-0 data edge faces
=== ======================== ================================
R3  banks 0, 1, 2            h2 (R0, west column MY)
R2  banks 3 (west), 4 (east) west faces h1 (MY), east h2 (MX)
R1  banks 5, 6, 7            h1 (MX, west column R180)
=== ======================== ================================

Every port-0 input of a macro that is not tied (addr0, din0, csb0, web0)
is driven by a buffer of its own bank, and every read bit is captured by
its register, on the site nearest its pin outside the 6 um halo. These
600 cells are fixed before the rest is placed, so the nets that cross the
channels end on registers and buffers and never on a macro pin.

Regions
~~~~~~~

The channels meet in four mouths, the squares where v1 and v2 cross h1
and h2. Every net between a channel segment and the hub's cross (the hub
with h1C, h2C, v1M and v2M) passes a mouth, and a unit spread over both
sides of a mouth passes its own nets through it. Each unit is therefore
held to one zone, a channel segment or the hub column, while it is placed.
The placer takes a fence as the bounding box of its zones and counts no
fixed cell or macro inside it, so each fence is one rectangle that holds
no macro and no mouth. The largest unit, u_gain_lms (0.136 mm2), takes the
hub column with the units that talk to most others. The downconverter
fits no single zone and has no fence. It takes h1W and v1S, the zones
that no fence holds, beside the capture in h2W and the slicer in v1M,
while v2S and v2N are kept free during placement. The mouths hold no
cells. The cells of the store and the sample path, the port buffers and
the buffer trees of the reset, test and scan enable nets join the fence
of the zone where their loads lie.

====== ================================================ ============ =======
zone   units                                            size (um)    placed
====== ================================================ ============ =======
h1C,   gain and LMS, line sequencer, template updater,  683 x 687    52%
hub,   timing tracker, read combine
h2C
v1M    sync slicer                                      115 x 417    44%
v2M    registers                                        115 x 417    42%
h1E    interpolator                                     683 x 129    53%
h2E    remodulator, output stage                        683 x 142    41%
h2W    ADC capture, carrier NCO, carrier tracker        683 x 142    55%
v1N    packet port and FIFOs                            115 x 417    38%
h1W,   downconverter (no fence)                         683 x 129,   53%,
v1S                                                     115 x 417    52%
v2S,   spare clusters, tree and repair buffers          115 x 417    under 1%
v2N
====== ================================================ ============ =======

The placed figures are cell area over zone area in run r15, before the
spare clusters and the clock tree.

The fenced placement is the first placement of logic that the plan's
region table gives, not the last. Inside the fences the global placement
stops at an overflow of 0.194 and leaves the units packed: 637 bins of
13.8 um with 200 pins or more (run r18; run r13's placement, whose
detailed route converged, had 95), and a first detailed route that still
had 19,710 violations after eight iterations. Spreading the units inside
their fences, by padding or by the routability mode, lengthened the
wires until the first global route overflowed (runs r25, r30, r32 and
r34). The flow therefore places the design a second time, without fences,
from the fenced positions (flow/spread.tcl): every cell padded by one
site on its right, in global placement and legalization, a target
density of 0.66 (the padded cells fill 60.7% of the free area), the
macro pin cells on signal nets locked so that they stay within reach of
their pins. Until run r54 this placement ran the routability mode at a
target density of 0.58; its congestion estimate counted about two thirds
of its tiles over on every placement and raised the target density as
it inflated cells, and on the repaired RTL it left the carrier tracker
and the line sequencer packed to 58 to 70% of their areas, where the
detailed router did not converge (runs r53 and r54). Density then moves cells
out of the zones, and v2, which the fenced placement leaves at 18%, takes
the hub's overflow, as the region table has it. check_floorplan holds the
first placement to the zones (at least 95% of each unit's cell area) and
reports the final shares, which have no limit:

====================================== =========== =========================================
units                                  zones       final placement (run r37)
====================================== =========== =========================================
gain and LMS, line sequencer, template h1C, hub,   73.9% in the zones, the rest in v2
updater, timing tracker                h2C
sync slicer                            v1M         55.1%, the rest in the hub
registers                              v2M         none; 69.8% in the hub, the rest in h2C
                                                   and v1
interpolator                           h1E         80.3%, the rest in the hub and v2
remodulator                            h2E         87.6%, the rest in v2N
carrier NCO and tracker                h2W         75.7%, the rest in v1M and v1N
packet port                            v1N         95.1%
====================================== =========== =========================================

The second placement spreads the dense bins (75 of 200 pins or more, none
of 250) for 1.5% more wirelength than the fenced one, its global route
has no overflow, and its first detailed route converges (runs r35 and
r37). What crosses the mouths is in the table below.

Channel traffic
~~~~~~~~~~~~~~~

The table gives, from run r37's global route (the second placement), the
nets whose guides pass each channel segment and mouth, with the units that
drive most of them, and the tracks that the area offers across its height
(met1, met3, met5) and along its width (met2, met4) after the router's
layer adjustment (0.35, 0.25, 0.1, 0.05 and 0.05 on met1 to met5). Run
r18's column is the fenced placement alone, and run r14 had the same
outline without fences or a fenced first placement.

========= ============= ======= ======= ======= ==============================================
area      tracks        nets    nets    nets    largest units (run r37)
          across/along  r37     r18     r14
========= ============= ======= ======= ======= ==============================================
h1W       450 / 1,818   6,322   6,563   5,267   downconverter 5,685, top 329, store 268
h1C       450 / 1,818   6,863   8,779   7,707   gain and LMS 2,962, updater 2,013, store 674
h1E       450 / 1,818   5,990   6,872   7,615   interpolator 5,152, top 499, gain and LMS 154
h2W       499 / 1,818   5,350   7,284   6,197   carrier NCO 3,247, carrier tracker 1,509, top 367
h2C       499 / 1,818   5,540   7,488   6,388   gain and LMS 4,367, top 480, store 354
h2E       499 / 1,818   8,393   6,470   5,192   remodulator 5,666, gain and LMS 1,750, sample path 339
v1S       1,463 / 305   2,691   2,820   2,271   downconverter 2,389, top 238, store 34
v1M       1,463 / 305   4,344   3,831   3,441   sync slicer 2,115, carrier tracker 1,148, registers 632
v1N       1,463 / 305   2,606   1,777   2,306   packet port 1,433, carrier tracker 782, top 256
v2S       1,463 / 305   2,798   131     3,372   gain and LMS 1,795, interpolator 770, top 161
v2M       1,463 / 305   4,216   2,276   3,914   gain and LMS 3,705, top 374, interpolator 37
v2N       1,463 / 305   3,019   115     2,618   gain and LMS 2,578, top 214, remodulator 189
hub       1,463 / 1,818 21,799  25,386  25,495  gain and LMS 6,258, line sequencer 6,191, timing tracker 4,029
mouth1    450 / 305     443     428     577     top 212, downconverter 142, store 61
mouth2    499 / 305     519     388     668     top 170, carrier tracker 165, registers 73
mouth3    450 / 305     535     346     585     top 255, gain and LMS 183, interpolator 57
mouth4    499 / 305     515     381     603     gain and LMS 279, top 154, store 61
========= ============= ======= ======= ======= ==============================================

"top" counts the buffers of the reset, test and scan enable trees and of
repair, which carry no unit's name. mouth1 and mouth2 are v1's crossings
of h1 and h2, mouth3 and mouth4 v2's. The second placement lets 3 to 55%
more nets through the mouths than the fenced one, 8 to 23% fewer than run
r14's placement without fences, and spreads the hub's load over v2. Run r37's global route ends with no gcell over capacity, and one net
routed over three times its pins' half-perimeter plus 200 um (net12848,
1,815 um for pins 519 um apart). Run r18's ended with 26 gcells one
track over and 20 such nets.

Clock tree and power grid
-------------------------

adc_clk enters on the west edge level with h2 and runs a trunk to the hub,
from which the tree serves the channels. The macro clock pins hang on the
register tree. Targets at the slow corner: insertion delay at most 3 ns,
skew at most 0.3 ns between registers, and port registers within 0.3 ns of
their mean. msg_clk has a small tree at the north end of v1.

The branch drivers stand at the hub, except where a group's net would
span more than 1,250 um from the hub: such a driver stands half way along
the channel to its group, and the far drivers of one channel segment share
a clkinv_8 of their own at the hub, so that the long wire is split between
two stages that the tree already has. Each branch driver and clock gate
fed from the hub (a head) has a delay chain in front of it, chosen at the
tree stage on placement wires so that the heads' sinks arrive together. The global route routes the clock nets
above the leaves first, on an empty grid. The global router does not hold
those nets to the clock's layers (met3 to met5), so the stage then raises
each of their met1 or met2 guide segments longer than two gcells to met3
or met4, keeping the old layer and the layer between at its two ends. The
detailed router then routes the branches on met3 and met4. The repair
rounds after detailed routing measure each head's latest sink on the
extracted wires and give a head that is later than 2.97 ns faster cells in
its chain.

The first global route sends some signal nets round the die through the
routing strips. The stage's repair leaves those nets alone, since their
route is about to change: its electrical repair may not edit them, and its
timing repair leaves out the paths through them, which the repair rounds
after detailed routing time on the straightened route. After the final
route the stage gives every
such net new guides through the channels, from its driver to each sink.
A leg that runs along a channel takes one of the channel's lanes, three
gcells apart across its width, each lane costing more for every
straightened leg already on it: on the channel's centre line alone, run
r54's 145 such nets shared one corridor of v1, where 952 of its detailed
route's last 7,560 violations lay. The repair rounds and the closing ECO keep those guides, and the nets that
they route again are straightened anew.

The grid has met1 followpins, met4 straps in the channels and the hub, met5
straps across the whole core and over the macros, and a core ring on met4
and met5, fed only at the ring. The static drop limit of 3% per rail holds
at the workload's power with 4 mW added for each macro.

Closing ECO
-----------

After the two repair rounds, one ECO stage on the routed database
(flow/eco.tcl) takes the last violations, following the rounds of
``signoff help closing``, section ECOs: only new cells are placed, every
other cell is locked, and only the nets at new cells lose their wires
and are routed again. It reads the second round's extracted parasitics.

- Slew: each signal net with a pin at 85% of the 0.75 ns limit or more
  gets repeaters (buf_16) spaced about 350 um apart between its driver
  and its sinks' centre. Each repeater goes to the place in the
  channels, off the macros, their 10 um halo and the routing strips,
  whose distances to the driver and to the sinks come nearest to its
  share of the way. A net shorter than 175 um gets one buffer (buf_8)
  beside its driver instead, since its slew comes from the driver.
- Clock nets get no repeater in the ECO: a repeater delays its branch's
  sinks against the rest of the tree, and the tree stage owns the
  branches' balance.
- Antennas: up to three rounds of diodes on the nets that still break a
  rule, each routed again inside an incremental global route.
- The incremental global routes weigh each layer's resistance when they
  assign layers. The long nets that go round the die through the routing
  strips then take upper layers where they can.

The stage fails if the router leaves a violation.

Timing budgets
--------------

========================================= ==================================
path                                      budget at ss_100C_1v60
========================================= ==================================
adc_data, adc_ovr to the capture register 12.5 - 8.1 - 0.375 - 0.73 = 3.3 ns
output register to out_data, out_lock     12.5 - 5.6 = 6.9 ns
transport and subtract stages             1.5 ns of slack kept for A1
template write enable                     1.5 ns of slack kept for A1
macro dout0 to its capture flop           half a cycle, 2 ns of slack kept
multiplier stage                          about seven full-adder levels
message link                              20 - 9 = 11 ns
crossings                                 set_max_delay 12.5 ns
========================================= ==================================

Expected performance
--------------------

These figures come from the reference model (model/figures.py) with the
register defaults and TAPS 2, on the stimulus of model/stimulus.py: an
NTSC interferer with a 7.5 to 100 IRE picture and 20 IRE chroma on the
45.75 MHz carrier, a weaker 8-VSB signal and noise. They are the model's,
and the bench holds the design to the model on every cycle, so they are
also the design's on this stimulus. Cancellation is the interference power
over the residual power on samples with out_lock high.

======================================== ===========================
figure                                   value
======================================== ===========================
active lines, classes 0 and 1            21.0 dB
blanking lines, classes 2 and 3          33.4, 33.6 dB
equalizing lines, classes 4 and 5        33.2, 32.9 dB
vertical-sync lines, classes 6 and 7     33.1, 33.5 dB
split lines of field 2                   24.3 to 36.8 dB
all locked samples, 1,100 lines          20.1 dB
same, carrier 50 Hz off the NCO (DR-3)   20.1 dB, every class within
                                         1.8 dB of the 0 Hz figure
workload case, TAPS 2, 4 and 6           19.9, 20.0, 20.1 dB
chroma band 3.0 to 4.2 MHz, active lines 1.5 dB
sync edge over 1,084 locked lines (DR-2) mean 23.6 quarter words
                                         (E0 24), drift 0.05 quarter
                                         word per 1,000 lines
line ends, words 0 to 2 and 504 to 507   30.9 to 37.0 dB
time to timing lock, 32 start phases     9 to 98 lines, median 42
======================================== ===========================

Chroma is cancelled by under 2 dB, and it limits the active lines to
about 21 dB. The decimation filter passes 0.35 of the 3.58 MHz
subcarrier, and the interpolator works at 0.45 of the template rate,
where no allowed number of taps restores it. The grid alignment of DR-1
removes the loss from the sliding grid, but chroma cancellation needs a higher
template rate or a compensating interpolator, neither of which the eight
512-word macros allow. This is an open limitation of the architecture.

The window repeats the edge words at the line ends. Word 507 and the four
or five samples after it still see the end of the picture's fall to the
porch, so they cancel to 26 to 31 dB, above the 21 dB of the active line.

Operating bounds
----------------

The design is exact to this specification for NCO lines longer than five
samples.

Once locked, the line NCO steps LINE_LEN words per station line, so the
line increment settles at LINE_LEN over the station's line length in
samples (0.1 word a clock, 104,858 LSB, for NTSC at 80 MHz and the default
LINE_LEN). A line is sure to be measured only while its increment is at
most 105,973 LSB, since above that frame 479 can end less than 40 samples
before the deadline at phase 489 words, and templates are written only at
increments of at least INC_WRITE_MIN (section Template store and
updater). LINE_LEN must therefore be less than 0.5% below and at most 1%
above the station's line length in samples divided by ten, which the
default (508.446 words) meets.

After reset the increment is LINE_INC itself until lines are measured,
so LINE_INC must meet the same bound. The block then acquires and cancels when
LINE_INC is within 16 KP LSB (128 LSB at the default KP) of the settled
increment. Before the loop pulls in, only its proportional term moves the
increment, since the integrator holds while the sync edge is more than
four words from E0, and that term keeps the edge within four words only
up to that offset.

Revision A1
-----------

A1 is a metal-only change of the routed A0 database. Its RTL is the frozen
A0 RTL with the patch eco/silba_cci_a1.patch applied, which the make
target a1-rtl does on a copy. Both changes are built from spare cells
only, each from fewer than 30 gates. Nothing is added, moved, resized or
removed, and only mcon, met1 to met5 and their vias change. Every rule of
A0 holds in A1 except the two below, so a stream without overrange gives
the same outputs, registers and templates in both revisions.

Raw sample on overrange
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   out[n]  = x[n] * 4                    if ovr[n] = 1
   out[n]  = sat12(round4(y))            otherwise (as in A0)
   lock[n] = replica active for sample n (as in A0)

An overranged sample leaves the block as the scaled raw sample, which is
the value A0 gives for that sample with the replica at zero. The select
sits ahead of the output register (cci_sample_path, on the transport
register's flag), so the latency stays 3 cycles. out_lock does not change:
it still says whether a replica was active for the sample, whether or not
it was subtracted. The LMS residual ``e`` is taken at the subtractor,
ahead of the select, so gain adaptation is the same as in A0 for the same
inputs.

Template writes stopped for the rest of a line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The updater holds one more flop, the line overrange flag
(line_overrange in cci_template_updater), built from a spare scan flop
that already sits on an adc_clk leaf and in a scan chain. The flag is set
by a template write that is due for a decimated sample with
``dovr[k] = 1``. It is cleared when word 0 of the next frame line arrives
from the decimator (on every line, whether or not that line writes), and
adc_rst_n resets it to 0. The write strobe that reaches the store and the
pass count is

.. code-block:: text

   write[k] = write due for word k and dovr[k] = 0 and line overrange flag = 0

so the first overranged template sample of a line and every later write of
that line are suppressed, and the next line writes normally. Words written
before the stop keep their new values. A suppressed write leaves port 0
free in its cycle, and a waiting canceller read may take it. The updater
still reads every word of a line whose writes were stopped, so the fine
term is computed as in A0.

The pass count counts the gated strobes, and a pass completes only with the
write of word 507. A line whose writes were stopped therefore never counts
(DR-11). A template whose first pass was cut short keeps a pass count of
0, so it is not usable, and its next written line is a first pass again
(``T' = D[k]`` for every word).

Registers in A1
~~~~~~~~~~~~~~~

OVERRANGE keeps its A0 meaning. Bits 15 to 0 count overranged ADC samples,
and bits 31 to 16 count the template writes that are due with
``dovr[k] = 1``, taken ahead of the gate, so every suppressed write whose
own flag is set is counted while those suppressed only by the line flag
are not. STATUS, PASSES and the other registers have their A0 meaning, and
PASSES shows the gated counts. The interface specification, section
Revision A1, lists what is seen at the ports.
