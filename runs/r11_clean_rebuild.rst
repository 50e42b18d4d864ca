R11: the route in sessions of its own, and a whole rebuild from a clean checkout
===============================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
0fe9d67 with an empty build folder: synthesis, placement on 8 threads,
the stages after it on 12, GDS, views, the sign-off command and the own
checks, in 7,080 seconds (1 h 58 min). The clone's folder has no locked
limits beside it, so the command reported its lock check as not
applicable there; the figures of its other checks are below. The flow differs from run r10's by three commits:

* 8d1ed51: the first detailed route writes its database and only then
  extracts; the repair runs in a stage and session of its own on those
  parasitics (no extraction touches the wires before a router reads
  them); repair on extracted parasitics keeps out the weakest buffers,
  sizes and swaps pins only for setup, and buffers the nets that it made
  again on placement estimates;
* d85e7b5: the global route gives the 1% of nets of worst slack
  precedence while congestion is negotiated;
* 0fe9d67: ``make signoff`` passes SIGNOFF_FLAGS to the command.

Trials before the run
---------------------

Each trial ran on three spare threads beside the other work, on run
r10's databases, and was stopped once it had shown what it was for.

Repair on extracted parasitics. A repair_design on run r10's first routed
database, with that database's extracted parasitics read back, inserted
89 buffers, 55 of them clkbuf_1 and 7 clkbuf_2. Every net that it made
reported no wire capacitance (``report_net``), so each new buffer was
sized for an ideal wire. An example:

.. code-block:: text

   === wire19406 sky130_fd_sc_hd__clkbuf_1 847581 1532006
   Net net19405
    Pin capacitance: 0.00-0.00
    Wire capacitance: 0.00
   Load pins
    u_gain_lms/u_lms.result[21]$_DFFE_PP_/D input (sky130_fd_sc_hd__sedfxtp_1) 0.00-0.00 (1477, 1078)

The driver stands at (848, 1,533) um and its load at (1,477, 1,078) um.
In run r10 the same mechanism gave the worst slew (wire19449, a clkbuf_1
at 5.2 ns of slew on 286 fF, which also made scan_out[9] miss by 1.145
ns in func mode) and the worst setup path (wire19412, a clkbuf_2 on
0.255 pF).

Patches. On run r10's first routed database (3,755 patch shapes on 2,954
nets), check_antennas left every patch in place, and repair_antennas
left them on every net but those that gained a diode (3,565 on 2,802
nets after 1,264 diodes).

The repair stage in a session of its own (commit 8d1ed51), on run r10's
first routed database and the parasitics extracted from it, 3 threads,
up to the router's first iteration:

.. code-block:: text

   nets with new antenna diodes: 459
   electrical violations after repair on extracted parasitics: 145 slew, 2 capacitance (the new nets counted without wire)
   electrical violations after repair on placement estimates: 0 slew, 0 capacitance
   repair: 129 cells added, 0 removed, nets routed again: 2424
   nets whose wires end on an extension point, routed again: 973
       Completing 30% with 6435 violations.

Setup repair by sizing and pin swaps took the worst slack at ss from
-3.387 ns (after the electrical repair) to -1.266 ns on
u_line_sequencer/start_early_limit[31], before the new nets were routed.

Global route with critical nets. groute.tcl with ``-critical_nets_percentage
1`` on run r10's tree database, 3 threads:

.. code-block:: text

   global route: setup ss worst -8.059 ns tns -220.479 ns, hold ff worst -0.434 ns tns -0.775 ns
   global route after electrical repair: setup ss worst -4.126 ns tns -58.119 ns, hold ff worst -0.111 ns tns -0.133 ns
   final global route overflow: 2
   antenna nets at global route: 641
   global route after repair: setup ss worst -0.547 ns tns -4.447 ns, hold ff worst -0.149 ns tns -2.043 ns

against run r10's -3.797 ns (tns -38.869 ns) and hold -0.087 ns after
repair. The first route ended without overflow (run r10: 87). The worst
path is still u_line_sequencer's, now without a detour: its largest net
is place11012's, 0.508 pF.

Spare flops kept from resizing, tried and dropped. Repair upsizes spare
flops in the routing strips that drive long scan connections (run r10:
7 to sdfrtp_2 and 1 to sdfrtp_4 at the scan stage, 3 and 12 after the
tree's repair, 4 and 15 in the final database), and the legalizer then
moves them out of the strip, up to 705 um (spare_162_flop_1 from x 2,323
to 1,615 um). A dont_touch flag on the spare flops from the tree's repair
on stopped repair_design with RSZ-3006: it could not buffer a net whose
load pin is on a dont_touch cell (spare_162_flop_1/SCD). The flag was
taken out again before the run.

A first start of this run's route on the flow of commit 8d1ed51, in
build/flow, was stopped after its first detailed route: that route's
database was byte for byte run r10's (the same global route and
commands, 12 threads), which shows the stage repeats exactly.

Synthesis to the tree
---------------------

The synthesized netlist is run r10's but for the source paths in its
attributes. Placement: setup at ss +0.82 ns with placement parasitics, as
in run r10. The spare stage placed 168 clusters (3.63% of cell area) and
the tree the same 463 branches: mean arrival 3.493 ns at ss, worst branch
0.534 ns off, port registers within 0.205 ns.

Global route
------------

.. code-block:: text

   global route: setup ss worst -8.059 ns tns -220.479 ns, hold ff worst -0.434 ns tns -0.775 ns
   global route after electrical repair: setup ss worst -4.126 ns tns -58.119 ns, hold ff worst -0.111 ns tns -0.133 ns
   final global route overflow: 2
   antenna nets at global route: 641
   global route after repair: setup ss worst -0.547 ns tns -4.447 ns, hold ff worst -0.149 ns tns -2.043 ns

The figures are those of the 3-thread trial above. The stage took 1,132
seconds (run r10: 551).

First detailed route
--------------------

Thirteen iterations, 0 violations left, 2,378 seconds:

.. code-block:: text

   iteration   0      1      2      3      4     5    6    7    8    9    10   11   12
               81850  56063  54295  11662  2526  923  487  273  213  171  40   1    0

   detailed route: setup ss worst -1.278 ns tns -21.020 ns, hold ff worst -0.148 ns tns -2.076 ns
   electrical violations after detailed route: 325 slew, 18 capacitance
   antenna nets after detailed route: 448

Run r10's first detailed route gave -5.307 ns at this point.

Repair stage
------------

In a session of its own (1,334 seconds):

.. code-block:: text

   nets with new antenna diodes: 448
   electrical violations after repair on extracted parasitics: 150 slew, 4 capacitance (the new nets counted without wire)
   electrical violations after repair on placement estimates: 0 slew, 0 capacitance
   repair legalization: 22 cells moved more than 50 um, farthest 711.1 um: spare_138_flop_1 (sky130_fd_sc_hd__sdfrtp_2) from 22.54 1555.84 to 728.18 1550.4
   repair: 112 cells added (buf_6 40 clkbuf_4 21 buf_4 5 dlymetal6s2s_1 24 clkdlybuf4s18_1 1 clkbuf_8 2 buf_12 7 dlygate4sd3_1 9 buf_8 3), 0 removed, nets routed again: 2205
   nets whose wires end on an extension point, routed again: 974
   routing round 1: router violations left 0, antenna nets 149
   antenna round 1: nets with new diodes routed again: 149
   routing round 2 failed, the database of round 1 stands: detailed route stopped with DRT-0352, and the log names no net to route again

1,261 diodes went in for the 448 antenna nets. repair_design found 734
slew and 47 capacitance misses, resized 559 cells and inserted 93
buffers; setup repair by sizing and pin swaps took 43 failing endpoints
to 2 (worst +0.016 ns on the estimate, with the new nets counted without
wire); 10 hold buffers. No clkbuf_1, clkbuf_2, buf_1 or buf_2 went in.
The route of round 1 reached 0 violations in 14 iterations:

.. code-block:: text

   iteration   0      1     2     3     4    5    6    7    8    9    10   11   12   13
               25713  6987  5645  1201  354  218  182  170  170  122  42   39   39   0

The second round (591 diodes on the 149 nets that round 1 left broken)
stopped at the router's start with ``[ERROR DRT-0352] Input route guides
are congested.``, and the stage kept round 1's database. Its figures
after repair were therefore not written; the sign-off run gives them. The
same diodes, with the global route's incremental mode around them, then
routed in a session of their own on this run's routed database (3
threads, on the spare cores) without that error: 8,530 and then 1,030
violations after its first two iterations.

Final database
--------------

77,951 logic cells (591,544 um2), 17,211 taps, 1,261 antenna diodes,
122,501 fill cells and the eight macros.

Sign-off
--------

SIGNOFF FAIL. 21 checks pass: design, size, bench, structure, grid,
placement, crossings, macros, equiv, parasitics, corners, coverage,
exceptions, constrained, sdc, gatesim, rtl, mutants, power (138.2 mW at
tt), ir (VDD 0.351%, VSS 0.328%) and goals.

=========== ======= ====================================================
check       result  figure or first item
=========== ======= ====================================================
routing     fail    0 opens of 77,162 nets, 0 shorts, 0 rule
                    violations; it fails only because the pending row
                    silba_cci:routing has nothing under it
drc         fail    236 KLayout rules, no marker; fails only on its
                    empty pending row
lvs         fail    218,932 instances, 78,800 nets and 82 ports
                    compared, 0 opens, 0 shorts; fails only on its
                    empty pending row
antenna     open    149 nets (first net15189 on met2 at place15189/A,
                    ratio 508.29 against 400)
slack       open    setup -0.772 ns at ss (u_remodulator/sin_delay[121]
                    to rows_11[104]), 21 of 14,993 endpoints, 6.203 ns
                    in all; scan_out[9] +2.930 ns; hold +0.087 ns at ff
electrical  open    185 slew pins over 0.75 ns at ss (worst
                    u_gain_lms/place11931/A 5.506 ns), 15 over
                    capacitance (worst u_gain_lms/_26559_/X 510.6 fF
                    against 140.1)
clocks      open    clock pin slew 439.62 ps at tt on 41 of 6,999 pins
                    (first spare_160_flop_0/CLK)
=========== ======= ====================================================

The worst slew and capacitance pins stand where v2 meets h1 beside the
corner of bank 4: u_gain_lms/_26559_ (an xor2_4 at 1,613, 579 um) drives
two loads at 1,681, 519 um, about 130 um away, through 510.6 fF, so its
route runs well over a millimetre; u_gain_lms/_26587_ at 1,593, 590 um
drives place11931 at 1,685, 533 um. Their routes were not drawn out in
this run.

Own checks
----------

Each rejects its bad input.

* Spares: 168 clusters, 3.42% of cell area, every region's farthest cell
  within 69 um but the strips, where 33 cells (farthest
  u_store/u_bank_2.u_macro_111) lie beyond 75 um.
* Scan shift passes on all 16 chains (4,457 bits over 716 cycles); the
  four-state reset simulation passes.
* Clock report at ss, func and shift alike: adc_clk insertion 4.575 ns
  (mean 3.753), skew 1.126 ns, port registers within 0.219 ns; clock pin
  slew 0.809 ns on u_store/u_bank_2.u_macro/clk1 (2 of 8,276 pins over
  0.75 ns). msg_clk meets every figure.
* Floorplan: utilization 45.4%; v1 62.6% against 60% (hub 56.5, h1
  54.3, h2 46.8, v2 52.2%); 261 cells other than taps and ties in the
  routing strips.

Causes and next steps
---------------------

* The router's patches are kept, and the first round's route converged:
  the routing, DRC and LVS checks find nothing, and their pending rows
  go.
* DRT-0352 in the stage's second routing round: commit 1deff97 makes
  each repair round a stage and session of its own (two rounds), with no
  second route inside a round.
* Clock pin slew: on run r10's routed database at ss, the highest clock
  pin slews were on spare flops in the routing strips, far from any place
  where a leaf buffer may stand (0.29 to 0.35 ns), on spare flops that
  repair had upsized and the legalizer had then moved out of the strips,
  up to 705 um, after the tree was built (0.46 ns, spare_160_flop_0 among
  them), and on registers of u_registers on the gated shadow_clk tree,
  spread over 850 um of h2 (0.20 to 0.35 ns). Not changed in this run.
