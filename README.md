# Silba-CCI

Silba-CCI is the co-channel interference canceller of an 8-VSB terrestrial
demodulator. It sits between the IF ADC and the demodulator's
downconverter and removes a co-channel NTSC station: each incoming line is
averaged into one of eight line templates, and the template of the line now
arriving is interpolated to 80 MS/s, scaled by an LMS-adapted complex gain,
remodulated to IF and subtracted from the raw sample. The block is one flat
level, silba_cci, on sky130hd at 80 MHz at the slow corner, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros (revision A0). A metal-only
revision A1 follows.

![routed silba_cci, run r48](doc/images/route_r48.png)

The picture (drawn from the GDS by scripts/gds_image.py) is the routed
design of run r48 (runs/r48_straightened_global_route.rst), the latest
sign-off run, on the RTL before the repairs of the RTL freeze below, in
the outline inside the die-area goal (doc/images/route_r43.png is
release 1.0's): the eight macros in a three by three grid around the
hub, the logic in the hub and the channels, and the routing strips round
the grid free of cells. The repaired RTL has no routed layout that
reached sign-off yet; the global-route demand of run r53 is drawn in
doc/images/congestion_r53.png and that of run r56, on the padded second
placement, in doc/images/congestion_r56.png (scripts/congestion_map.tcl,
converted to PNG by ImageMagick's convert).

The design is **not signed off**. The RTL is frozen at commit 7b565ee,
which repairs three defects of the RTL of release 1.0 (section RTL
freeze). No layout of the repaired RTL has reached sign-off yet. Its
runs so far:

- run r53 (runs/r53_repaired_rtl_make_signoff.rst), `make signoff` from
  a clean checkout of commit 2a31d6a: the fenced placement legalized
  with 25% more wire than release 1.0's RTL (2,847,881 um against
  2,277,431), the final global route left 986 gcells over capacity, and
  the first detailed route stood at 14,246 violations after six
  iterations when it was stopped; the global-route stage's timing repair
  had first stopped with ODB-0372, which commit 378c338 mends;
- run r54 (runs/r54_fenced_placement_without_routability.rst), the fenced
  placement without its routability mode: 6 gcells over, but the first
  detailed route followed run r53's course (7,560 violations after six
  iterations). The router's reports place 57% of them in h2 west, where
  the carrier tracker filled 58 to 63% of the area, and 952 in v1's one
  corridor of straightened detours. CI's placement report stopped with
  GRT-0228 on that flow, which is not kept;
- run r55 (runs/r55_padded_second_placement.rst), second placements
  from run r53's fenced placement: the second placement's routability
  mode counted two thirds of its tiles over on every placement, release
  1.0's RTL among them, and raised its own target density while it
  inflated cells. Commit 64d7783 leaves it out and pads every cell by one
  site at a target density of 0.66: 61 bins of 13.8 um with 200 pins or
  more (run r53: 212), 2,195,127 um of legalized wire, a tree of 2.555 to
  2.806 ns at ss, a global route with no overflow, setup +0.242 ns and
  hold +0.097 ns after repair, and 74 detours straightened, now in lanes
  across each channel instead of on its centre line. Raising the global
  route's met1 and met2 adjustments to 0.5 and 0.4 on top of it made the
  first route worse (setup -10.928 ns, 203 detours), and was stopped;
- run r56 (runs/r56_padded_placement_make_signoff.rst), `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout of commit 64d7783,
  repeats run r55's placement, tree and global route exactly. Its first
  detailed route converges, slowly: after 21 iterations it left 168
  violations (61,807 after the first, 3,300 after the seventh; run r37
  on release 1.0's RTL: none after ten), in two spots of the hub and h2
  west, on timing-tracker and carrier-NCO nets, with setup -0.015 ns at
  ss, hold +0.079 ns, 664 slew misses and 413 antenna nets on the
  extracted wires, all of them left to the repair rounds and the closing
  ECO, which route again.
  Its first repair round added 115 cells, routed 2,731 nets again and
  was still routing (678 violations after thirteen iterations) when
  this README was written; the second round, the closing ECO and
  sign-off had not started, so it has no sign-off result. `.ci/run` passed on
  a clean clone of the same commit with an empty HOME (2,290 s); later
  commits change only comments, the README, run records and pending.

A layout of the repaired RTL that routes and signs off is the first open
item.

Every sign-off figure in this README below comes from layouts of the RTL
before the repairs (frozen at commit a855993), which carries the three
defects; those layouts no longer describe the design, and their figures
stand only as the flow's latest sign-off results.

The sign-off run of release 1.0 is run r43 (runs/r43_release_make_signoff.rst):
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
a4daadd, release 1.0, which built both revisions from the committed
files in 2 hours 35 minutes. Every figure below comes from that run
unless a row names another. A0 ended SIGNOFF OPEN: 27 checks pass, among
them:

- lock, bench, equiv and gatesim;
- slack: setup +0.148 ns and hold +0.081 ns at the worst corners;
- antenna (no net breaks a rule), clocks, routing, DRC (no marker) and
  LVS;
- power, 139.9 mW at tt on the workload;
- IR drop;
- goals, the die-area goal among them (3,691,616 um2 against at most
  3,700,000).

Electrical is open, on the pending list: 26 slew misses at ss, 5 at tt
and none at ff, 16 of them the loads of one clock branch net. Its
figures are in runs/signoff.csv. Two own checks miss: the clock report
(skew and that branch's slew) and check_floorplan (v1 density); the
table below and the record give them.

After the release the global-route stage raises the clock's guides to
its layers (commit 73b1d3f). Run r45 (runs/r45_clock_guides_signoff.rst)
is `make signoff` of that flow in a copy of run r43's build folder,
redone by make from the global route on; it is not a clean checkout, and
its A1 part had not ended when it was recorded. Its A0 is SIGNOFF OPEN
with 27 checks passing: setup +0.184 ns, hold +0.080 ns, and 21 slew
pins at ss, 3 at tt and none at ff, none of them a clock pin. The own
clock report's slew passes (0.743 ns at ss); its skew (0.312 ns) and
check_floorplan (v1 at 60.5%) still miss.

The latest sign-off run is run r48 (runs/r48_straightened_global_route.rst),
`make signoff SIGNOFF_FLAGS=--record` of commit 8e9efd5 in a copy of the
folder of run r47, a clean checkout of commit b2f06f1 on a new machine
(runs/r47_new_machine_groute.rst); make kept run r47's stages up to the
tree, whose inputs had not changed, and redid the rest. On this machine
the placements differ from run r43's, and the global route left 36 nets
routed round the die. The global-route stage now straightens such nets
through the channels (routed length of the 36: 27,201 um, against 61,527
um in run r47), and the repair rounds and the closing ECO keep them
straight. Its A0 is SIGNOFF FAIL with 26 checks passing:

- electrical, open: 16 slew pins at ss, all of them the leaf-buffer
  inputs of one clock branch net, clock_branch_h2_east_3_net (worst
  0.768 ns); no signal pin over the limit at any corner, and none at tt
  or ff;
- slack, failed: setup -0.069 ns at ss on one endpoint,
  u_gain_lms/u_lms.rows_carry[25], behind eleven buffers that the
  global-route stage's repair placed along a detour before it was
  straightened; hold +0.080 ns;
- power 140.1 mW at tt; antenna, routing, DRC, LVS, IR drop and goals
  pass.

Its own checks: spares, scan shift and the reset simulation pass; the
clock report passes insertion (2.907 ns) and skew (0.266 ns, the first
run within the plan's 0.3 ns) and misses that branch's slew (0.765 ns at
ss); check_floorplan misses v1 (60.8%). The table below keeps run r43's
figures, release 1.0's, and names run r48's where they differ.

How the new outline came to route: the flow places each unit inside a
fence of its zone first (run r15), and the global placement then stops at
an overflow of 0.194 with the units packed: run r18's placement has 637
bins of 13.8 um with 200 pins or more (scripts/pin_density.tcl), and its
first detailed route still had 19,710 violations after eight iterations.
Runs r20 to r34 (runs/r20_placement_resize_revert.rst,
runs/r21_placement_converged.rst, runs/r23_placement_dense_bins.rst,
runs/r33_second_placement.rst) tried to spread those bins with the units
held in their zones (no kept resizer changes, held pin cells, padding,
the routability mode inside the fences, taller channels, wider
global-route margins); each made the first global route overflow (788 to
82,935 gcells where counted). The one placement whose first route had no
overflow was run r26's, a second placement without fences in a
diagnostic session. Since run r37 the fenced placement is the first
placement of logic that the plan's region table gives, and a stage of
its own (flow/spread.tcl) places the design once more without fences,
with the routability mode at work and the macro pin cells locked. The
dense bins fall to 75 (none of 250 pins) for 1.5% more wirelength, the
global route has no overflow, and the first detailed route ends with no
violation after ten iterations (19 minutes on twelve threads). The units
then keep 0 to 95% of their area in their zones (the registers move into
the hub, where the plan's region table puts the register file, and v2
takes the hub's overflow); check_floorplan holds the fenced first
placement to the zones and reports the final shares (specification,
section Floorplan). That stage's result depends on its thread count and
session, which it pins: run r36, the same commands inside the placement's
own session on eight threads, placed differently and missed three gates
at the global route.

The global-route demand of run r37 is drawn in
doc/images/congestion_r37.png by scripts/congestion_map.tcl (blue empty,
green, yellow, red full, white over the track estimate; macros grey).
That picture counts every guide along a gcell as a track, so it
overstates the demand beside the router's own count, which has no gcell
over.

## RTL freeze

The RTL is frozen at commit 7b565ee. It repairs three defects of the RTL
of release 1.0 (frozen at commit a855993), each with a bench case that
fails on the old RTL and passes on the new one:

| defect | repair | case |
|---|---|---|
| a good line with a large loop correction stretched the next line, which still wrote its template, and the updater overtook the canceller's reads | a line writes only if its increment is at least INC_WRITE_MIN, 104,333 (specification, section Template store and updater) | line_stretch |
| LINE_INC 0 stopped the line NCO and with it every later write to a register marked S | the increment never falls below 65,536, so a line lasts at most 8,192 samples (specification, section Timing tracker; interface specification, section Registers) | line_inc_zero |
| two LMS updates that commit in consecutive cycles applied the first step twice | the step due next is read from the following entry when a commit happens | lms_back_to_back |

The repaired RTL synthesizes to 68,351 cells (runs r52 and r53; 67,856 before).
The placement of run r07 held 0.557 mm2 of standard cells. At 45%
utilization and an aspect of 1.5 that area gives a core of 2,295.7 by
1,530.5 um and a die of 3.677 mm2; the locked limits bound the die at
3.70 mm2. The flow's outline (runs r14 and r15) has a core of 2,299.5 by
1,534.1 um (aspect 1.499) and a die of 2,340.0 by 1,577.6 um (3.692
mm2). The specification (section Floorplan) gives the derivation.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| bench_latency_cycles | at most 4 | 3 | bench, CI rehearsal of commit 378c338 (repaired RTL) |
| bench_sample_interval_clocks | at most 1 | 1 | bench, CI rehearsal of commit 378c338 |
| bench_update_interval_clocks | at most 10 | 10 | bench, CI rehearsal of commit 378c338 |
| bench (eleven runs against the model, line_stretch, line_inc_zero and lms_back_to_back among them) | pass | pass, 15 of 15 items | CI rehearsal of commit 378c338 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | CI rehearsal of commit 378c338 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 16 of 20 (80%) | CI rehearsal of commit 378c338, runs/r03_mutants.rst |
| cells | about 68,000 synthesized at TAPS 2 (specification, section Floorplan); at most 76,000 (locked) | 68,351 in the synthesized netlist (release 1.0's RTL: 67,856) | run r53 |
| standard-cell area | about 0.46 mm2 (plan) | 0.436 mm2 synthesized (run r53); release 1.0's RTL: 0.434 mm2 synthesized, 0.536 mm2 placed, 0.586 mm2 routed (sign-off run r43) | runs r53 and r43 |
| utilization | about 45% | 42.8% placed, 48.3% routed (0.605 mm2 of cells, diodes, repair buffers and ECO repeaters included, over 1.251 mm2) | check_floorplan, runs r37 (placed) and r43 (routed) |
| die area | at most 3,700,000 um2 (locked goal) | 3,691,616 um2 (die 2,340.0 by 1,577.6 um), pass | sign-off run r43 (run r12: 3,801,069 um2) |
| outline aspect | about 1.5 | 1.499 (core 2,299.5 by 1,534.1 um) | check_floorplan, run r43 |
| region densities | at most 60% | placed hub 50, h1 47, h2 45, v1 55, v2 47%; after the global route's repair hub 55.5, h1 52.2, h2 49.9, v1 59.9, v2 53.1%; routed hub 56.1, h1 53.1, h2 51.3, v1 60.4 (open), v2 54.2%; run r48 routed hub 56.0, h1 52.9, h2 51.9, v1 60.8 (open), v2 55.3% | check_floorplan, runs r37 and r43 (the same placement and global route), r48 |
| units in their zones | the first placement at least 95% of each unit's area | 99.4 to 100%; the final placement keeps 0 to 95.1% (specification, section Floorplan) | check_floorplan, runs r37 and r43 |
| gates before detailed routing | no overflow, no net over 3 x HPWL + 200 um, regions within 60%, setup within 0.1 ns, hold met | run r56 (repaired RTL, commit 64d7783): first and final route overflow 0, setup +0.242 ns at ss and hold +0.097 ns at ff after repair, 74 detours straightened, by the stage's log (`make check-groute` was not run on it); run r53: final route overflow 986 gcells, setup -4.033 ns at ss before 258 nets were straightened, open; release 1.0's RTL: overflow 0, regions within 59.9%, setup +0.027 ns at ss, hold +0.079 ns at ff; one net over (net12848, 1,815 um for pins 519 um apart), open | run r53's global-route stage log; `make check-groute`, runs r37 and r40; run r43's global-route stage gives the same overflow, setup and hold; run r47 (new machine): overflow 0, setup -2.152 ns (open), hold +0.082 ns, 12 nets over, v1 60.3% (open); run r48 straightens the detours after the gate's figures, and its 36 straightened nets route at 27,201 um, none over (the gate's own count, which reads corridors as detours, gives 23) |
| first detailed route | converges | run r56 (repaired RTL): 168 violations left after 21 iterations (8,639 s on twelve threads), in two spots, left to the repair rounds, open; run r53: 14,246 violations after six iterations, stopped as not converging; release 1.0's RTL: 0 violations; run r37: after ten iterations, 19 minutes on twelve threads; run r43: 17.6 minutes | runs r37 and r43, r53, r56 |
| clock insertion delay, slow corner | at most 3 ns | repaired RTL, run r56: 2.555 to 2.806 ns at the tree stage, not yet routed; release 1.0's RTL: 2.645 to 2.961 ns routed (tree stage 2.517 to 2.762 ns); run r48: 2.642 to 2.907 ns | tree stage, run r56; clock report, runs r43 and r48 (run r12: 4.592 ns) |
| clock skew | at most 0.3 ns | 0.316 ns routed at ss, open; run r48: 0.266 ns, pass (not yet a clean checkout of its commit) | clock report, runs r43 and r48 (run r12: 1.148 ns) |
| port registers within their mean | 0.3 ns (own), 0.5 ns (sign-off) | within 0.160 ns at ss, 0.116 at tt, 0.081 at ff | clock report and sign-off clocks, run r43 |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | sign-off's clocks pass; own report 0.797 ns at ss on 16 of 8,588 clock pins (the loads of one branch net, clock_branch_h1_east_3_net), 0.534 ns at tt, open; run r48: 0.765 ns at ss on the 16 loads of clock_branch_h2_east_3_net, 0.496 ns at tt, open | sign-off run r43, clock report |
| spare cells | about 3% of cell area, within 75 um | 2.87% of routed cell area, 139 clusters, none in the strips, farthest cell 70.9 um | check_spares, run r43 |
| scan chains | one clock per chain, balanced | 15 of 455 or 456 flops on adc_clk, 1 of 109 on msg_clk; shift passes on all 16 (4,451 bits over 712 cycles) | scan shift, run r43 |
| setup and hold, routed | no negative slack | setup +0.148 ns at the worst corner, hold +0.081 ns, pass; run r48: setup -0.069 ns at ss on one endpoint (open), hold +0.080 ns | sign-off runs r43 and r48 |
| slew and capacitance | Liberty and SDC limits | 26 pins over 0.75 ns at ss (16 of them the loads of one clock branch net), 5 at tt and none at ff (worst u_remodulator/_08913_/B, 1.205 ns); no capacitance miss; open after four attempts (run r37: 128 at ss; run r40: 42); run r48: 16 at ss, all of them the loads of one clock branch net, no signal pin, none at tt or ff | sign-off runs r43 and r48 |
| antennas | none | none, pass (run r37: 22 nets) | sign-off run r43 |
| routing, DRC, LVS | clean | pass | sign-off run r43 |
| static IR drop, power | 3% per rail | 0.386% on the worse rail (6.94 mV), ideal supplies at the 40 feed points; 139.9 mW at tt on the workload | sign-off run r43 |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (section Expected
performance): about 21 dB on active lines and 33 dB on blanking and
vertical-interval lines, but only 1.5 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL (frozen at commit 7b565ee, with the three repairs), the
bit-exact reference model and its test cases, the self-checking bench
(eleven runs, the three repair cases among them), coverage and mutants
in CI, the constraints of both modes, the crossing schemes, the flow to
GDS and hand-off views, and the outline inside the die-area goal. The
repaired RTL synthesizes to 68,351 cells (about 68,000 planned) of 0.436
mm2 (run r53); the specification (section Floorplan) gives why the count
is 1.8 times the first estimate.

On the RTL before the repairs the flow reached sign-off: the closing ECO
stage on the routed database (flow/eco.tcl) clears every antenna net
and cuts the slew misses from 130 to 26 by the flow's count (run r43;
49 to 16 in run r48). In sign-off run r43 every check passed but
electrical, which was open. The own checks on run r43's final database:
check_spares (no cell beyond 75 um of a cluster, none in the routing
strips), scan shift on all 16 chains and the four-state reset simulation
passed; check_floorplan and the clock report each missed (below). Each
own check rejects its bad inputs.

Open, each listed in signoff/pending with its figure from the latest
run that measured it:

- a layout of the repaired RTL: on the padded second placement of
  commit 64d7783, run r56's global route has no overflow and setup
  +0.242 ns after repair, but its first detailed route left 168
  violations after 21 iterations, in the hub among the timing tracker's
  cells and the tree stage's delay cells (79% of the area there after
  the global route's repair) and in h2 west among the carrier NCO's
  cells. Its repair rounds, ECO and sign-off had not ended when this
  README was written. No sign-off run, A1 ECO or views of the repaired
  RTL exist yet. Every item below is a figure of the RTL before the
  repairs.
- slew (electrical): in run r48, 16 pins over 0.75 ns at ss and none at
  tt or ff, all of them the leaf-buffer inputs of
  clock_branch_h2_east_3_net (0.76 to 0.77 ns). That net's driver, a
  clkbuf_16 in the hub, drives 16 clkbuf_16 leaf buffers in h2 east
  1,447 um away through 0.356 pF of wire and 0.12 pF of pins, and its
  own output slew is 0.731 ns at ss; the closing ECO leaves clock nets
  to the tree. No signal pin is over the limit: the signal misses of
  runs r43 (10 at ss) and r45 (21), nets routed round the die through
  the routing strips, are gone since the global-route stage, the repair
  rounds and the closing ECO straighten such nets through the channels.
  There is no capacitance miss.
- setup (slack): run r48 misses by 0.069 ns at ss on one endpoint,
  u_gain_lms/u_lms.rows_carry[25]. Its data runs through eleven buffers
  that the global-route stage's repair placed along the net's detour to
  the core's east edge and back, before the stage straightened the
  guides, and the capture clock is 0.29 ns early. Release 1.0 met setup
  (+0.148 ns).
- the clock tree as routed, in the own clock report: that branch's slew
  (0.765 ns at ss). Skew (0.266 ns) and insertion (2.907 ns) pass in run
  r48 (release 1.0: skew 0.316 ns). Sign-off's clock checks pass.
- region density: v1 at 60.8% routed against 60% (run r48; release
  1.0: 60.4%).
- the gate before detailed routing: on run r53's placement of the
  repaired RTL the final global route leaves 986 gcells over capacity
  and setup at -4.033 ns at ss before the stage straightens 258 nets; on
  release 1.0's RTL, run r47's global route missed setup (-2.152 ns, the
  path above) and held 12 nets over three times their pins'
  half-perimeter plus 200 um, which the stage then straightened (run
  r48: none of the 36 straightened nets over the gate once routed).
- chroma is cancelled by only 1.5 dB, a limit of the decimation filter
  at the plan's template rate.

Release 1.0 is commit a4daadd (section Release 1.0, below).

Known weaknesses:

- Whether the flow repeats across machines of this kind is not
  settled. Run r50 placed commit fe74e47 with run r43's figures
  (legalized at 2,277,430.6 um, 2,245,956.2 um after detailed
  placement) and its tree stage gave run r43's sinks (2.517 to 2.762 ns
  at ss). Run r47's tree gave 2.459 to 2.705 ns from commit b2f06f1,
  and its later figures differed as well; the cause was not looked for.
- The global-route stage holds the nets that its first route sends
  round the die (guides longer than twice their pins' half-perimeter
  plus 100 um) from its own repair, and straightens their guides at the
  end. Their slew and the paths through them are then repaired only in
  the repair rounds after detailed routing, on the straightened route.
- The fenced placement follows another course after a small netlist
  change: the repaired RTL (0.7% more cells) legalizes with 25% more
  wire than release 1.0's RTL, on the same flow (run r53). Its
  routability and timing-driven rounds inside the fences are where the
  two placements part. Without the routability mode (run r54) the
  repaired RTL places within 1% of release 1.0's RTL, but the placement
  report's trial global route then stops with GRT-0228, so the flow
  keeps the mode. The second placement, padded and without its own
  routability mode since commit 64d7783, now sets the final spread
  (run r55); the fenced placement's 25% of extra wire still stands
  before it.
- The global-route stage straightens every detour through corridors of
  three gcells. With 258 such nets (run r53, against 36 in run r48) the
  corridors crowded the channels' centre lines; since commit 64d7783
  each leg takes the least-used of the channel's lanes (run r55: 61,807
  violations after the first detailed-route iteration against 70,538 on
  the centre lines). The lanes are not weighed by the channel's other
  traffic.
- The tree stage puts each head's delay cells beside the head, so the
  heads in the hub's west gather 56 delay cells with the timing
  tracker's cells, where run r56's detailed route kept most of its last
  violations (run r55's record).
- The second placement's result depends on its session and thread count
  (run r36), and does not always repeat even at a fixed thread count:
  from one fenced placement, run r54 and a CI rehearsal of its flow
  legalized at 2,297,730.3 and 2,296,204.5 um. A change upstream can so move it to a worse result, which
  the global route's gates then show.
- Each incremental global route that is given
  `-congestion_report_file` and still finds overflow writes its report
  under a garbled name in the working folder, and not under the name
  given. The name is the text of a freed pointer, such as
  `_e00f00b512560000_p_odb__dbInst`; run r43 left one such file, named
  by a control character, in its checkout's root. The flow's overflow gate reads the
  router's own log table instead, so no figure depends on those files.
  The closing ECO no longer passes the option (run r42). The global-route
  stage, the repair rounds and the A1 ECO still do, so such files still
  appear; none is committed.
- The flow's constraints leave scan_en free, so the flow's own setup
  figure after repair shows a max-delay path from scan_en to
  u_packet_port's SCE pins (-0.393 ns in run r43's ECO). Sign-off holds
  scan_en constant in each mode and does not time that path.

- Revision A1 adds 25 slew misses at ss of its own (run r43). Its
  changes use the spare clusters' smallest cells (mux2_1 and inv_1),
  which A1 may not resize, to drive nets of up to a few hundred microns.
- After the change of run r44, the clock branches that run 1.4 mm of
  met3 from the hub stay close to the slew limit: 0.748 ns on
  clock_branch_h2_west_1 on run r44's first detailed route, and 0.743 ns
  on clock_branch_h2_east_3 in run r45's final database.

- `make -n signoff` is not a dry run: the sign-off recipe calls
  `$(MAKE)` for the own checks and for level A1 in the same shell line
  as `signoff run`, so make runs that line, and with it the sign-off
  command on both levels, even under -n. It did so once on a copy of
  run r43's folder, which cost 55 minutes; no record depends on it.

The block is one flat level, so there is no hierarchy and no flat-timing
check across levels.

## Revision A1

Revision A1 is a metal-only ECO of the routed A0 database (level
silba_cci_a1, signoff/silba_cci_a1.toml). When the ADC flags overrange,
out_data carries the raw sample instead of the cleaned one, and once a
template sample of a line overranges, template writes stop for the rest of
that line (specification, section Revision A1; doc/interface.rst). The RTL
change is eco/silba_cci_a1.patch, which `make a1-rtl` applies to a copy in
build/a1/rtl; rtl/ stays frozen, so make still rebuilds A0.

The patch applies exactly to the repaired RTL, and the A1 bench passes
on it: `make a1-rtl`, then `signoff run signoff/silba_cci_a1.toml --only
lock,design,bench` on a clean clone of commit 378c338 gave 16 of 16
bench items (line_stretch among them). No A1 ECO of a repaired A0
exists yet, since there is no routed A0 of the repaired RTL (run r53).
No ECO script or patch has been set aside by the repairs: the closing
ECO stage (flow/eco.tcl) and the A1 ECO (flow/eco_a1.tcl) find their
sites by query and stay in the flow.

Revision A1 is **not signed off**. Its sign-off runs so far are on A0s
of the RTL before the repairs. The sign-off run of release 1.0 is that of
run r43 (runs/r43_release_make_signoff.rst), release 1.0, built by the
clean-checkout `make signoff` on run r43's A0. It ended SIGNOFF OPEN: 29
checks pass, and electrical is open, as in A0.

Run r48 (runs/r48_straightened_global_route.rst) built A1 on its own A0
with the current flow: SIGNOFF FAIL with 27 checks passing. Electrical is
open with 48 slew pins at ss and none at tt or ff (16 of them A0's clock
branch, the rest on the ECO's spare cells, worst spare_63_mux2_1/S at
0.982 ns); setup misses on A0's endpoint (-0.077 ns); and the goal
nets_rerouted fails, 194 against at most 150, cause not yet looked for.
Scan shift, the reset simulation, the base-layer comparison and the li1
landing comparison pass. The table
below is release 1.0's.

| item | result | from |
|---|---|---|
| A1 bench against the model's A1 revision | pass (15 items: the A1 cases single, burst, first and last sample of a line, writes stopped and resumed, a cut first pass, and the A0 cases that hold in A1) | sign-off run r43 |
| mutants of the two changes | 11 of 11 caught, each by its named A1 run (signoff/silba_cci_a1.faults.toml) | faults check, sign-off run r43 |
| ECO (flow/eco_a1.tcl) | 30 spare cells used; 0 cells added, removed, resized or moved; 134 nets rerouted (goal at most 150); 8 li1 landings moved inside their pins and 15 A0 enclosures kept; no router checker marker that A0 lacks (15 of A0's own in the box round the landings) | sign-off run r43 (goals) and its ECO log |
| frozen (ports, placement, base layers, clock tree, pins, pin order, outline), equiv, rtl, gatesim, routing, DRC, LVS | pass | sign-off run r43 |
| A1 timing | setup +0.145 ns and hold +0.080 ns at the worst corners (A0: +0.148 and +0.081 ns) | sign-off run r43 |
| slew | open: 51 pins over 0.75 ns at ss, 13 at tt and 3 at ff; worst spare_59_mux2_0/A0, 1.825 ns, on an out_data multiplexer input; 26 of the 51 are A0's, and 25 lie on the ECO's nets | sign-off run r43 |
| antennas | none, pass; five rerouted nets broke a rule after the first route and none after the second | sign-off run r43 |
| power and IR drop of A1 | 137.7 mW at tt on the A1 workload; VDD 0.380%, VSS 0.372% | sign-off run r43 |
| scan shift and reset simulation on the A1 netlist | pass | run r43 |
| base-layer comparison (`make compare-base-layers`) | pass: every base layer identical, li1 among them; the check rejects a copy with one cell moved | run r43 |
| li1 landings (`make check-landings`) | pass: every L1M1 landing's li1 enclosure as in A0; the check rejects a copy with one landing moved 5 nm past its pin | run r43 |

The ECO finds every site by query, so it runs on any routed A0
database:

- Runs r16 and r19 applied it to run r13's A0, the outline before the
  current one.
- Run r38 applied it to run r37's A0, and stopped at its own guard on
  router checker markers that A0 already had.
- Run r39 tried the guard that counts only markers that A0 lacks.
- Run r41 applied it to run r40's A0 (113 nets rerouted; 69 slew pins
  at ss, the worst A0's own at 1.806 ns).
- In run r41, the antenna rounds took three versions. With the rule
  layer in the guides, one net kept its met3 violation. With that layer
  taken away, it passed the antenna rule but reached 2.888 ns of slew
  on met1 and met2. With guides up to met5, it is clean.

Hand-off views for both revisions are built by `make views` (A0,
build/flow/handoff) and `make a1-views` (build/flow_a1/handoff), and
run r43 built them for both:

- the GDS and an abstract LEF;
- Liberty at ss, tt and ff;
- netlists with and without supply pins;
- SPEF at each corner;
- the SDC of each mode.

doc/integration.rst tells how to take them.

## Release 1.0

Release 1.0 carries the three RTL defects that the RTL freeze above
repairs, so it is withdrawn as a hand-off; a release of the repaired
RTL waits until both revisions are signed off. This section keeps its
record.

Release 1.0 is commit a4daadd: both revisions, A0 from the routed
database that `make signoff` builds from that commit (the closing ECO
with its resistance-aware routes included) and A1 as the metal-only ECO
of that A0. It was released with the misses that its run left open:
**neither revision was signed off**. The release run is run r43
(runs/r43_release_make_signoff.rst): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of that commit, then
`signoff run --release` on each level in the same folder:

| level | `signoff run --release` | failed |
|---|---|---|
| silba_cci (A0) | SIGNOFF FAIL, 28 checks pass (the record check among them: every figure within 2% of runs/signoff.csv) | electrical: 26 slew pins at ss, 5 at tt |
| silba_cci_a1 (A1) | SIGNOFF FAIL, 30 checks pass (record among them) | electrical: 51 slew pins at ss, 13 at tt, 3 at ff |

The release bars allow nothing open, so the slew misses that the
ordinary runs list as pending fail both levels there. Nothing else
fails. The hand-off views of both revisions come from the same run.
The flow has changed since the release: runs r44 to r53 give each
change.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3, the sky130A kit with its SRAM macros in `$PDK_ROOT`, GNU
make and Tcl.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/silba_cci.toml --only lock,design,bench,coverage,mutants`,
then the flow through both placements (the fenced one and the second
one without fences), the placement report, the floorplan check and its
checks on four bad inputs (a flipped macro, an li1 wire, a macro pin
buffer moved away and a unit moved out of its zone in the first
placement), and `signoff run --early` on the placed database. Other
targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and bench only |
| `make place` | synthesis through the fenced placement and the second placement (`make spread`), into build/flow |
| `make signoff` | everything to GDS and views, then `signoff run` and the own checks (spare distance, scan shift, four-state reset simulation, clock report with slew, floorplan figures on the final database, each with its bad-input case), then the same for A1 (ECO, views, `signoff run signoff/silba_cci_a1.toml`, scan shift, reset simulation, base-layer comparison, li1 landing comparison); both revisions took 2 hours 35 minutes from a clean checkout in run r43, with the backend on twelve threads (the closing ECO 13.5 minutes, the A1 ECO 12.5, each sign-off command about 15); it exits non-zero while an own check misses; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make check-groute` | the gates before detailed routing on the global route (overflow, detours, setup and hold after repair, region densities and unit fences) and the channel traffic table; `make check-groute-bad` shows it rejects a detoured net |
| `make a1-rtl`, `make a1-synth`, `make a1` | the A1 RTL copy, its synthesis into build/flow_a1, and the ECO with its GDS |
| `make views`, `make a1-views` | hand-off views of A0 and A1 |
| `make compare-base-layers` | XOR of A0's and A1's GDS on every base layer; `make compare-base-layers-bad` shows it rejects a moved cell |
| `make check-landings` | li1 enclosures of every L1M1 landing in the A1 database against A0's; `make check-landings-bad` shows it rejects a landing moved past its pin |
| `make cases` | regenerates tests/cases from the reference model, both revisions |
| `make tables` | regenerates the sine and coefficient tables in rtl/ |

`build/` holds every result and may be a link to a cache folder; make
rebuilds everything in it from the committed files.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench, its package and its model of the SRAM macro |
| model/ | the reference model, the stimulus generator and the case writer |
| tests/cases/ | generated test cases (stimulus, expected block CRCs, scripts) |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the flow's own Tcl stages, the A1 ECO stage among them |
| eco/ | the A1 RTL patch and the A1 design file |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
