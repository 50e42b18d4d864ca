R41: revision A1 on run r40's A0
================================

Run: ``make signoff-a1 SIGNOFF_FLAGS=--record`` in the project's build
folder, on run r40's final database. The A1 synthesis was kept from run
r38 (its inputs unchanged). The ECO stage ran on twelve threads (cores
2 to 13), 750 seconds in its last version. The A1 ECO went through three versions of its antenna rounds,
as below. Only the last is the committed flow/eco_a1.tcl (commit
d8b89ff).

First version: antenna rounds as before
---------------------------------------

This version is commit 412f67b's flow/eco_a1.tcl, with three rounds and
guides widened on met1 up to the layer that breaks the rule. It ran
inside run r40's ``make signoff``, which was then stopped before the A1
sign-off command.

.. code-block:: text

   spare cells used: 30
   nets with changed pins: 73
   antenna round 1: rerouted nets that break a rule: 5; round 2: 1 (u_sample_path/net12751 3); round 3: 1
   landings mended: 8 moved inside their pin, 10 A0 enclosures kept, 0 without a place, router checker
   markers not in A0 0 (A0's own in the same box 19)
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 117
   eco antennas: 1 nets in all, on rerouted nets 1 (u_sample_path/net12751), free spare diodes 0

u_sample_path/net12751 kept a met3 side-area ratio of 746.83 against 400
(at u_sample_path/_282_/B) through all three rounds. A0 has no free
diode, so only routing can mend it.

Second version: the layer taken away
------------------------------------

In this version, a net that broke the same layer again got guides only
below that layer, with four rounds.

.. code-block:: text

   antenna round 1: rerouted nets that break a rule: 5; round 2: 1
   antenna round 2: u_sample_path/net12751 breaks met3 again, routed on met1 to met2
   antenna round 3: rerouted nets that break a rule: 0 ()
   landings mended: 9 moved inside their pin, 10 A0 enclosures kept, 0 without a place, router checker
   markers not in A0 0 (A0's own in the same box 19)
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 119
   eco antennas: 0 nets in all, on rerouted nets 0 (), free spare diodes 0
   after eco: setup ss worst -0.389 ns tns -11.956 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations after eco: 68 slew, 0 capacitance

Sign-off on this version (SIGNOFF FAIL, 26 passed):

- frozen passes: 0 changes to ports, placement, base layers, clock tree,
  pins, pin order and outline.
- goals pass: cells added, removed, resized and moved 0 each,
  nets_rerouted 116 (at most 150), die 3,691,616 um2.
- slack passes, with setup +0.143 ns and hold +0.080 ns.
- bench (15 items), gatesim (22), equiv, faults (11 of 11), routing,
  DRC, LVS, power (137.8 mW on the A1 workload) and IR drop (0.380%)
  pass.
- antenna, slack, clocks and goals failed only on their stale pending
  rows, which covered nothing. Those rows are removed.
- electrical is open: 68 pins over at ss, 31 at tt and 19 at ff. The
  worst pin is u_sample_path/_283_/A at 2.888 ns at ss (2.033 at tt).
  That pin is on u_sample_path/net12751. The ECO joins that net to
  spare_135_mux2_1/A0, and confined to met1 and met2, it took 3,187 um
  of route (1,969 of met1, 1,139 of met2). A0 routes the same net, less
  that pin, with 816 um of met5.

The own checks on this version all passed:

- scan shift on the A1 netlist.
- the reset simulation.
- the base-layer comparison: every base layer identical, and the
  comparison rejects the moved cell.
- the li1 landing comparison, which rejects the moved landing.

Third version: guides up to met5
--------------------------------

A net that breaks the same layer again now gets its widened guides on
every layer up to met5. The router can then take the long run over the
layer that breaks, as A0's router did.

.. code-block:: text

   antenna round 1: rerouted nets that break a rule: 5; round 2: 1 (u_sample_path/net12751 3)
   antenna round 2: u_sample_path/net12751 breaks met3 again, guides on met1 to met5
   antenna round 3: rerouted nets that break a rule: 0 ()
   landings mended: 9 moved inside their pin, 10 A0 enclosures kept, 0 without a place, router checker
   markers not in A0 0 (A0's own in the same box 19)
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 114
   eco nets: 73 with changed pins, li1 wires on rerouted nets 0, li1 enclosures that differ from A0 0
   eco antennas: 0 nets in all, on rerouted nets 0 (), free spare diodes 0
   after eco: setup ss worst -0.389 ns tns -11.960 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations after eco: 69 slew, 0 capacitance

u_sample_path/net12751 now has 3,002 um of route: 1,341 um of met3,
703 of met4, 329 of met5, 333 of met2 and 295 of met1. No net breaks
an antenna rule. The flow's setup figure is the scan_en max-delay path
of the flow's constraints, as in run r40.

Sign-off on this version:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 69 pins over; worst u_remodulator/eco_repeater_1115913/A 1.806 ns
           fail slew/func/tt_025C_1v80: 31 pins over; worst u_remodulator/eco_repeater_315905/A 1.269 ns
           fail slew/func/ff_n40C_1v95: 15 pins over; worst u_remodulator/eco_repeater_315905/A 0.8746 ns
           (the same in shift)
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed   (cells added, removed, resized, moved 0; nets_rerouted 113, at most 150)
   PASS  faults       11 of 11 items passed
   figures: ... power_mw=137.84 ... setup_slack_ns=0.14611 hold_slack_ns=0.080374
   SIGNOFF OPEN silba_cci_a1 (not signed off): 30 passed; open: electrical

Every other check passes:

- bench (15 items) and gatesim (22);
- equiv, rtl, coverage and mutants;
- routing, DRC and LVS;
- power, 137.8 mW on the A1 workload;
- IR drop, 0.380% on VDD and 0.372% on VSS.

The worst slew pins are A0's own (run r40). The A1 sign-off's slew
report at ss (func) names 27 pins that A0's does not, and A0's names
none that A1's lacks. The 27 are:

- the selects of the out_data multiplexers (spare_59, 61, 62 and 63
  mux2 S pins) and other pins of the spares that the ECO uses;
- seven u_sample_path pins, those of u_sample_path/net12751 among them;
- u_template_updater/_4085_/B, the write strobe's load that change 2
  moved, and u_template_updater/upd_write_valid (Q);
- u_line_sequencer/measure_count[0] (SCD), a scan input.

Whether the last lies on a net that the ECO rerouted was not checked.

The spare cells are their clusters' smallest, and the ECO may resize
none. runs/signoff.csv holds this run's A1 figures beside run r40's A0
figures.
