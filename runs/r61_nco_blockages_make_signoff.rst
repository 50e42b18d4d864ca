R61: make signoff of the carrier NCO's blockages from a clean checkout
======================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
f4b27d3 with its own empty build folder, started at 06:31 UTC. The
placement stages ran on their own thread counts (eight for the fenced
placement, four for the second placement), the backend on cores 2 to 13
with twelve threads. While its second repair round ran, the clone was
fast-forwarded to commit 73f91f5, which changes only the closing ECO
(flow/eco.tcl) and run records; make had not yet reached the ECO, and
every stage before it has the same inputs in both commits, so from the
ECO on the run is the flow of commit 73f91f5.

Placement, tree and global route
--------------------------------

The run repeats run r60's figures (runs/r60_nco_blockages_groute.rst):

========================= ========= ===========================================
stage                     seconds   figures
========================= ========= ===========================================
placement, fenced         962
second placement          26        680 blockages over u_carrier_nco;
                                    legalized at 2,211,177.8 um
spares, stitch            125       144 clusters, 3.11% of the cell area
tree and its repair       192       6,861 sinks at 2.470 to 2.702 ns at ss
                                    (mean 2.608); setup +0.080 ns, hold
                                    +0.081 ns after repair
global route              470       overflow 0; 82 detours held; after
                                    repair setup -0.078 ns at ss (TNS
                                    -0.078), hold +0.091 ns at ff; 79
                                    detours straightened, 38 clock guide
                                    segments raised on 13 nets
first detailed route      5,792     5 violations left after 21 iterations;
                                    setup +0.273 ns, hold +0.080 ns, 645
                                    slew and 17 capacitance pins, 462
                                    antenna nets on the extracted wires
repair round 1            3,616     125 cells added, 2,684 nets routed
                                    again; 2 violations left; 98 slew
                                    pins, 106 antenna nets
repair round 2            1,266     32 cells added, 414 nets routed again;
                                    0 violations after 14 iterations; setup
                                    +0.036 ns at ss, hold +0.085 ns at ff;
                                    16 slew pins, 25 antenna nets
closing ECO               3,617     31 repeaters on 26 nets (27 buf_16, 4
                                    buf_8), 56 diodes in three antenna
                                    rounds; 0 router violations, 0 antenna
                                    nets; setup +0.026 ns at ss, hold
                                    +0.083 ns at ff; 27 slew pins
final, GDS, views         --        GDS and hand-off views of three corners
========================= ========= ===========================================

The two spots of run r56's first detailed route, read with
scripts/box_report.tcl (cell area over free row area):

=============================== ============ ============ ============
box                             second       after the    after the
                                placement    tree stage   global route
=============================== ============ ============ ============
hub, x 1,125 to 1,200 um,       25.3%        51.5%        51.8%
y 725 to 775 um (run r57)       (--)         (82.8%)      (--)
h2 west, x 225 to 325 um,       48.3%        51.0%        51.1%
y 1,050 to 1,125 um (run r57)   (54.8%)      (--)         (59.4%)
=============================== ============ ============ ============

The congestion picture of the global route is doc/images/congestion_r61.png
(scripts/congestion_map.tcl, converted to PNG by ImageMagick's convert):
4,369 gcells over the map's track estimate, as in run r60.

First detailed route
--------------------

======================================= =========================================
iterations                              violations after each
======================================= =========================================
0 to 6                                  61,197 / 33,629 / 30,801 / 8,918 / 3,479 /
                                        2,488 / 1,976
7 to 13                                 1,495 / 1,247 / 968 / 306 / 239 / 144 / 133
14 to 20                                91 / 45 / 43 / 43 / 14 / 5 / 5
======================================= =========================================

Run r56 stood at 2,928 after iteration 7 and left 168 after iteration
20 (8,639 s); this run took 5,792 s. Neither of run r56's two spots holds
a violation: the 5 left are shorts in the hub's south-east, at x 1,393
to 1,647 um, y 445 to 551 um, on u_line_sequencer's and u_interpolator's
nets (three met1 and one met2 between signal nets, two met1 against VSS
rails).

The first repair round's detailed route went 32,677 / 8,276 / 6,612 /
3,091 / 1,837 / 1,346 / 1,165 / 1,004 / 910 / 868 / 379 / 207 / 76 / 31
/ 30 / 30 / 5 / 5 / 5 / 2 / 2 over its 21 iterations and left 2 shorts in the same spot (x 1,643 to
1,662 um, y 466 to 474 um, u_interpolator's nets, one against VSS). Its
setup after repair, -0.071 ns at ss, is the path from scan_en to the
clock gate u_registers/u_shadow_gate.u_gate, which the flow's
constraints leave free and sign-off holds constant in each mode.

The closing ECO's routing rounds (57 changed nets, then 24, 3 and 1 nets
at new diodes, with 1,255 to 1,270 extension-point nets routed again in
each) went 6,062 / 629 / 461 / 183 / 133 / 110 / 95 / 95 / 16 / 15 / 15 /
0, then 5,539 / 633 / 403 / 130 / 69 / 69 / 13 / 13 / 1 / 0, 4,331 / 335
/ 113 / 18 / 1 / 1 / 0 and 3,997 / 295 / 76 / 25 / 25 / 0. The repair
rounds left no violation, so the ECO's new step (the nets of leftover
violations routed again) had no net to take (0 markers).

A0 sign-off
-----------

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, antenna, placement, crossings, macros,
         equiv, parasitics, corners, coverage, constrained, clocks, sdc, exceptions, routing,
         rtl, gatesim, mutants, power, ir, lvs, drc, goals
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 27 pins over; worst u_store/u_bank_2.u_macro_din0_30__buffer/A 0.9981 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: the same 27 pins
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row silba_cci:slack: remove the row
   figures: synth_cells=68343 die_area_um2=3.6916e+06 cell_area_um2=6.0183e+05 wire_length_um=2.8735e+06
            power_mw=138.63 setup_slack_ns=0.73904 hold_slack_ns=0.082861
   SIGNOFF FAIL silba_cci (not signed off): 27 passed; failed: slack; open: electrical;
                not applicable: frozen, rebuilt, levels, faults, record

Every slack item passes: setup +0.739 ns at ss in func
(u_registers/shadow_control[3] to u_line_sequencer/start_at_wrap_limit[31]),
hold +0.083 ns. The one failed item is the pending row of run r48's
setup miss, which this run no longer has; the row is removed from
signoff/pending after the run. IR drop 0.395% on VDD (7.12 mV), 0.390%
on VSS; DRC: 236 KLayout rules without a marker; LVS: no open, short or
port fault. The 27 slew pins at ss (none at tt or ff) are signal pins:
the macro-pin buffer inputs of din0 bits 20 to 30 of banks 2 and 4 and
the antenna diodes on the same nets, and the net from u_gain_lms/_20728_
to the ECO repeater u_gain_lms/eco_repeater_1720341 (0.938 ns).

The bench's eleven runs, line_stretch, line_inc_zero and lms_back_to_back
among them, pass on the RTL (bench, 15 of 15 items) and on the
synthesized and the final netlist (gatesim, 22 of 22 items).

Own checks on A0
----------------

- check_spares: pass (144 clusters, 2.89% of 598,205 um2, farthest cell
  68.6 um); rejects the design with a cluster removed (52 cells beyond
  75 um);
- scan shift: pass on all 16 chains; rejects the cut chain;
- reset simulation: pass; rejects the unreset out_lock;
- clock report: misses adc_clk's skew, 0.314 ns at ss (sinks 2.613 to
  2.926 ns) against 0.3 ns, in func and shift; insertion 2.926 ns,
  port registers within 0.084 ns of the mean, clock pin slew 0.688 ns at
  ss (none of 8,547 clock pins over) pass; its bad inputs are rejected;
- check_floorplan on the final database: misses the hub's density,
  61.9% against 60% (h1 57.7%, h2 54.6%, v1 52.1%, v2 44.5%); the units'
  first-placement shares pass.

A1
--

The A1 RTL (eco/silba_cci_a1.patch on the repaired RTL) was synthesized
and the A1 ECO (flow/eco_a1.tcl) ran on this A0: 28 spare cells used; 0
cells added, removed, resized or moved; 133 nets rerouted; 15 li1
landings moved inside their pins and 19 A0 enclosures kept; no router
violation and no antenna net after its rounds.

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, antenna, grid, placement, parasitics,
         corners, macros, crossings, equiv, clocks, constrained, exceptions, sdc, frozen (7 of 7),
         coverage, routing, gatesim (24 of 24), rtl, power, mutants, ir, lvs, drc, faults (11 of 11)
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 36 pins over; worst spare_141_inv_1/A 1.124 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: the same 36 pins
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row silba_cci_a1:slack: remove the row
   FAIL  goals        9 of 10 items passed
           fail pending/*: nothing fails under the pending row silba_cci_a1:goals: remove the row
   figures: synth_cells=68370 cell_area_um2=6.0183e+05 wire_length_um=2.8799e+06 power_mw=136.52
            setup_slack_ns=0.73904 hold_slack_ns=0.082886
   SIGNOFF FAIL silba_cci_a1 (not signed off): 28 passed; failed: slack, goals; open: electrical;
                not applicable: rebuilt, levels, record

The 36 slew pins are A0's 27 and 9 on the ECO's nets, driven by the spare
clusters' inv_1 and mux2_1 cells, which A1 may not resize. The two
failed pending items are run r48's rows of A1's setup miss and of its
nets_rerouted goal (194 against at most 150), under which nothing failed
here; both rows are removed from signoff/pending after the run.

A1 own checks: scan shift on the A1 netlist passes (4,470 bits over 714
cycles); the reset simulation passes. the base-layer comparison against A0 passes, every base layer
identical (268.5 s); the li1 landing
comparison passes (every enclosure as in A0); each rejects its bad
input. `make signoff` ended with status 2 (make's error), since both
sign-off verdicts are FAIL and the A0 clock report and check_floorplan
miss.
