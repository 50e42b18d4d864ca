R38: the A1 ECO on run r37's A0
================================

Run: ``make a1-synth`` and ``make a1-gds BACKEND_CPUS=0,1,14
BACKEND_CORES=3`` of commit 867f3e4 in the project's build folder, on
run r37's final database. Synthesis of the patched RTL gave 67,873 cells,
6,664 flops and 434,377 um2. The ECO stage (flow/eco_a1.tcl) ran 44
minutes and stopped at its own guard.

What the ECO did
----------------

.. code-block:: text

   free spare cells: flop 278, inv 278, mux2 278, nand2 278, nor2 278, xor2 139
   change 1: 12 muxes, transport_flag repeated in 7 stages and 3 select drivers
   change 2: line_overrange on spare_137_flop_1, 1 strobe loads moved to upd_write_enable, taken back to
   the register: u_template_updater/_4085_/B
   router violations left: 0
   antenna round 1: rerouted nets that break a rule: 9; round 2: 2; round 3: 0
   landings mended: 10 moved inside their pin, 13 A0 enclosures kept, 0 without a place, router checker markers 15
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 103
   eco nets: 73 with changed pins, li1 wires on rerouted nets 0, li1 enclosures that differ from A0 0
   eco antennas: 22 nets in all, on rerouted nets 0 (), free spare diodes 0
   Error: the change is not metal-only: 0 added, 0 removed, 0 resized, 0 moved, 0 li1 wires, 0 li1 enclosures
   changed, 0 landings without a place, 15 markers where landings moved

30 spare cells were used. The 22 antenna nets are A0's own (run r37's
sign-off lists 22).

The 15 markers
--------------

The guard runs the router's checker over one box that holds every
landing that moved (1,032.5 to 2,013.1 um in x, 619.4 to 1,097.9 um in
y, with the 5 um margin) and counts every marker in it: 8 metal spacing
and 7 non-sufficient-metal markers, all on li1, seven of them on the row
edge at y = 1,064.62 um and eight at x = 1,499.3 and 1,595.9 um. The same
check on run r37's A0 final database, in the same box (a diagnostic
session on five threads), finds the same 15 markers at the same places.
They belong to A0's cells, which sign-off's DRC deck passes (no marker in
run r37), and not to the ECO. The guard counts markers that A0 already
has; it should count only those that A0 does not have. Until the guard
is changed and the ECO runs again, revision A1 has no database on the
current outline.
