R55: the second placement padded, without the routability mode, and straightened detours in lanes
================================================================================================

Run: diagnostic runs in clones of commit 5024fbe, each with its own build
folder started as a copy of run r53's (runs/r53_repaired_rtl_make_signoff.rst),
so that every variant begins from run r53's fenced placement of the
repaired RTL (legalized at 2,847,881 um), the fenced placement that the
flow makes. Only flow/spread.tcl's global placement and legalization
lines were changed, one variant at a time, on four threads. Two variants
were then taken through ``make groute`` (spare clusters, scan stitching,
tree, global route), side by side on cores 0 to 7 (eight threads) and 8
to 14 (seven threads), with the global-route stage writing its database
once more just before the detours are straightened. The flow that came
of it is commit 64d7783.

Why
---

Run r54's router reports (runs/r54_fenced_placement_without_routability.rst,
section The router's reports) place most of its last violations where
the units packed: the carrier tracker in h2 west and the line sequencer
in the hub's west, at 58 to 70% of the area in the second placement. The
second placement's routability mode gave that packing: its own
congestion estimate counted 63 to 68% of its tiles over on every
placement, release 1.0's RTL among them, so it raised its target
density from 0.58 to 0.65 to 0.74 while it inflated cells, without a
signal of where the router would fail.

Second placements from run r53's fenced placement
-------------------------------------------------

Bins of 13.8 um by pins come from scripts/pin_density.tcl. The three
area columns are the share of the area that the standard cells fill in
h2 west next to bank 0's pins (x 500 to 713 um, y 1,070 to 1,130 um),
h2 west below that (y 987 to 1,070 um) and the hub's west (x 1,100 to
1,250 um, y 600 to 800 um), counted by a script that sums the cell
areas whose origin lies in each box.

============================================ ============ ========== ===== ===== =====
second placement                             legalized    bins of    h2W   h2W   hub
                                             wire         200 / 250  pins  lower west
                                                          pins
============================================ ============ ========== ===== ===== =====
routability mode, density 0.58 (run r53)     2,485,122 um 212 / 11   --    --    --
routability mode, density 0.50 (raised to    2,453,239 um 305 / 82   41%   58%   70%
0.52 by the placer)
routability mode, its maximum density 0.60   stopped in legalization (DPL-0036)
no routability mode, density 0.55            2,179,909 um 220 / 1    48%   50%   54%
no routability mode, density 0.60            2,055,387 um 415 / 9    50%   55%   60%
no routability mode, one site of padding,    2,195,127 um 61 / 0     48%   50%   54%
density 0.66 (commit 64d7783)
release 1.0's RTL, routability mode, 0.58    2,279,370 um 75 / 0     40%   45%   52%
(run r53's diagnostic)
============================================ ============ ========== ===== ===== =====

A density of 0.46 with the routability mode was also started; the placer
raised it to 0.52 as well and placed exactly as the 0.50 variant. Every
variant without the routability mode went back to its snapshot at
iteration 307 (overflow 0.164 to 0.177, GPL-0999), which the placer's
divergence guard does; their legalized moves stayed within the
channels. The padded variant is the one with the fewest dense bins,
fewer than release 1.0's RTL had, for 3.8% less wire than that RTL.
flow/spread.tcl as committed repeats it exactly (2,195,126.6 um, the
same run on one core of four threads).

On this placement ``make place-report check-floorplan`` (core 14) passed:
setup at ss +1.287 ns with placement parasitics and -0.655 ns with the
report's trial global route, which ended without error, and every
check_floorplan target held (utilization 44.5%; hub 57.0%, h1 50.3%, h2
49.3%, v1 46.9%, v2 38.9%; units' first placement 99.4 to 100% in their
zones, final placement 0.0 to 91.2%).

Global route
------------

=============================== ============= ============= ============
                                padded, 0.66  0.55, no pad  run r54
=============================== ============= ============= ============
tree, adc_clk sinks at ss       2.555-2.806   2.490-2.774   2.941-3.294
first route: setup ss           +0.025 ns     +0.080 ns     -5.416 ns
detours held from repair        78            101           150
final route overflow            0             0             6
setup ss after repair           +0.242 ns     -0.172 ns     +0.016 ns
hold ff after repair            +0.097 ns     +0.088 ns     +0.074 ns
detours straightened            74            105           145
stage time                      630 s         --            1,960 s
=============================== ============= ============= ============

The tree's target is back under the plan's 3 ns on both placements.

Detailed route
--------------

On the padded variant's global route, a first detailed route ran twice
side by side, each in a session of its own on seven threads
(``detailed_route -drc_report_iter_step 1``): once on the stage's own
database, whose 74 detours share each channel's centre line, and once
on the database written before straightening, straightened in a script
session with the lanes of commit 64d7783 (flow/guides.tcl): each leg
along a channel takes one of the channel's lanes, three gcells apart
across its width, a lane costing three gcells more for each
straightened leg already on it.

=========== ============ ============ ============ ==========================
iteration   centre line  lanes        run r54      run r37 (release 1.0's RTL)
=========== ============ ============ ============ ==========================
0           70,538       61,807       92,162       47,715
1           37,164       35,537       53,867       27,706
2           33,290       32,533       46,385       27,015
3           10,949       10,600       19,696       5,165
4           stopped      5,355        10,467       755
5                        4,101        7,560        163
6                        3,300        --           --
=========== ============ ============ ============ ==========================

The centre-line route was stopped after iteration 3 to free its cores,
since the lanes were ahead at every iteration. The lanes' route ended
at iteration 6, as set; it converges faster than run r54's but slower
than run r37's. Its last report's 3,300 markers (1,983 met1 shorts, 525
met2 shorts, 480 met1 and 213 met2 spacing) lie in three spots of about
75 um:

- 831 in h2 west at x 250 to 325 um, y 1,050 to 1,125 um, where 786
  cells of the carrier NCO hold 6,018 pins in 90 by 90 um (53% of the
  area: small cells, many pins);
- 791 in the hub at x 1,110 to 1,190 um, y 720 to 830 um, filled to 79%
  after the global route's repair by 695 cells of the timing tracker and
  56 of the tree stage's delay cells, which the stage puts beside the
  heads that it balances;
- 712 in h1 east at x 1,610 to 1,700 um next to v2, the corner of bank
  7's pin rows, among 293 cells of the interpolator (47%).

The flow's first detailed route runs 20 iterations, and the two repair
rounds and the closing ECO each route again. Run r56 is ``make signoff``
of commit 64d7783 from a clean checkout.

Global-route adjustments raised
-------------------------------

From run r56's second placement (runs/r56_padded_placement_make_signoff.rst),
which is run r55's, the backend stages of commit 42ceab3 ran once more
up to the global route in a clone of its own with flow/backend_settings.tcl's layer
adjustments raised from 0.35 and 0.25 to 0.5 and 0.4 on met1 and met2,
to leave the cells' pins more of those layers (cores 0, 1 and 8 to 14,
eight threads). Its first route gave setup -10.928 ns at ss (total
-1,283.6 ns) with 203 detours held, against +0.025 ns and 78 on the
flow's adjustments, so the stage was stopped there; the flow keeps 0.35
and 0.25.
