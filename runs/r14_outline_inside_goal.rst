R14: the outline inside the 3.70 mm2 goal
=========================================

Run: the flow of commit 1dd93ce with the macro pin cells made movable
again after global placement (see below), from synthesis to the global
route, without unit fences. Place on 4 threads (1,029 s), the tree and
global-route stages on 4 threads (global route 1,620 s).

Outline
-------

The locked limits bound the die at 3,700,000 um2. Run r12's die was
3,801,069 um2: its routing strips were 16 to 18 um wide and held rows,
taps, the macro pin ties and the spare clusters that served them, and the
channel heights that the macro pin pitch rounds up took the rest. The
strips now carry routing only and hold no rows, so they shrink to 10 um
(west, east), 8 um (north) and what the lowest macro row leaves at the
south once its top edge sits on the pin pitch (4.1 um). h2 loses one pin
pitch against run r12 (142.36 um, two pitches taller than h1).

============== ===================== =====================
figure         run r12               run r14
============== ===================== =====================
die            2,356.1 x 1,613.3 um  2,340.0 x 1,577.6 um
die area       3,801,069 um2         3,691,616 um2
core           2,316.1 x 1,569.4 um  2,299.5 x 1,534.1 um
aspect         1.476                 1.499
channels       v 115, h1 128.6,      v 115, h1 128.6,
               h2 156.2 um           h2 142.4 um
placed         41.0%                 43.6% (545,170 um2)
============== ===================== =====================

The ties of the macros' unused port 1 now stand on the nearest channel
site and reach their pins through the strips, and the spare grid puts no
cluster there: check_floorplan finds no cell in the strips.

Macro pin cells
---------------

Every port-0 input that is not tied (addr0, din0, csb0, web0: 43 a bank)
gets a buf_4 of its own, and every read bit keeps its capture register;
both are set on the free site nearest the pin, outside the halo, before
global placement (344 buffers, 256 captures). They are fixed while the
rest is placed. A first run left them fixed through repair, which resized
54 capture registers into the taps beside them: the spare stage's
placement check stopped with DPL-0033 (54 overlaps). They are movable
again from the first repair on, and check_floorplan finds all 600 within
25 um of their pins after placement.

Global route
------------

.. code-block:: text

   global route after repair: setup ss worst -0.690 ns tns -4.377 ns, hold ff worst -0.267 ns tns -3.256 ns
   final global route overflow: 17
   MISS  33 nets routed over 3 times their pins' half-perimeter plus 200 um
   MISS  region hub density 60.2% of 284538 um2, limit 60%

Against run r12's global route (old outline): overflow 2, setup -0.547 ns,
hold -0.149 ns. The gates before detailed routing fail on all four counts,
so the run was not routed further. Of the 33 detours, 21 are repair
buffers' nets at the top level, 5 in u_line_sequencer, 3 in u_gain_lms
and three gated clock nets of u_registers. The placer spread u_gain_lms
over six zones (hub 32, h1E 37, h2E 35, v2M 14, v2N 10, v2S 5 k um2) and
u_interpolator over h1C, v2S and the hub, so their own nets cross the
mouths of v2. Standard-cell area grew from 545,170 um2 placed to 596,830
um2 (47.7%) by the global route's repair.

The congestion picture (doc/images/congestion_r14.png, drawn by
scripts/congestion_map.tcl from the guides: blue empty, green, yellow, red
full, white over) shows the hot spots in v2 north, in h2 on both sides of
the hub and in h1 east.

Channel traffic (scripts/channel_traffic.tcl, nets whose guides pass each
area by driving unit; tracks across are on the horizontal layers, along on
the vertical ones, after the global route's adjustment):

.. code-block:: text

   area      tracks across/along  nets  largest units
   h1C         554 /  2041         7707  u_interpolator 2750, u_gain_lms 1869, u_downconverter 1254
   h1E         554 /  2041         7615  u_gain_lms 7143, top 291, u_store 140
   h2E         613 /  2041         5192  u_gain_lms 4513, top 363, u_store 254
   v2S        1799 /   343         3372  u_interpolator 2212, u_gain_lms 952, top 161
   v2M        1799 /   343         3914  u_gain_lms 1737, u_remodulator 1247, top 363
   v2N        1799 /   343         2618  u_gain_lms 1159, u_line_sequencer 1082, top 298
   mouth3      554 /   343          585  u_gain_lms 276, top 208, u_interpolator 56
   mouth4      613 /   343          603  u_line_sequencer 191, top 177, u_gain_lms 154

Not run: detailed routing and sign-off, since the gates failed.
