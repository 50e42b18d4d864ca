R23 to R32: the placement's stop at 0.194 and the dense bins
============================================================

Runs r23 to r32 place the design with the flow on six to eight threads,
from run r15's floorplan (the same outline, fences and macro pin cells;
run r32 alone changes the outline), to treat
the dense placement that made run r18's detailed route slow (run r18's
record, section Detailed route). Each starts from the flow of commit
2e27460 with the change that its section describes.

Pin density is given by scripts/pin_density.tcl, which counts every pin of
every standard cell in bins of 13.8 um by the cell's origin. By that count
the placement of runs r15 and r18 has 637 bins of 200 pins or more, 130 of
them with 250 or more; run r13's placement (the old outline, a clean rebuild
of run r12's flow; run r12's first detailed route converged in 36 minutes,
with 11,662 violations after four iterations and none after eleven) has 95
and 5; run r22's has 352 and 40. Run r18's record gives
562 from an earlier count whose script was not kept. By zone (a
diagnostic script, not kept), run r18's 637 bins lie in the hub (170), h2E
(93), h1C (90), h2W (84), h1E (74),
h2C (46), v1M (34), h1W (30), v1S (15) and v2M (1).

Run r23: no revert on divergence
--------------------------------

The global placement of runs r15 and r18 goes back to iteration 481 at an
overflow of 0.194 after its timing-driven step keeps the resizer's buffers
and the wirelength rises by 34%. Run r23 placed twice with
``-disable_revert_if_diverge``, with and without the routability mode.
Both stopped with GPL-0307 (divergence): with the routability mode at
iteration 490, where the cells outside the fences stood at an overflow of
0.769 and the wirelength at +240%; without it at iteration 400, at 0.511
and +34%. The kept buffers belong to no fence, and outside the fences only
the free zones h1W and v1S remain, which the downconverter fills. So the
stop at 0.194 is a real divergence of the cells outside the fences.

The routability mode of the same placement gives up at its first
iteration for the same reason. The log of run r18's placement reads:
inflated area +23.6%, "New target density: 0.9938414", "Target density
0.9938 exceeds the maximum allowed 0.9900", and no cell is inflated
(total inflation +0.00%).

Run r24: no kept resizer changes, macro pin cells held
------------------------------------------------------

Run r21's placement (no kept resizer changes, no routability mode, target
density 0.58), with the macro pin cells marked don't-touch during the
placement's repair and locked while the design is legalized, so that
repair buffers their nets instead of resizing them (run r22 left a
resized read capture register 46 um from its pin). Global placement
reached its target, but repair_design stopped with RSZ-3006: it could not
buffer before the loads of u_store/_014_, since one load is the don't-touch
input buffer u_store/u_bank_7.u_macro_csb0_buffer (ODB-1211). Not taken
further.

Run r25: one free site beside every cell
----------------------------------------

The flow's placement with the legalizer keeping one free site on the
right of every cell (``set_placement_padding -global -right 1``) and the
macro pin cells held as in run r24. A trial legalization of run r18's
placed database, in a diagnostic session outside the flow, had shown the
effect of the padding alone:
the bins of 250 pins or more fell from 130 to 7 and the wirelength rose
by 11%; with one site on each side it rose by 52%.

============================== ============== ==============
figure                         runs r15, r18  run r25
============================== ============== ==============
bins of 250 pins or more       130            6
bins of 200 pins or more       637            487
setup at ss after placement    +1.60 ns       +1.47 ns
wirelength after legalization  2,245,956 um   2,419,123 um
largest legalization move      371.8 um       376.6 um
region hub (check_floorplan)   55.4%          55.3%
first global route: usage      44.26%         52.30%
first global route: overflow   0              1,098
setup at ss, first route       -2.052 ns      -1.513 ns
============================== ============== ==============

check_floorplan passed on run r25's placement. The padding lengthened
every unit's nets (remodulator +39%, interpolator +22%, gain and LMS +11%,
by half-perimeter), and the global route needed 18% more wire and could
not settle. Its electrical repair had not finished one iteration after
six minutes, as in run r22, and the stage was stopped.

Run r26: a second placement without fences (diagnostic session)
---------------------------------------------------------------

Run r18's placed database, with the 600 macro pin cells locked, placed
again without fences from its own positions (``global_placement
-skip_initial_place -routability_driven -density 0.58``, no timing-driven
mode) and legalized, in a diagnostic session outside the flow on four
threads. The
routability mode now ran: 3,004 iterations, +26.5% inflation.

============================== ============== ==============
figure                         runs r15, r18  run r26
============================== ============== ==============
bins of 250 pins or more       130            0
bins of 200 pins or more       637            75
wirelength after legalization  2,245,956 um   2,279,370 um
regions hub/h1/h2/v1/v2        55/52/50/51/18 50/47/45/55/47
first global route: usage      44.26%         43.25%
first global route: overflow   0              0
setup at ss, first route       -2.052 ns      -2.870 ns
============================== ============== ==============

The flow's stages from the spares to the global route ran on it (six
threads, in a separate folder); the tree stage estimated 2.517 to
2.762 ns. The global route's repair was stopped unfinished, since the
placement fails check_floorplan: the units left their fences (gain and
LMS group 73.9% in h1C, hub and h2C; sync slicer 55.1%; registers 0.0%;
interpolator 80.3%; remodulator 87.6%; carrier units 75.7%; at least 95%
each is the plan's rule), largely into v2, which held 17.5% before. It
shows what the routability mode does once it may inflate cells: the dense
bins go, the wirelength grows by 1.5%, and the first route has no
overflow.

Run r27: no empty zones
-----------------------

With v2S and v2N no longer filled during the fenced placement, the cells
outside the fences had room, and the routability mode ran (inflation
+56.6%) until the fence of the carrier units reached a target density of
1.006 and it went back to its least congested iteration. The
timing-driven step then diverged at an overflow of 0.195 as before, with
the wirelength at 2.73 Mum against run r18's 2.15 Mum, and legalization
failed on six downconverter cells that the placer had put in the north
strip near x 100 to 114 um, where there are no rows (DPL-0036).

Run r28: the kept buffers joined to fences, a second fenced placement
----------------------------------------------------------------------

After the flow's global placement, the 5,741 cells outside the fences
joined the fence of most of their neighbours, and a second global
placement started from the first's positions with the fences
(``-skip_initial_place -routability_driven``, no timing-driven mode). The
routability mode inflated the remaining cells outside the fences by 133%
and the hub column's fence by 80.9%, reached a target density of 1.053 in
that fence and went back; the placement then diverged (wirelength 18.3 Mum
at iteration 2,070, against 2.2 Mum at its start) and was stopped.

Run r29: a second placement without fences, the mouths still filled
--------------------------------------------------------------------

As run r26, but inside the flow: after the fenced global placement the
fences were removed while the mouth and empty-zone fillers stayed, and a
second global placement (``-skip_initial_place -routability_driven``)
started from the first's positions. Two versions ran: one without any
fence (routability inflation +17.0%, 2,341 iterations), and one that kept
the fences of the three units in v1 and v2 (+50.6%, 731 iterations). Both
stopped in the placement's repair with RSZ-3006, since macro pin cells
were don't-touch (all of them in a first try, the read captures alone in
a second) and repair could not buffer nets that they load (in the second
try u_store/captured[37], a load of a capture register's scan input). The
second version's global placement was saved, and its repair
and legalization were then run in a diagnostic session (pin cells given
their own masters back and locked) on three threads:

============================== ==============
figure                         run r29        
============================== ==============
bins of 250 pins or more       23
bins of 200 pins or more       224
wirelength after legalization  2,560,633 um
setup at ss after placement    -0.32 ns
regions hub/h1/h2/v1/v2        57.3/52.5/53.0/50.5/16.4
============================== ==============

check_floorplan rejects it: the units left their fences in the h
channels (gain and LMS group 78.0% in h1C, hub and h2C; interpolator
31.6% in h1E; remodulator 92.5%; carrier units 65.1%), while the three
fenced units stayed (99.4 to 100%). Filled mouths do not hold the units
in the placer, which sees density, not walls.

Runs r30 and r31: no kept resizer changes, the routability mode working
-----------------------------------------------------------------------

Run r20's placement (``-keep_resize_below_overflow 0`` with the
routability mode) on eight threads, with the macro pin cells given their
own masters back after the placement's repair and locked while the design
is legalized (no don't-touch, so repair may still buffer their nets). Run
r31 is the same at a target density of 0.55 instead of 0.58, on six
threads. Both passed check_floorplan, and both went on through the spares,
the scan chains and the tree on seven threads.

============================== ============== ============== ==============
figure                         runs r15, r18  run r30        run r31
============================== ============== ============== ==============
routability inflation          0%             +53.5%         +50.7%
bins of 250 pins or more       130            92             82
bins of 200 pins or more       637            320            334
setup at ss after placement    +1.60 ns       +0.51 ns       +0.15 ns
largest legalization move      371.8 um       147.0 um       199.9 um
pin cells given master back    --             192            192
regions hub/h1/h2/v1/v2        55/52/50/51/18 53/60/51/51/17 53/59/51/52/18
tree stage at ss               --             2.716-3.010 ns 2.728-3.046 ns
after the tree's repair        --             +0.250/+0.080  +0.022/+0.083
first global route: usage      44.26%         58.68%         --
first global route: overflow   0              7,436          --
first global route: wire       4,106,817 um   5,319,741 um   --
setup at ss, first route       -2.052 ns      -15.809 ns     --
============================== ============== ============== ==============

Regions are check_floorplan's (h1 59.8% and 59.0% against the plan's 60%).
"After the tree's repair" is setup at ss and hold at ff. Run r30's global
route was stopped in its electrical repair; run r31's was stopped during
its first route, to free its cores, once run r30's figures were known.
With the cells inflated inside the fences the first route needs 30% more
wire than run r18's and overflows in 7,436 gcells.

Run r32: taller channels (trial outside the goal)
-------------------------------------------------

To see whether the outline is what binds, h1 and h2 were both made 20.7
um (three macro pin pitches) taller: a die of 2,340.0 by 1,618.4 um,
3,787,088 um2, against the goal's 3,700,000 and run r12's 3,801,069. Two
placements ran on seven threads each: the flow's own (r32a) and run r30's
(r32b). Both passed check_floorplan.

============================== ============== ============== ==============
figure                         run r18        run r32a       run r32b
============================== ============== ============== ==============
routability inflation          0%             +17.6%         +70.9%
global placement stops at      0.194          0.192          0.194
bins of 250 pins or more       130            46             105
bins of 200 pins or more       637            347            295
setup at ss after placement    +1.60 ns       +1.30 ns       -0.22 ns
largest legalization move      371.8 um       696.7 um       215.7 um
regions hub/h1/h2/v1/v2        55/52/50/51/18 54/55/44/51/18 48/54/46/52/18
first global route: overflow   0              82,935         11,586
first global route: usage      44.26%         65.19%         57.63%
first global route: wire       4,106,817 um   6,349,407 um   5,551,691 um
setup at ss, first route       -2.052 ns      -16.409 ns     -27.293 ns
============================== ============== ============== ==============

With the taller channels the routability mode of the flow's own
placement inflated cells for the first time (+17.6%), and the placer
still stopped at 0.192 when it kept the resizer's buffers. Both first
global routes ended with congestion (GRT-0115), far worse than on the
goal's outline, and both stages were stopped in their repair. Taller
channels alone do not make the design routable: run r32a's placement,
the flow's own with more room, ends with 3,206,489 um of half-perimeter
wirelength after legalization (run r18: 2,245,956 um, +43%; the
routability inflation and a legalization move of up to 697 um spread it),
and its first route needs 55% more wire.

Where the extra wire comes from
-------------------------------

The first route's wire follows the placement's wirelength, with some ten
points more for the detours of congestion: run r25 +7.7% half-perimeter
and +18% routed, run r30 +19% and +29% (2,675,162 um after legalization),
run r32a +43% and +55%. A diagnostic session on run r30's tree database
routed it once without the step that routes the clock nets first: 7,295
gcells over and 5,284,475 um of wire, against 7,436 and 5,319,741 um with
that step, so the clock nets routed first are not the cause. Run r18's
placement is the one that keeps the wirelength low, and it does so by
leaving the units packed.

What the runs show
------------------

On this outline every placement that spreads the units' cells, by
padding (r25), by the routability mode inside the fences (r30) or without
fences (r26, r29), or by reaching the target overflow without kept
buffers (r22), lengthens the wires enough that the first global route
overflows (788 to 7,436 gcells) or, without fences, takes the units out of
their zones, and taller channels (run r32) made the first route worse,
not better. The one placement whose first route has no overflow is run
r18's, whose dense bins leave its detailed route at 19,710 violations
after eight iterations. None of the placement changes is in the flow.
