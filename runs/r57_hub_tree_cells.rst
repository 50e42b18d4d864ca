R57: where run r56's hub violations come from
==============================================

Run: ``make signoff`` on a clean clone of commit 718e6e4 with its own
empty build folder, backend stages on cores 2 to 13 with twelve threads.
It was stopped by hand during its global route, once the tree stage had
written its database; it served only to read the placement and the tree
that the flow of commit 64d7783 makes, and to try second placements
beside it. No detailed route, repair round or sign-off was run.

Placement and tree
------------------

The run repeats run r56's figures: the fenced placement took 1,138 s,
the second placement legalized at 2,195,126.6 um of wire, and the tree
puts adc_clk's sinks at 2.555 to 2.806 ns at ss.

The two spots of run r56's first detailed route were measured on this
run's databases (cell area over free row area in the box):

=============================== ============ ============= ============
box                             second       after the     after the
                                placement    tree stage    global route
=============================== ============ ============= ============
hub, x 1,125 to 1,200 um,       52.6%        82.8%         --
y 725 to 775 um
h2 west, x 225 to 325 um,       54.8%        --            59.4%
y 1,050 to 1,125 um
=============================== ============ ============= ============

- Hub: the box lies south-west of the hub's centre (1,170.0, 779.2).
  The tree stage places its hub inverters, the branch drivers of the
  near groups and their delay cells at the centre and legalizes them
  there; on this tree 31 branch drivers (clock_branch_*), 30 delay cells
  (clock_delay_*) and 4 hub inverters (clock_hub_*) landed in the box
  among 398 cells of the timing tracker. This is where run r56 left 113
  of its 168 violations.
- h2 west: the box lies just below bank 0, whose lower edge (y 1,129.86
  um) holds 72 signal pins on met4. The cells there are mostly the
  carrier NCO's: of the nets with a pin in the box, 623 lie wholly in
  it, 306 partly and 111 pass through. Its pin density (0.81 pins per
  um2) is not the design's highest: bins of the gain and LMS unit at 0.9
  pins per um2 route without a violation.

Second placements tried beside the run
---------------------------------------

Each was a session of its own on this run's fenced placement, judged at
the legalized second placement:

- set_placement_padding on the hub's cells only: the global placer does
  not apply per-instance padding (only the legalizer does), so the
  global placement was unchanged;
- a placement blockage with a maximum density over the hub's hot box:
  the global placer treats it as a hard blockage;
- a second global placement started with a lower or higher initial
  density penalty (1e-3, 1e-2): the placer diverged and went back to its
  snapshot at an overflow of about 0.17 in every variant, and the count
  of bins over 70% stayed between 56 and 64.

Commit 361aa8c therefore keeps a 70 um square at the hub's centre free of
cells during the second placement, with a hard blockage that is removed
before the database is written, so that the tree stage's cells find room
at the centre. The second placement then legalizes at 2,208,057.9 um
(run r58, runs/r58_hub_room_make_signoff.rst).
