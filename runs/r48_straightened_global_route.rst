R48: detours straightened from the global route on, to a sign-off run
=====================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a copy of run r47's
folder, whose stages up to the tree are run r47's (a clean checkout on
this machine; their inputs did not change, so make kept them). make
redid the stages from the global route on. It ran three times:

1. commit 1b7cb2d: the global route and the first detailed route, then
   the first repair round stopped in its detailed route with DRT-0218
   (guide is not connected to design) on 22 of the nets that the
   global-route stage had straightened; make was stopped by hand during
   the second round, which read the same database.
2. commit 94959b7 (the straightened nets' guides given back after each
   incremental route), from the first repair round: it stopped again
   with DRT-0218, on one net (u_remodulator/net15362), and make was
   stopped by hand.
3. commit 8e9efd5 (a straightened net that is routed again is
   straightened anew), from the first repair round to the end of A0's
   sign-off and own checks, then revision A1.

Backend stages on twelve threads. The global route and most of the
first detailed route ran on cores 0, 1 and 14 while run r47 held cores
2 to 13; the detailed route's cores were widened to 0 to 13 once run
r47 was stopped, and every later stage ran on cores 0 to 11. Stage
times below are therefore not comparable with run r43's.

What changed
------------

The global-route stage straightens every signal net whose guides are
longer than twice its pins' half-perimeter plus 100 um: from its driver
to each sink, the shortest L or Z through the channels, a corridor of
three gcells on met2 to met4 and every layer from li1 to met4 at the
pins and corners. The repair rounds and the closing ECO do the same to
the nets that they route again, and give the straightened nets that they
do not route again their guides back after each incremental route. The
repair rounds also slow early clock heads (none qualified in this run;
u_registers/u_line_inc_gate.u_gate was 3 ps early and its chain was
already at its slowest master).

Global route and first detailed route
-------------------------------------

The global route's timing figures are run r47's (they are taken before
the guides change): overflow 0, setup -2.152 ns at ss after repair,
hold +0.082 ns at ff. Then 36 nets were straightened, 61,470 um of
guides before. On the first detailed route, read from the routed
database (wire length of each net, by OpenROAD's Python API):

=================================== ================ ================
the 36 straightened nets            run r47          this run
=================================== ================ ================
routed length, all 36               61,527 um        27,201 um
over 3 x pins' half-perimeter       11               0
plus 200 um
first detailed route                0 violations     0 violations
setup at ss, hold at ff (flow)      -2.854, +0.072   -0.639, +0.074
slew / capacitance pins (flow)      520 / 3          399 / 0
=================================== ================ ================

scripts/check_groute.tcl, run by hand on this run's global-route
database, reports 23 nets over the detour gate: it measures guides
along each gcell on every layer, so a corridor of three gcells on three
layers counts about nine times its length (u_gain_lms/net11832: 34,528
um of guides, 1,031 um routed). The gate's measure does not serve on a
straightened global route; that is listed as a weakness.

Stages (A0)
-----------

========================= ========= ============================================
stage                     seconds   figures (flow's count)
========================= ========= ============================================
global route              2,384     overflow 0; 36 nets straightened
first detailed route      2,073     0 violations; 399 slew pins, 430 antenna
                                    nets; setup -0.639 ns
repair round 1            1,369     132 cells; 2,909 nets routed again, 59
                                    straightened, 21 straightened nets' guides
                                    given back, 5 straightened anew; 0
                                    violations; 102 slew pins, 120 antenna nets
repair round 2            879       29 cells; 49 slew pins, 26 antenna nets;
                                    setup -0.173 ns (the scan_en max-delay
                                    path), hold +0.081 ns
closing ECO               1,965     43 repeaters on 27 nets, 73 diodes, 11
                                    nets straightened; 16 slew pins (all on
                                    clock_branch_h2_east_3_net, 0.76 to 0.77
                                    ns), 0 antenna nets, 0 router violations
========================= ========= ============================================

A0 sign-off
-----------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 16 pins over; worst clkbuf_4_14_0_clock_branch_h2_east_3/A 0.7683 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: the same 16 pins
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.069468 ns (at least 0), u_gain_lms/u_lms.multiplier_held[7]$_DFF_P_/Q
                to u_gain_lms/u_lms.rows_carry[25]$_DFF_P_/D; 1 of 14938 endpoints miss, by 0.06947 ns in all
   PASS  design, size, bench, structure, grid, antenna, macros, placement, parasitics, crossings, corners,
         equiv, constrained, clocks, sdc, exceptions, coverage, routing, rtl, mutants, gatesim, power, lvs, ir,
         drc, goals
   figures: synth_cells=67856 die_area_um2=3.6916e+06 cell_area_um2=5.8931e+05 wire_length_um=3.0051e+06
            power_mw=140.11 setup_slack_ns=-0.069468 hold_slack_ns=0.080055
   SIGNOFF FAIL silba_cci (not signed off): 26 passed; failed: slack; open: electrical

No signal pin is over the slew limit at any corner, and no pin at tt or
ff (run r43: 26 at ss, 5 at tt; run r45: 21 at ss). The 16 pins are the
leaf buffers' inputs on clock_branch_h2_east_3_net: a clkbuf_16 in the
hub at (1,171, 752) um drives 16 clkbuf_16 leaf buffers in h2 east,
1,447 um away, through 0.356 pF of wire and 0.12 pF of pins; its own
output slew is 0.731 ns at ss (read with the hand-off SPEF at ss).

The setup miss is a path that a global-route detour laid out before it
was straightened: u_gain_lms/_30451_ (in v2, at 1,613 um, 1,183 um)
drives u_gain_lms/u_lms.rows_carry[25] through eleven buffers that the
global-route stage's electrical repair placed along that net's guides
(wire15485 at 1,694 um, 1,104 um east to wire15480 at 2,303 um, 1,096
um, at the core's east edge, and back to wire15475 at 1,604 um, 1,540
um), then two of the closing ECO's repeaters, 16 buffers in series.
The repair runs on the first full route's parasitics, before the stage
straightens the guides, so the buffers stay where the detour went. The
capture register's clock arrives 0.29 ns before the launch register's. The flow's own figure for that path after the ECO
was -0.066 ns; its worst figure, -0.177 ns, is the scan_en max-delay
path, which sign-off does not time (a known weakness).

Own checks on A0
----------------

- check_spares passes: 140 clusters, 2.87% of cell area, no cell beyond
  75 um (farthest 70.8 um); it rejects the missing cluster.
- scan shift passes all 16 chains (4,449 bits over 712 cycles) and
  rejects the cut chain.
- the four-state reset simulation passes and rejects the unreset
  out_lock.
- the clock report: adc_clk insertion 2.907 ns and skew 0.266 ns at ss,
  both within the plan (run r43: skew 0.316 ns; run r45: 0.312 ns); port
  registers within 0.115 ns of their mean; msg_clk within its limits;
  it misses on slew, 0.765 ns at ss on the 16 loads of
  clock_branch_h2_east_3_net (0.496 ns at tt, 0.356 ns at ff). It
  rejects its bad inputs.
- check_floorplan misses on v1: 60.8% against 60% (hub 56.0%, h1
  52.9%, h2 51.9%, v2 55.3%); every other rule passes.

runs/signoff.csv was rewritten by this run in its folder; the
repository keeps run r43's, the release's.

Revision A1
-----------

The same make run then built revision A1 on this A0 (commit 8e9efd5's
A1 ECO, which gives straightened nets their guides back after its
incremental route and straightens anew those that it routes again): 29
spare cells used, 73 nets with changed pins, 9 detours straightened, 0
router violations, no antenna net after its rounds, 10 li1 landings
moved inside their pins and 15 A0 enclosures kept.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 48 pins over; worst spare_63_mux2_1/S 0.9822 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: the same
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.077499 ns, u_gain_lms/u_lms.multiplicand_held[15]$_DFF_P_/Q
                to u_gain_lms/u_lms.rows_carry[25]$_DFF_P_/D; 1 of 14939 endpoints
   FAIL  goals        8 of 9 items passed
           fail nets_rerouted: 194 (at most 150)
   PASS  frozen, faults, equiv, gatesim, routing, drc, lvs, power, ir and the rest
   figures: power_mw=137.86 setup_slack_ns=-0.077499 hold_slack_ns=0.08006
   SIGNOFF FAIL silba_cci_a1 (not signed off): 27 passed; failed: slack, goals; open: electrical

No pin at tt or ff is over the limit (release 1.0's A1: 51 at ss, 13 at
tt, 3 at ff). 16 of the 48 are A0's clock-branch pins; the rest lie on
the ECO's nets, the worst on the selects of the out_data multiplexers
(spare mux2_1 cells). The setup miss is A0's endpoint. The ECO rerouted
194 nets by sign-off's count (release 1.0: 134) for 73 nets with changed
pins; the cause of the rise was not looked for in this run. The A1 own
checks passed: scan shift (4,449 bits) and the reset simulation on the
A1 netlist, the base-layer comparison (every base layer identical, 413
s; it rejects the copy with a moved cell) and the li1 landing comparison
(every enclosure as in A0; it rejects the moved landing).
