R43: release 1.0, make signoff on a clean checkout
===================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
a4daadd (release 1.0), with its own empty build folder, backend stages
on twelve threads (cores 2 to 13). It built both revisions from the
committed files: synthesis, both placements, the backend stages to the
closing ECO, GDS and views of A0, the sign-off command and the own checks
on A0, then the A1 RTL, its synthesis, the A1 ECO, its GDS and views, the
A1 sign-off command and the A1 own checks. It took 9,273 seconds (2 hours
35 minutes) and exited with status 2, since two A0 own checks miss (the
clock report and check_floorplan, below). Then ``signoff run --release``
ran on each level in the same folder.

Stages (A0)
-----------

========================= ========= ===========================================
stage                     seconds   figures
========================= ========= ===========================================
placement, fenced         681
second placement          168
spares, stitch            119
tree and its repair       185
global route              909       overflow 0; after repair setup +0.027 ns at
                                    ss, hold +0.079 ns at ff
first detailed route      1,057     0 violations; 340 slew pins, 376 antenna
                                    nets (flow's count)
repair round 1            658       144 slew pins, 106 antenna nets
repair round 2            411       130 slew pins, 17 antenna nets
closing ECO               812       130 slew pins and 17 antenna nets before;
                                    26 and 0 after; 55 repeaters on 35 nets,
                                    71 diodes; 0 router violations
========================= ========= ===========================================

Every figure up to the closing ECO equals run r40's, and the ECO's equal
run r42's (the same stage alone on run r40's database): this run shows
that the flow repeats from a clean checkout. The databases are not the
same byte for byte as run r40's.

A0 sign-off
-----------

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 26 pins over; worst u_remodulator/_08913_/B 1.205 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 5 pins over; worst u_remodulator/_08913_/B 0.8339 ns (at most 0.75)
           (the same in shift; none at ff)
   PASS  slack        45 of 45 items passed
   PASS  antenna, routing, drc, lvs, ir, power, clocks, goals, equiv, gatesim, bench, coverage, mutants ...
   figures: synth_cells=67856 die_area_um2=3.6916e+06 cell_area_um2=5.8619e+05 wire_length_um=2.9532e+06
            power_mw=139.86 setup_slack_ns=0.14758 hold_slack_ns=0.080766
   SIGNOFF OPEN silba_cci (not signed off): 27 passed; open: electrical

The 26 pins at ss are the 16 loads of clock_branch_h1_east_3_net (0.763
to 0.799 ns) and ten signal pins: eight u_remodulator pins
(u_remodulator/_08913_/B, _09056_/A, _09183_/A and place12933/A at 1.205
ns; _08911_/B, place12930/A, _09054_/B and _09181_/B at 0.795 ns) and
two ECO repeater inputs (u_gain_lms/eco_repeater_2915931/A 1.185 ns,
eco_repeater_3915941/A 1.032 ns). No capacitance pin is over. Run r40 had
42 at ss, 21 at tt and 15 at ff.

A0 own checks
-------------

- check_spares: passes, 0 cells beyond 75 um (farthest 70.9 um), none in
  the routing strips; it rejects the removed cluster (87 cells beyond).
- scan shift: passes on all 16 chains (4,451 bits over 712 cycles); it
  rejects the cut chain.
- reset simulation: passes; it rejects the unreset out_lock.
- clock report, func and shift: insertion 2.961 ns at ss (pass); skew
  0.316 ns at ss (miss); port registers within 0.160 ns (pass); clock pin
  slew 0.797 ns at ss on the 16 loads of clock_branch_h1_east_3_net
  (miss; 0.534 ns at tt, 0.382 at ff). It rejects both bad inputs.
- check_floorplan on the final database: misses on v1 at 60.4% (hub
  56.1, h1 53.1, h2 51.3, v2 54.2%); every other rule passes.

A1
--

.. code-block:: text

   spare cells used: 30
   nets with changed pins: 73
   antenna round 1: rerouted nets that break a rule: 5; round 2: 0
   landings mended: 8 moved inside their pin, 15 A0 enclosures kept, router checker markers not in A0 0
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 134

The A1 ECO took 747 seconds. Its sign-off:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 51 pins over; worst spare_59_mux2_0/A0 1.825 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 13 pins over; worst spare_59_mux2_0/A0 1.292 ns
           fail slew/func/ff_n40C_1v95: 3 pins over; worst spare_59_mux2_0/A0 0.9209 ns
           (the same in shift)
   PASS  frozen, goals (nets_rerouted 134, at most 150), slack, faults (11 of 11), bench (15), gatesim (22),
         equiv, routing, drc, lvs, ir, power ...
   figures: synth_cells=67865 wire_length_um=2.9641e+06 power_mw=137.71 setup_slack_ns=0.14489 hold_slack_ns=0.080358
   SIGNOFF OPEN silba_cci_a1 (not signed off): 29 passed; open: electrical

Of the 51 pins at ss, 26 are A0's and 25 lie on the ECO's nets: the
out_data multiplexers' inputs and selects on spare mux2_1 cells (the
worst, spare_59_mux2_0/A0 and u_sample_path/_313_/A at 1.825 ns), the
transport_flag repeaters on spare inv_1 cells, and the
u_template_updater/upd_write_valid net (0.794 ns). The spares are the
clusters' smallest cells and A1 may not resize one.

A1 own checks: scan shift on the A1 netlist passes (4,451 bits), the
reset simulation passes, the base-layer comparison passes (every base
layer identical; ten routing layers changed, mcon to met5) and rejects
the moved cell, and the li1 landing comparison passes and rejects the
moved landing.

Release bars
------------

``signoff run signoff/silba_cci.toml --release`` (cores 0 to 6) and
``signoff run signoff/silba_cci_a1.toml --release`` (cores 7 to 14) ran
side by side in the same folder after the make, each with a folder of
its own:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 26 pins over; worst u_remodulator/_08913_/B 1.205 ns
           fail slew/func/tt_025C_1v80: 5 pins over (and the same in shift)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL silba_cci (not signed off): 28 passed; failed: electrical

   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 51 pins over; worst spare_59_mux2_0/A0 1.825 ns
           fail slew/func/tt_025C_1v80: 13 pins over; fail slew/func/ff_n40C_1v95: 3 pins over (and in shift)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL silba_cci_a1 (not signed off): 30 passed; failed: electrical

Under the release bars the pending slew rows count as failures, and
electrical is the only check that fails on either level. The record
check, which a recording run does not judge, passes on both: every
figure lies within 2% of runs/signoff.csv as this run wrote it.
