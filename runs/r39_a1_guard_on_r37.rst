R39: the A1 ECO's guard against A0's own markers, on run r37's A0
=================================================================

Run: ``make a1-gds`` in the project's build folder, on run r37's final
database, with flow/eco_a1.tcl of this run's commit (the guard change
below) and the rest of the flow of commit bd8a2dd. The ECO stage ran
13 minutes on 12 threads (cores 2 to 13). The base-layer comparison
(scripts/compare_base_layers.py, three threads) then ran on run r37's
A0 GDS and this A1 GDS. This is a trial of the guard: the A0 that it
starts from is not the A0 of the next full run, so no sign-off run was
made on it.

The change
----------

Run r38 stopped at the guard on 15 router checker markers in the box
round the mended landings, all of them A0's own. The guard now runs the
same check (``drt::check_drc`` over the same box) on A0's final database
in an openroad session of its own, reads both reports as markers (type,
layer and box), and counts only the markers that A0 lacks. A report that
cannot be read, or an A0 session that stops or writes no report, fails
the stage.

Result
------

.. code-block:: text

   free spare cells: flop 278, inv 278, mux2 278, nand2 278, nor2 278, xor2 139
   change 1: 12 muxes, transport_flag repeated in 7 stages and 3 select drivers
   change 2: line_overrange on spare_137_flop_1, 1 strobe loads moved to upd_write_enable, taken back to
   the register: u_template_updater/_4085_/B
   spare cells used: 30
   nets with changed pins: 73
   router violations left: 0
   antenna round 1: rerouted nets that break a rule: 9; round 2: 2; round 3: 0
   landings mended: 10 moved inside their pin, 13 A0 enclosures kept, 0 without a place, router checker
   markers not in A0 0 (A0's own in the same box 15)
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 103
   eco nets: 73 with changed pins, li1 wires on rerouted nets 0, li1 enclosures that differ from A0 0
   eco antennas: 22 nets in all, on rerouted nets 0 (), free spare diodes 0
   after eco: setup ss worst -0.521 ns tns -12.418 ns, hold ff worst 0.058 ns tns 0.000 ns
   electrical violations after eco: 149 slew, 0 capacitance

   33 base layers, 17 routing layers, 10 of them changed: mcon.drawing, met1.drawing, via.drawing,
   met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing, via4.drawing, met5.drawing
   compare_base_layers: PASS, every base layer identical (262.9 s)

The guard passes, and every base layer of this A1 equals run r37's.

What the flow's own timing shows
--------------------------------

The stage's setup figure, -0.521 ns, is the flow's constraint view
(flow/silba_cci.sdc, which leaves scan_en free) on a path that the ECO
does not touch: the max-delay path from scan_en through the scan-enable
buffer tree to u_packet_port/u_outbound.read_gray[1] (SCE), 12.442 ns of
arrival against 11.921 ns required. The changed paths themselves
(through upd_write_enable and out_data_selected) have 2.874 ns of slack.
Sign-off times scan_en per mode; no sign-off run was made on this A1,
so its timing at sign-off is not known from this run.

Mishap during the run
---------------------

While the next A0 run (run r40) went through its tree and global route,
a ``make compare-base-layers`` started in the same folder brought the
GDS's prerequisites up to date and so ran the global-route stage a
second time, on three cores with the same twelve threads. It wrote the
same figures (setup +0.027 ns and hold +0.079 ns after repair, 572
antenna nets) and overwrote groute.odb and the stage's log after run
r40's detailed route had read them. Its own detailed route was stopped
within a minute, before it wrote anything, but its start truncated
run r40's detailed-route log, whose first part is lost. The comparison
above was then run by its script alone.
