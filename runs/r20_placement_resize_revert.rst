R20: global placement without the resizer's kept changes
========================================================

Run: placement only, in a separate checkout of commit c1afe85 with one
change to flow/place.tcl, on three threads (the flow places on eight, so
the figures are close to but not those of a flow run). Not adopted; the
flow still places as in runs r15 and r18.

Cause
-----

Run r18's record traces the slow detailed route to unit logic packed to
90 to 106% in 13.8 um bins. The global placement behind runs r15 and r18
stopped early. At its overflow of 0.194 the timing-driven mode kept the
resizer's changes, the half-perimeter wirelength rose by 34% in one step,
the placer took that for a divergence and went back to the snapshot:

.. code-block:: text

   [INFO GPL-0101]    Iter: 397, overflow: 0.194, keep resizer changes at: 1, HPWL: 2227993922
         400 |   0.1558 |  2.940070e+06 |  +33.95% |  1.92e-07 |  (fence_0_cells)
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  397 overflow: 0.194 HPWL: 2162841160

A first trial without the routability mode stopped in the same way (iteration
397, overflow 0.194), so the routability mode is not the cause.

Trial
-----

``global_placement ... -keep_resize_below_overflow 0``: the timing-driven
mode still weights the nets, but no buffer or size that it tries is kept
(the stage's own repair_design after global placement does that work).

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1001] Global placement finished at iteration 789
   [INFO GPL-1012] Total routability artificial inflation: 266785.80 (+53.47%)

Every fence region reached the target overflow of 0.1, and the
routability mode now inflated the cells by 53% (runs r15 and r18: 0%;
run r13 without fences: 44%).

================================ ============== ==============
figure                           runs r15, r18  trial
================================ ============== ==============
global placement ends at         0.194          0.1 (target)
bins of 200 pins or more         562            292
bins of 150 to 199 pins          870            553
setup at ss after placement      +1.60 ns       +0.51 ns
largest legalization move        371.8 um       147.0 um
region h1 density                52.2%          59.9%
macro pin cells over 40 um       0              3 (43 um)
================================ ============== ==============

Bins are 13.8 um squares of the placed database, counting every pin of
every standard cell (the same hand-run script as in run r18's record).

Open before it can be taken
---------------------------

- h1 is placed at 59.9% against the plan's 60%, and the global route's
  repair added about 3 points in run r15, so the density gate would fail.
  The inflation pushes the hub column's cells south into h1C, which holds
  70.9% of its area in cells (runs r15 and r18: 46.9%), while the hub
  itself falls from 53.7 to 51.6% (zone figures from the placed databases,
  cell centres in each zone's box). The hub column is one fence over h1C,
  the hub and h2C, so the placer may move cells freely along it; a cap on
  the inflated density or a fence for each of the three zones would hold
  h1C.
- Legalization moved three input buffers of u_bank_1 to 43 um from their
  pins (first din0[15]), which check_floorplan rejects. They are placed
  again only after global placement; holding them in place through the
  stage's legalization would keep them within reach.
- Setup after placement is 1.1 ns lower, still positive.

No global or detailed route was run on this placement.
