Runs
====

One line for each run of the flow that reached placement or beyond. Slack
is setup at ss_100C_1v60 with the func SDC, with placement parasitics and
then with global-route parasitics, and hold is at ff_n40C_1v95 after
global route. Routed runs give the sign-off figures instead: setup and hold
(or removal) at the worst corner with extracted parasitics, and the DRC
deck's count. Area is standard-cell area without macros.

==== ======= ========= =============== ============== ========= ======== ============== ==========
run  commit  stage     WNS (ns)        TNS (ns)       hold (ns) overflow DRC            area (um2)
==== ======= ========= =============== ============== ========= ======== ============== ==========
r04a a500123 placement -0.872 / -2.203 -5.34 / -36.9  --        32       --             532,605
r04b df4e699 placement -1.746 / -3.310 -2.21 / -14.81 --        691      --             540,233
r04c f54161b placement +0.859 / -0.472 0 / -1.34      --        334      --             544,769
r05  f54161b routing   -- / -0.668     -- / -1.92     -0.087    --       45 (router)    --
r06  71e70af sign-off  -1.200 (routed) --             -0.260    0        0 (deck)       590,360
r07  a855993 placement +1.474 / -3.817 0 / -6.56      --        1,049    --             556,802
r08  a855993 routing   -- / -1.321     -- / -3.26     -0.005    66       1,880 (router) --
r09  7a590b6 sign-off  -3.296 (routed) -11.67         -0.044    75       8 (deck)       586,783
r10  4865b5f sign-off  -2.011 (routed) -26.98         +0.078    1        1,172 (deck)   590,588
r11  0fe9d67 sign-off  -0.772 (routed) -6.203         +0.087    2        0 (deck)       591,544
r12  1deff97 sign-off  -0.652 (routed) -2.674         +0.080    2        0 (deck)       592,401
r13  27cb3ae sign-off  -0.652 (routed) -2.674         +0.080    2        0 (deck)       592,401
r14  d2ee901 groute    +0.82 / -0.690  0 / -4.377     -0.267    17       --             596,830
r15  dbdc719 groute    +1.60 / -0.020  0 / -0.108     +0.087    7        --             571,280
r16  10bfa83 A1 ECO    -0.651 (routed) -2.668         +0.080    --       0 (deck)       592,401
r17  0d1069b groute    +1.60 / +0.261  0 / 0          +0.061    7        --             576,522
r18  c1afe85 groute    +1.60 / +0.297  0 / 0          +0.061    26       --             580,395
r19  fb81962 A1 ECO    --              --             --        --       0 (deck)       592,401
r20  c1afe85 placement +0.51 / --       --             --        --       --             --
r21  8aa80ff placement +0.81 / --       --             --        --       --             --
r22  8aa80ff placement +0.74 / -3.999  -- / -236.6    +0.071    --       --             --
r23  2e27460 placement --              --             --        --       --             --
r24  2e27460 placement --              --             --        --       --             --
r25  2e27460 groute    +1.47 / -1.513  0 / -36.89     +0.068    1,098    --             --
r26  2e27460 groute    -- / -2.870     -- / -50.11    +0.074    0        --             --
r27  2e27460 placement --              --             --        --       --             --
r28  2e27460 placement --              --             --        --       --             --
r29  2e27460 placement -0.32 / --      --             --        --       --             --
r30  2e27460 groute    +0.51 / -15.809 -- / -429.3    +0.073    7,436    --             --
r31  2e27460 cts       +0.15 / --      --             --        --       --             --
r32a 2e27460 groute    +1.30 / -16.409 -- / -685.1    +0.089    82,935   --             --
r32b 2e27460 groute    -0.22 / -27.293 -- / -554.5    +0.061    11,586   --             --
r33  abd63fa groute    -- / -4.041     -- / -275.2    --        14,387   --             --
r34  abd63fa groute    --              --             --        --       --             --
r35  abd63fa routing   -- / +0.027     -- / 0         +0.079    0        0 (router)     --
r36  abd63fa groute    -3.72 / -4.897  -7.36 / -68.12 +0.078    17       --             --
r37  867f3e4 sign-off  +0.193 (routed) 0              +0.058    0        0 (deck)       584,507
r38  867f3e4 A1 ECO    --              --             --        --       --             --
r39  6fdcf7b A1 ECO    --              --             +0.058    --       0 (router)     --
r40  d297b7e sign-off  +0.148 (routed) 0              +0.081    0        0 (deck)       586,215
r41  d8b89ff sign-off  +0.146 (routed) 0              +0.080    --       0 (deck)       586,215
r42  8ff4779 ECO       -0.393 (flow)   -11.933        +0.082    --       0 (router)     --
r43  a4daadd sign-off  +0.148 (routed) 0              +0.081    0        0 (deck)       586,195
r43a a4daadd sign-off  +0.145 (routed) 0              +0.080    --       0 (deck)       586,195
r44  d297b7e routing   -- / -0.154     -- / -0.188    +0.059    --       0 (router)     --
r45  73b1d3f sign-off  +0.184 (routed) 0              +0.080    0        0 (deck)       586,380
r46  b2f06f1 ECO       +0.012 (flow)   0              +0.082    --       0 (router)     --
r47  b2f06f1 routing   -- / -2.854     -- / -10.631   +0.072    0        0 (router)     --
r48  8e9efd5 sign-off  -0.069 (routed) -0.069         +0.080    0        0 (deck)       589,310
r49  336ec7d ECO       -0.177 (flow)   -3.651         +0.026    --       0 (router)     --
r50  fe74e47 groute    -- / -3.600     -- / -4.056    +0.049    0        --             --
r53  378c338 groute    +2.08 / -4.033  0 / -85.546    +0.084    986      --             --
r54  9744593 groute    +1.87 / +0.016  0 / 0          +0.074    6        --             --
r55  64d7783 groute    +1.287 / +0.242 0 / 0          +0.097    0        --             --
r56  64d7783 routing   -- / -0.015     -- / -0.097    +0.079    0        168 (router)   --
r57  718e6e4 tree      --              --             --        --       --             --
r58  361aa8c groute    -- / +0.351     -- / 0         +0.087    0        --             --
r59  361aa8c groute    -- / +0.351     -- / 0         +0.087    0        --             --
r60  f4b27d3 groute    -- / -0.078     -- / -0.078    +0.091    0        --             --
r61  73f91f5 sign-off  +0.739 (routed) 0              +0.083    0        0 (deck)       601,826
==== ======= ========= =============== ============== ========= ======== ============== ==========

Runs r20 to r22 ran the flow of the commit given with the placement change
that each record describes; none of these changes is in the flow.
Runs r23 to r32 did the same (runs/r23_placement_dense_bins.rst); run r32
also made h1 and h2 20.7 um taller, outside the die-area goal. Runs
r23, r24, r27 and r28 stopped in the placement stage, and r31 after the
tree. The global-route figures of runs r25, r26, r30 and r32 are those of the
first route, before any repair, and their overflow is that route's. Run
r26 and the slack of run r29 come from placements finished in diagnostic
sessions outside the flow (the record says how).

Runs r33 to r36 (runs/r33_second_placement.rst) ran the flow of commit
abd63fa with the change that the record gives. Run r33's figures are
those of its first route. Run r34's two global routes ended their first
route with congestion and were stopped before its table. Run r35's
figures are its global route's after repair and its first detailed
route's violation count, on run r26's placement.

Run r37 (runs/r37_spread_stage.rst) is the flow with the second placement
as a stage of its own, to a routed database and a sign-off run; its
overflow is the global route's after repair, its area sign-off's cell
area. Run r38 is the A1 ECO on run r37's A0, which stopped at its guard
(runs/r38_a1_eco_on_r37.rst). Run r39 is the same ECO with its guard
changed, whose hold figure is the ECO stage's own at ff. Run r40
(runs/r40_closing_eco.rst) adds the closing ECO stage; its figures are
sign-off's, and its area sign-off's cell area. Run r41 is revision A1
on run r40's A0, with sign-off's figures for level silba_cci_a1
(runs/r41_a1_on_r40.rst). Run r42 is a diagnostic run of the closing
ECO stage alone with resistance-aware incremental routes, on run r40's
database; its figures are the stage's own with the flow's constraints,
whose setup path is the scan_en max-delay path, and its commit is the
one that adds the option (runs/r42_resistance_aware_eco.rst).

Run r43 (runs/r43_release_make_signoff.rst) is release 1.0: ``make
signoff`` on a clean checkout, with sign-off's figures for level
silba_cci and, on the row r43a, for level silba_cci_a1. Run r44
(runs/r44_clock_guides_raised.rst) is a diagnostic first detailed route
of run r40's global route (whose figures equal run r43's) with the
clock guides raised to met3 and met4, by scripts outside the flow; its
figures are the route's own with the flow's constraints, and its commit
is run r40's. Run r45 (runs/r45_clock_guides_signoff.rst) is ``make
signoff`` of the flow with that change, in a copy of run r43's build
folder, redone from the global route on; its figures are A0's sign-off
figures. The change went into the flow in commit 73b1d3f.

Run r46 (runs/r46_detours_straightened.rst) is a diagnostic run of the
closing ECO stage alone with its detours straightened, on run r45's
routed database, on three threads; its figures are the stage's own with
the flow's constraints, and its commit is the one that adds the change.

Run r47 (runs/r47_new_machine_groute.rst) is ``make signoff`` of commit
b2f06f1 on a clean checkout on a new machine, stopped after its first
detailed route; its figures are that route's own with the flow's
constraints, and its overflow the global route's.

Run r48 (runs/r48_straightened_global_route.rst) is ``make signoff`` in
a copy of run r47's folder, redone from the global route on with the
detours straightened, under three commits in turn (the record says
which stage ran under which); its figures are A0's sign-off figures, and
its commit the last of the three.

Run r49 (runs/r49_clock_branch_repeater.rst) is a diagnostic run of the
closing ECO stage alone, with a repeater on the slow clock branch that
the flow does not keep, on run r48's routed database; its figures are
those of its first routing round with the flow's constraints.

Records
-------

* r01_model_acquisition.rst: the reference model does not lock on the
  first specification.
* r02_lms_close_updates.rst: LMS updates less than ten samples apart.
* r03_mutants.rst: mutation runs.
* r04_first_placement.rst: first synthesis counts, TAPS, first placements.
* r05_first_route.rst: spares, scan chains, clock tree, global and
  detailed route (still running when recorded; 45 is the router's
  violation count at its last iteration, not a DRC deck's).
* r06_first_signoff.rst: the r05 placement routed to GDS and the first
  whole sign-off run.
* r07_frozen_placement.rst: the LMS operand registers, placement of the
  frozen RTL, a global route that overflowed, and the clock-tree rework.
* r08_frozen_route.rst: the frozen RTL through the tree, global route and ten iterations of detailed routing,
  with the stops that shaped the antenna strategy.
* r09_frozen_signoff.rst: the frozen RTL to GDS with the reworked clock tree, the
  repair stage's attempts after detailed routing, and the whole sign-off run that
  first wrote runs/signoff.csv.
* r10_h2_widened.rst: h2 widened at the v2 junction, the repair round in the
  detailed route's own session, the ECO routes tried after it, and the whole
  sign-off run that wrote runs/signoff.csv.
* r11_clean_rebuild.rst: the detailed route split into its first route and
  a repair stage in a session of its own, repair that keeps out buffers
  sized for an ideal wire, critical nets first at global route, and the
  whole rebuild from a clean checkout with ``make signoff``.
* r12_two_repair_rounds.rst: two repair rounds after the first detailed
  route, each a stage of its own, from run r11's first route; the first
  sign-off run with routing, DRC and LVS passing and no check failed.
* r13_clean_rebuild_r12_flow.rst: ``make signoff`` on a clean checkout of
  run r12's flow, which gave run r12's sign-off figures again.
* r14_outline_inside_goal.rst: the outline inside the 3.70 mm2 goal, with
  empty routing strips and the macro pin cells, to global route without
  fences; every gate before detailed routing missed.
* r15_unit_fences.rst: units held to zones while placed, four fence
  layouts that failed and the one that held, and its global route.
* r16_a1_eco.rst: the A1 ECO from spare cells on run r13's A0, its
  antenna rounds, and the A1 sign-off runs and own checks.
* r17_tree_on_new_outline.rst: the clock tree from the floorplan on run
  r15's placement, to global route, with the clock report there.
* r18_route_adjustments.rst: the global route's layer adjustments and
  the clock nets routed first on an empty grid, its gates, and the first
  detailed route's slow convergence traced to a global placement that
  stopped at an overflow of 0.194.
* r19_a1_eco_li1_antenna.rst: the A1 ECO again on run r13's A0, with the
  li1 landings mended and widened guides in the antenna rounds, and the
  layout checks of the sign-off command on it.
* r20_placement_resize_revert.rst: a placement trial in which the
  timing-driven mode keeps none of the resizer's changes, so that the
  placer reaches its target overflow; not adopted.
* r21_placement_converged.rst: two placements that reach the target
  overflow (no kept resizer changes, no routability mode; then the macro
  pin cells held and a target density of 0.55), with their density and
  pin-reach figures; not adopted.
* r23_placement_dense_bins.rst: runs r23 to r32, ten placement trials
  against the dense bins of run r18's placement (no revert, pin cells
  held, cell padding, a second placement with and without fences, no empty
  zones, the routability mode working inside the fences, taller
  channels), with pin counts
  by bin, zone containment and first global routes; none adopted.
* r33_second_placement.rst: runs r33 to r36, wider layer adjustments at
  the global route, padding of the dense bins only, run r26's placement
  through the flow's global and first detailed route, and the second
  placement inside the placement session.
* r37_spread_stage.rst: the second placement as a flow stage, its global
  and detailed routes, the repair rounds, the sign-off run (SIGNOFF OPEN:
  antenna and slew) and the own checks on the routed database.
* r38_a1_eco_on_r37.rst: the A1 ECO on run r37's A0, which stopped at
  its metal-only guard on 15 checker markers that A0's own database
  already has.
* r39_a1_guard_on_r37.rst: the A1 ECO's guard counting only markers that
  A0 lacks, tried on run r37's A0, and the base-layer comparison of that
  trial.
* r40_closing_eco.rst: the tree's nets named apart from its cells, the
  closing ECO stage in two versions, and the sign-off run and own checks
  on its result.
* r41_a1_on_r40.rst: revision A1 on run r40's A0, its antenna rounds in
  three versions, its sign-off run (SIGNOFF OPEN: electrical) and its
  own checks.
* r42_resistance_aware_eco.rst: the closing ECO stage with
  resistance-aware incremental routes, run alone on run r40's database
  (26 slew pins by the flow's count, from 42).
* r43_release_make_signoff.rst: release 1.0, ``make signoff
  SIGNOFF_FLAGS=--record`` on a clean checkout of commit a4daadd: both
  revisions SIGNOFF OPEN on electrical alone (A0 26 slew pins at ss, A1
  51), the own checks of both, and ``signoff run --release`` on each
  level. runs/signoff.csv is written from this run.
* r44_clock_guides_raised.rst: the global router's clock nets on met1
  and met2 despite the clock's layer range, and the clock guides raised
  to met3 and met4 (first detailed route only: clean, and no load of a
  net above the leaves over the slew limit).
* r45_clock_guides_signoff.rst: the clock guides raised at the global
  route, through the A0 sign-off run in a copy of run r43's folder: no
  clock pin over the slew limit, 21 signal slew pins at ss, setup +0.184
  ns; the own clock report's slew passes and its skew misses (0.312 ns).
* r46_detours_straightened.rst: the closing ECO stage with the detours
  of its changed nets straightened through the channels, alone on run
  r45's routed database: 2 slew pins by the flow's count, from 21.
* r47_new_machine_groute.rst: ``make signoff`` of commit b2f06f1 on a
  clean checkout on a new machine, whose placements differ
  from run r43's: setup -2.152 ns at the global route on a net routed
  over ten times its pins' spread, 36 detoured nets; stopped after the
  first detailed route.
* r48_straightened_global_route.rst: detours straightened from the
  global route on, in a copy of run r47's folder, to a sign-off run: A0
  SIGNOFF FAIL with 16 clock-branch slew pins and setup -0.069 ns on one
  endpoint; no signal slew pin; clock skew 0.266 ns within the plan.
* r49_clock_branch_repeater.rst: a clkbuf_16 half way along the slow
  clock branch in the closing ECO: its loads' slew falls to 0.559 ns,
  but they arrive 0.34 ns later, past the plan's insertion and skew;
  not kept.

Run r50 (runs/r50_far_branch_tree.rst) is a diagnostic run of the tree
stage and the global route with the first form of the far-branch tree
and the held detours, on a clean checkout of commit fe74e47 whose tree
and global-route scripts were replaced before make reached them; its
figures are the global route's own after repair with the flow's
constraints, and its commit is the one that the clone was made from.

Run r51 is ``make signoff`` on a clean checkout of commit ff114f2. It
stopped in the scan-stitch stage, which found no second stage behind
u_packet_port/u_link_open_sync.stage_1: the placement's repair had put a
buffer on that synchronizer's 82 um stage net. Commit 2a31d6a holds every
synchronizer's first-stage net from placement repair. Run r52 is ``make
signoff`` on a clean checkout of commit 2a31d6a; its machine was replaced
during its global-route stage, and nothing of it remains but the figures
that the record of run r53 quotes. Neither run has a row.

Run r53 (runs/r53_repaired_rtl_make_signoff.rst) is ``make signoff`` of
the repaired RTL on a clean checkout of commit 2a31d6a, continued from
the global route under commit 378c338 in the same clone. Its figures are
the fenced placement's and the global route's after repair with the
flow's constraints, taken before the stage straightens 258 detours, and
its overflow is the final global route's.

Run r54 (runs/r54_fenced_placement_without_routability.rst) is a
diagnostic run of the repaired RTL with the fenced placement's
routability mode left out, a flow that commit 9744593 kept and commit
1f192d8 reverted; its figures are the fenced placement's and the global
route's after repair with the flow's constraints, and its overflow is
the final global route's.

Run r55 (runs/r55_padded_second_placement.rst) is a set of diagnostic
second placements from run r53's fenced placement, two of them taken to
the global route in copies of run r53's folder; its row is the padded
placement that commit 64d7783 makes, with the placement report's setup
and the global route's after repair with the flow's constraints, and
the final global route's overflow.

Run r56 (runs/r56_padded_placement_make_signoff.rst) is ``make signoff``
on a clean checkout of commit 64d7783; its row is the first detailed
route's, with the flow's constraints on the extracted wires, and the
violations that the router left. Its repair rounds, ECO and sign-off had
not ended when the record was written.

Run r57 (runs/r57_hub_tree_cells.rst) is ``make signoff`` on a clean
checkout of commit 718e6e4, stopped during its global route; it served
to read where the tree stage's hub cells land and to try second
placements beside it. Its row has no figure, since it was not taken to
a global route.

Run r58 (runs/r58_hub_room_make_signoff.rst) is ``make signoff`` of
commit 361aa8c in a build folder seeded with run r57's files up to the
fenced placement, and run r59 (runs/r59_hub_room_clean_checkout.rst) is
the same on a clean checkout with an empty build folder; both give the
global route's figures after repair with the flow's constraints. Both
ended with their machine's session during the first detailed route.

Run r60 (runs/r60_nco_blockages_groute.rst) is ``make signoff`` of
commit f4b27d3 in a build folder seeded with run r59's files up to the
fenced placement; its row is the global route's after repair with the
flow's constraints. It ended with its machine's session during the first
detailed route.

Run r61 (runs/r61_nco_blockages_make_signoff.rst) is ``make signoff`` on
a clean clone of commit f4b27d3 with an empty build folder, fast-forwarded
to commit 73f91f5 before make reached the closing ECO; its row is A0's
sign-off (SIGNOFF FAIL: slack on a stale pending row, electrical open),
with the global route's overflow.
