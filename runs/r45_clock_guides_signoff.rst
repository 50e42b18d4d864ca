R45: the raised clock guides through the A0 sign-off
=====================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
73b1d3f (the flow with the clock guides raised at the global route,
flow/groute.tcl), whose build folder was a copy of run r43's. Make found
by content that only the global-route stage's script had changed, and
redid the stages from the global route on, on twelve threads (cores 2 to
13). This is not a clean checkout, and the A1 part of the make had not
ended when this record was written; only A0's figures are given. The
clone's runs/signoff.csv is not the project's: runs/signoff.csv stays
run r43's.

Stages
------

============================ ========= =========================================
stage                        seconds   figures (flow's count)
============================ ========= =========================================
global route                 1,064     overflow 0; after repair setup +0.027 ns
                                       at ss, hold +0.079 ns at ff (as run r43);
                                       clock guides raised: 32 segments on 9
                                       nets, 1,945.8 um
first detailed route         1,090     0 violations; setup -0.154 ns, hold
                                       +0.059 ns; 328 slew pins, 1
                                       capacitance, 386 antenna nets (as run
                                       r44)
repair round 1               636       132 slew pins, 90 antenna nets
repair round 2               476       108 slew pins, 19 antenna nets; setup
                                       +0.013 ns, hold +0.083 ns
closing ECO                  1,091     57 repeaters on 35 nets, 74 diodes in
                                       four routing rounds; 21 slew pins, 0
                                       antenna nets, 0 router violations;
                                       setup +0.018 ns, hold +0.082 ns
============================ ========= =========================================

Run r43 had 130 slew pins and 17 antenna nets before its ECO and 26 slew
pins after it. The flow's setup figure after the repair rounds is
positive here; in run r43 it was the scan_en max-delay path at -0.358
ns, which sign-off does not time.

A0 sign-off
-----------

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 21 pins over; worst u_remodulator/eco_repeater_1115907/A 1.357 ns
           fail slew/func/tt_025C_1v80: 3 pins over; worst u_remodulator/eco_repeater_1115907/A 0.9411 ns
           (the same in shift; none at ff)

All 21 pins are signal pins: 18 in u_remodulator (among them
u_remodulator/eco_repeater_1115907/A at 1.357 ns, eco_repeater_515901/A
and eco_repeater_315899/A), u_gain_lms/eco_repeater_2815924/A (1.127
ns), and the top-level repeaters eco_repeater_3715933/A and
eco_repeater_5215948/A. **No clock pin is over the limit**: run r43's 16
loads of clock_branch_h1_east_3 are gone. The signal misses rose from 10
to 21, on the same nets that run round the die through the routing
strips (silba_cci:electrical): every route after the global route is new
in this run, and the u_remodulator nets took other detours.

The rest of the sign-off run:

.. code-block:: text

   PASS  slack, antenna (0 nets), routing, drc, lvs, ir, power, clocks, goals, equiv, gatesim, bench, ...
   figures: cell_area_um2=5.8638e+05 wire_length_um=2.9584e+06 power_mw=139.99
            setup_slack_ns=0.18398 hold_slack_ns=0.080463
   SIGNOFF OPEN silba_cci (not signed off): 27 passed; open: electrical

Setup is +0.184 ns (run r43: +0.148), hold +0.080 ns, IR drop 0.386% on
VDD and 0.379% on VSS.

A0 own checks
-------------

- check_spares: passes (0 cells beyond 75 um) and rejects the removed
  cluster.
- scan shift and the reset simulation: pass, and reject their bad
  inputs.
- clock report, func and shift: insertion 2.951 ns at ss (pass); port
  registers within 0.142 ns (pass); **clock pin slew passes**, worst
  0.743 ns at ss on the loads of clock_branch_h2_east_3_net (0.481 ns at
  tt, 0.345 at ff; run r43: 0.797 ns, a miss); skew 0.312 ns at ss, a
  miss (run r43: 0.316). It rejects both bad inputs.
- check_floorplan on the final database: misses on v1 at 60.5% (run r43:
  60.4%); every other rule passes.

The clock slew now passes with 7 ps to spare on another branch
(clock_branch_h2_east_3, 1.4 mm of met3 from the hub), so it remains a
weak point.
