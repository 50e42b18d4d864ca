R21 and R22: a global placement that reaches its target
=======================================================

Runs r21 and r22 place the design with the flow on eight threads, from
run r15's floorplan (the same outline, fences and macro pin cells), after
runs r18 and r20 traced the slow detailed route to a placement that
stopped at an overflow of 0.194.

Run r21: no kept resizer changes, no routability mode
----------------------------------------------------

``global_placement -timing_driven -density 0.58 -disable_pin_density_adjust
-keep_resize_below_overflow 0``. Every fence region reached the target
overflow (global placement ended at iteration 482), and no cell was
inflated.

============================== ============== ============== ==============
figure                         runs r15, r18  run r20 trial  run r21
============================== ============== ============== ==============
global placement ends at       0.194          0.1            0.1
bins of 200 pins or more       562            292            407
bins of 150 to 199 pins        870            553            1,039
setup at ss after placement    +1.60 ns       +0.51 ns       +0.81 ns
largest legalization move      371.8 um       147.0 um       216.3 um
zone h1C / hub / h2C           46.9/53.7/51.5 70.9/51.6/50.3 41.2/58.3/54.4
region hub (check_floorplan)   55.4%          --             60.0%
macro pin cells over 40 um     0              3              7 (41 um)
============================== ============== ============== ==============

Zone figures count cells by their centres in each zone's box; regions
are check_floorplan's. Run r21 failed check_floorplan on the seven macro
pin cells (first u_store/u_bank_0.u_macro/dout0[28], 41 um), which the
legalizer had pushed out of reach, and placed the hub at the plan's 60%
with the global route's repair still to come.

Run r22: pin cells held, target density 0.55
-------------------------------------------

The macro pin cells that repair leaves as they were are locked while the
design is legalized, and the target density falls from 0.58 to 0.55,
since a placer that reaches its target fills the hub zone to it.

============================== ============== ============== ==============
figure                         runs r15, r18  run r21        run r22
============================== ============== ============== ==============
global placement ends at       0.194          0.1            0.1
bins of 200 pins or more       562            407            267
bins of 150 to 199 pins        870            1,039          1,107
setup at ss after placement    +1.60 ns       +0.81 ns       +0.74 ns
largest legalization move      371.8 um       216.3 um       196.4 um
zone h1C / hub / h2C           46.9/53.7/51.5 41.2/58.3/54.4 43.9/56.9/56.4
region hub (check_floorplan)   55.4%          60.0%          58.5%
macro pin cells over 40 um     0              7 (41 um)      1 (46 um)
============================== ============== ============== ==============

Run r22 halves the densest bins of runs r15 and r18, but check_floorplan
still fails on one read capture register (u_store/u_bank_0.u_macro
dout0[30], 46 um), which repair had resized and which was therefore not
held, and the hub, at 58.5% placed, leaves less than the three points
that the global route's repair added in run r15. The tree stage on it
gave 2.727 to 2.992 ns at ss (mean 2.836 ns), and setup +0.135 ns and
hold +0.080 ns after its repair.

Its global route was started (12 threads) and stopped after 44 minutes,
still in the electrical repair after the first route. Before repair it
read setup -3.999 ns at ss (236.6 ns in all) and hold +0.071 ns at ff,
against run r18's -2.052 ns and +0.061 ns; run r18's whole global-route
stage took 13 minutes. No gate figure exists for it.

Neither change is in the flow, which still places as in runs r15 and
r18. The next placement needs the resized capture registers held as well,
and room in the hub beyond what a target density of 0.55 gives.
