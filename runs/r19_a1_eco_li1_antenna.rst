R19: the A1 ECO again, with li1 landings mended and widened antenna guides
==========================================================================

Run: ``make a1-eco a1-gds`` of commit 14199b7 with BACKEND_CPUS=0,1,14 and
BACKEND_CORES=3 on run r13's A0 build folder, with the A0 targets held
old (``-o build/flow/final.odb -o build/flow/final.gds``), since the A0
stamps of this branch no longer match run r13's flow. Then
``make compare-base-layers compare-base-layers-bad check-landings
check-landings-bad`` and the sign-off command on level silba_cci_a1 with
``--only frozen,drc,lvs,antenna,routing``. The A1 netlist is run r16's.

The ECO
-------

The netlist edits are those of run r16 (29 spare cells, 72 nets whose
pins changed). Two steps differ.

The antenna rounds take every net whose wire changed, and route a net that
breaks a rule on a layer over guides on each layer from met1 up to that
one, widened by a gcell on each side. The first route left three nets over
the side-area ratio on met3 (u_sample_path/net15456, net15452 and
transport_flag_repeated_1), as in run r16. One round mended all three, so
the second round found none. net15456 still takes met4 for part of its
way, away from the guides, but no longer breaks a rule.

After the last route the li1 landings of the rerouted nets are mended. A
landing whose li1 enclosure overhung its pin by 5 or 10 nm moved inside
the pin and was joined on met1 to its old place (21 landings). An A0
landing that overhung its pin and was gone kept its enclosure as a li1
patch of the pin's new net, the same rectangle that A0 drew (22 landings).
The router's checker found no violation in the box round the moves.

The stage took 26.7 minutes on three threads. Each of the two detailed
routes took about 11.5 minutes, of which pin access took 6.6 and 7.7
minutes.

Results
-------

.. code-block:: text

   landings mended: 21 moved inside their pin, 22 A0 enclosures kept, 0 without a place, router checker markers 0
   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 101
   eco nets: 72 with changed pins, li1 wires on rerouted nets 0, li1 enclosures that differ from A0 0
   eco antennas: 45 nets in all, on rerouted nets 0 (), free spare diodes 0
   compare_base_layers: PASS, every base layer identical (325.4 s)
   compare_base_layers rejects the moved cell
   ok    li1 of the landings: every enclosure as in the reference, no li1 wire but kept enclosures
   check_landings rejects the moved landing
   PASS  frozen       7 of 7 items passed, 216 s
   PASS  lvs          10 of 10 items passed, 592 s
   PASS  routing      5 of 5 items passed, 641 s
   PASS  drc          3 of 3 items passed, 978 s  (drc_violations 0)
   OPEN  antenna      0 of 1 items passed, 85 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 101
   goals (--only frozen,goals): cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted pass;
   the bench and die-area goals error, since their checks were not run

The antenna report is the same, line for line, as A0's in run r13's
sign-off: 45 nets with 55 violated ratios. No net that the ECO rerouted
breaks a rule. The sign-off command ran on three cores alongside the
comparisons and took 16 minutes.

The mending was first tried on run r16's routing, with the router's
checker over the same box. Putting the new landing back on the A0 landing,
with a met1 join between the two places, gave 35 markers, most of them met1
shorts with neighbours that the router had since moved there. Keeping the
A0 via itself on the pin beside the new landing gave 41 (23 met1 minimum
areas, 8 metal spacings, 6 cut spacings and 4 shorts). Moving the new
landing along one axis to the nearest place inside the pin, and keeping
the A0 enclosure as a li1 patch, left no marker, and the base-layer
comparison of that database's GDS passed.

Open and not run
----------------

- antenna: A0's 45 nets, unchanged.
- The li1 patches are wires on li1, drawn exactly where A0's landings drew
  the same rectangles, so the li1 drawing is identical. The floorplan
  check's rule that wires use met1 to met5 only would name them, and it is
  not run on A1.
- Not run on this database: equiv, rtl, timing, power, ir and the rest of
  the sign-off command, the A1 views, scan shift and reset simulation.
