R01: reference model does not lock on the first specification
===============================================================

Run: model/make_cases.py and model/figures.py on the first specification
(commit 2a51837), interferer on the default 45.75 MHz carrier, no RTL.

What was seen
-------------

The model never reached timing lock in 60 lines of the workload stimulus.
With the interferer alone, the decimated envelope read 6,500 to 10,600 on
the front porch and 8,900 to 14,400 on the sync tip, so no threshold
separated them. The blanking level, which then set the threshold, updated
only on lines with at most 128 words above a threshold that started at
half the tip, and stayed at 0 on any picture darker than about 40 IRE.
The timing loop acted on false edges before the levels settled and moved
the line NCO by about 20 words a line.

Diagnosis
---------

The ten-sample frame sum passed the mixing image at 11.5 MHz only 13 dB
down, and the image folded into the band. The threshold and the lock rule
depended on levels that could not settle, and line phase 0 with the sync
edge at word 12 lay at the end of the picture rather than in the porch.

Fix
---

The decimator became a 28-tap FIR of three cascaded ten-sample sums, at
least 39 dB down on the image. The threshold follows the tip alone, the
timing loop waits until eight level updates have been made, the edge
moved to word 6 in the middle of the front porch, and the lock window
widened to two words. Later rounds added the measurement deadline, the
dead-zone pull, the anti-windup, KP 8, the threshold at 13/16 of the tip,
template writes only after a good line, the direct tip load and the
eight-line settle wait before lock (specification, sections Sync slicer,
Line sequencer and Timing tracker).

============================ ================ ================
figure                       first spec       commit 6e2560b
============================ ================ ================
lock in the workload         none in 60 lines line 17
time to timing lock          no lock          9 to 98 lines
active-line cancellation     none             21.2 dB
vertical-sync classes        none             32.9, 33.1 dB
============================ ================ ================

Not solved: chroma is cancelled by only 1.7 dB, because the FIR droops
to 0.35 at 3.58 MHz (specification, section Expected performance).
