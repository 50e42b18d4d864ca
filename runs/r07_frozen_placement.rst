R07: placement of the frozen RTL, and a global route that overflowed
=====================================================================

Run: `make place place-report` on commit a855993, then the stages after
placement as they stood at commit 71e70af, with 6 threads.

LMS operand registers
---------------------

Run r05 missed setup after global route by 0.668 ns on one path through
the LMS engine:

.. code-block:: text

   u_gain_lms/u_lms.phase[9]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   ...
   u_gain_lms/u_lms.rows_carry[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                    -0.668   slack (VIOLATED)

The phase register chose the multiplier's operands (a three-way select,
buffered to 19 partial-product rows), and the product rows then reduced
them in the same period. The selected operands are now registered, and
every step after the multiplier moves one phase later. The engine's
commits keep their cycle, so the outputs are unchanged: the bench passes
all eight runs, and coverage is 99.4% of lines and 98.4% of branches.

Synthesis and placement
-----------------------

================================ ============ ============
figure                           r04c         r07
================================ ============ ============
cells at synthesis               65,685       67,864
standard-cell area at synthesis  426,145 um2  434,290 um2
u_gain_lms cells                 19,405       21,584
placed cell area                 544,769 um2  556,802 um2
utilization                      42.0%        43.0%
setup ss, placement parasitics   +0.859 ns    +1.474 ns
setup ss, global-route estimate  -0.472 ns    -3.817 ns
global-route overflow            334          1,049
================================ ============ ============

The LMS engine grew by 2,179 cells, more than its 37 new flops: with the
registers between the select and the rows, synthesis maps the rows' full
adders as NAND trees (1,635 more nand2 cells, 391 fewer xor2). The worst
path at the global-route estimate is one net of 0.687 pF behind a buf_2
(5.2 ns slew) from the LMS step queue to delta_i_due, which repair after
the tree buffers. All regions stay under 60% (hub 56.6%).

Global route
------------

The stages after placement ran to global route, which stopped:

.. code-block:: text

   Total          1061701        533415           50.24%             9 /  3 / 731
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 725 overflowing resources in the report, 569 lie in gcells of zero
capacity at the west edges of banks 2, 4 and 7, around the junction of v2
and h2 (x 1,600 to 1,800 um, y 900 to 1,300 um), where routes from the
LMS step queue in v2 reach the output stage at the east end of h2. The
wirelength was 5.03 m against 4.34 m in run r06 on the older placement.

A global route alone on the same database, with the layer adjustments
lowered from 0.2, 0.2, 0.1, 0.1, 0.1 to 0.1, 0.1, 0.05, 0.05, 0.05 (met1
to met5), ended with 54 overflows and 4.75 m of wire. The flow now uses
those adjustments, the first route of the stage may end with overflow
(it only gives repair its parasitics), and the final route's overflow is
counted and left to the detailed router.

Other findings on this run
--------------------------

* Clock slew: the clock gates (sdlclkp_1) in u_registers drove their
  subtrees' root buffers with 1.48 ns of slew at ss against the 0.75 ns
  limit. Every gate is now sdlclkp_4.
* Routing strips: after the spare and stitching stages 313 logic cells
  stood in the routing strips, because the strips' blockages are soft.
  Every legalization after placement now closes them.
* Macro clock pins: the stage that hangs the macro clock pins on register
  leaves looked only at a leaf net's own driver to tell gated leaves, and
  put u_bank_0 clk0 behind the shadow-register clock gate and u_bank_1
  clk0 behind the carrier-increment gate. It now follows each leaf up to
  the port.

The clock tree was reworked in trials on the r05 database (sink
clustering, the register tree joined to the root, small gated subtrees
driven by their gate, the last level shared out, clock wires estimated on
met3 and met4):

======================== ============== ==============
figure at ss, placement   r05 tree       new tree
======================== ============== ==============
mean insertion            3.955 ns       3.261 ns
worst branch from mean    0.433 ns       0.197 ns
port registers            0.190 ns       0.123 ns
clock buffers             708            364
worst clock-pin slew      1.48 ns        0.575 ns
======================== ============== ==============

On the r07 placement the same script gave 3.333 ns, 0.247 ns and 0.225 ns.
The 3 ns insertion target is still missed: the trunk from the west-edge
pin and the root take 1.2 ns, and seven stages of clkbuf_16 at 0.4 to
0.6 ns each follow.
