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

![routed silba_cci, run r61](doc/images/route_r61.png)

The picture (drawn from the GDS by scripts/gds_image.py) is the routed
A0 of run r61, the repaired RTL, in the outline inside the die-area goal
(doc/images/route_r43.png is release 1.0's): the eight macros in a three
by three grid around the hub, the logic in the hub and the channels, and
the routing strips round the grid free of cells. The global-route demand of run r61, on the
repaired RTL and the flow of this commit, is drawn in
doc/images/congestion_r61.png (scripts/congestion_map.tcl, converted to
PNG by ImageMagick's convert).

The design is **not signed off**. The RTL is frozen at commit 7b565ee,
which repairs three defects of the RTL of release 1.0 (section RTL
freeze). Its latest run is run r61
(runs/r61_nco_blockages_make_signoff.rst): `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit f4b27d3 with an empty
build folder, fast-forwarded to commit 73f91f5 while its second repair
round ran, before make reached the closing ECO (73f91f5 changes only that
stage and run records, so every stage before it has the same inputs in
both commits). Every figure in this README comes from run r61 unless it
names another run; later commits change only the README, run records,
pictures and pending. `.ci/run` passed on a clean clone of commit 2b35333
with an empty HOME (1,871 s); the commits after it change only the
README, run records, runs/signoff.csv and pending.

A0 of the repaired RTL is routed with no router violation left: the
first detailed route left 5 after 21 iterations (5,792 s on twelve
threads), the first repair round 2, the second repair round and the
closing ECO none. A0's sign-off ended **SIGNOFF FAIL** with 27 checks
passing, among them lock, bench, equiv, gatesim, rtl, mutants, routing,
antenna, DRC, LVS, clocks, power (138.6 mW at tt on the workload), IR
drop (0.395% on the worse rail) and goals (die 3,691,616 um2 against at
most 3,700,000):

- slack failed on one item only: the pending row silba_cci:slack, of run
  r48's setup miss, under which nothing failed (setup +0.739 ns at the
  worst corner, hold +0.083 ns, every slack item passing). The row has
  been removed since; no sign-off run has been made with the pending list
  as it now stands;
- electrical is open: 27 pins over the 0.75 ns slew limit at ss, none at
  tt or ff, none of them a clock pin (worst
  u_store/u_bank_2.u_macro_din0_30__buffer/A, 0.998 ns).

The three repair cases, line_stretch, line_inc_zero and lms_back_to_back,
pass with the other eight bench runs on the RTL (bench), on the
synthesized netlist and on the final netlist of this A0 (gatesim, 22 of
22 items).

Its own checks: check_spares, scan shift on all 16 chains and the reset
simulation pass, and each rejects its bad input; the clock report
misses adc_clk's skew (0.314 ns at ss against 0.3 ns) and passes
insertion (2.926 ns) and clock pin slew (0.688 ns); check_floorplan on
the final database misses the hub's density (61.9% against 60%).

Revision A1 of the repaired RTL, the metal-only ECO on this A0 (run
r61): 28 spare cells used, no cell added, removed, resized or moved, 133
nets rerouted (goal at most 150), no antenna net. Its sign-off ended
**SIGNOFF FAIL** with 28 checks passing, frozen (7 of 7 items),
equiv, gatesim (24 of 24), faults (11 of 11 mutants
of the A1 changes caught), routing, DRC and LVS among them: slack and
goals failed only on the pending rows silba_cci_a1:slack and
silba_cci_a1:goals of run r48 under which nothing failed (setup +0.739
ns, hold +0.083 ns; the rows are removed since), and electrical is open
with 36 pins over the slew limit at ss, A0's 27 and 9 on the ECO's
spare-cell nets (worst spare_141_inv_1/A, 1.124 ns). Its own checks: scan shift and the reset simulation pass on the A1
netlist; the base-layer comparison against A0 passes, every base layer
identical (268.5 s); the li1 landing
comparison passes (every enclosure as in A0); each rejects its bad
input. `make signoff` ended with status 2 (make's error), since both
sign-off verdicts are FAIL and the A0 clock report and check_floorplan
miss.

The last layouts of the RTL before the repairs (frozen at commit a855993)
carry the three defects: release 1.0, commit a4daadd, sign-off run r43
(SIGNOFF OPEN, electrical open; runs/r43_release_make_signoff.rst and
section Release 1.0), and run r48 of commit 8e9efd5
(runs/r48_straightened_global_route.rst).

The flow at this commit places the design twice: a placement with each
unit fenced in its zone, then a second placement without fences
(flow/spread.tcl) that pads every cell by one site, keeps a 70 um square
free at the hub's centre for the clock tree's hub cells, and holds small
blockages over 15% of the carrier NCO's rows so that its sine-table
logic spreads thinner below bank 0; the blockages and the square are
removed before legalization. The runs of the repaired RTL from r53 on
have their rows and records in runs/ (runs/README.rst).

The outline routes because of the two placements: the fenced placement
alone packs the units (run r18: 637 bins of 13.8 um with 200 pins or
more, scripts/pin_density.tcl, and 19,710 violations after eight
iterations of the first detailed route), and the second placement
spreads them for about 1.5% more wire; check_floorplan holds the fenced
placement to the zones and reports the final shares (specification,
section Floorplan). The second placement's result depends on its thread
count and session, which it pins (run r36). The placements tried on the
way are in the run records of runs r20 to r37.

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
| bench (eleven runs against the model, line_stretch, line_inc_zero and lms_back_to_back among them) | pass | pass, 15 of 15 items; gatesim on the synthesized and the final netlist 22 of 22 | sign-off run r61; CI rehearsal of commit 73f91f5 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | CI rehearsal of commit 378c338 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 16 of 20 (80%) | CI rehearsal of commit 378c338, runs/r03_mutants.rst |
| cells | about 68,000 synthesized at TAPS 2 (specification, section Floorplan); at most 76,000 (locked) | 68,351 in the synthesized netlist (release 1.0's RTL: 67,856) | run r53 |
| standard-cell area | about 0.46 mm2 (plan) | 0.436 mm2 synthesized (run r53), 0.602 mm2 routed (sign-off run r61); release 1.0's RTL: 0.434 mm2 synthesized, 0.536 mm2 placed, 0.586 mm2 routed (sign-off run r43) | runs r53, r61 and r43 |
| utilization | about 45% | 42.8% placed (run r37); routed, 0.602 mm2 of standard cells (sign-off's cell area, diodes, repair buffers and ECO repeaters included) over the 1.251 mm2 of rows outside the macros that check_floorplan counted on run r43, 48.1% | check_floorplan, runs r37 and r43; sign-off run r61 |
| die area | at most 3,700,000 um2 (locked goal) | 3,691,616 um2 (die 2,340.0 by 1,577.6 um), pass | sign-off run r61 (goals) |
| outline aspect | about 1.5 | 1.499 (core 2,299.5 by 1,534.1 um) | check_floorplan, run r43 |
| region densities | at most 60% | routed hub 61.9% (open), h1 57.7, h2 54.6, v1 52.1, v2 44.5% | check_floorplan on run r61's final database |
| units in their zones | the first placement at least 95% of each unit's area | 99.4 to 100%; the final placement keeps 0 to 95.1% (specification, section Floorplan) | check_floorplan, runs r37 and r43 |
| gates before detailed routing | no overflow, no net over 3 x HPWL + 200 um, regions within 60%, setup within 0.1 ns, hold met | run r61 (repaired RTL): first and final route overflow 0, setup -0.078 ns at ss and hold +0.091 ns at ff after repair, 79 detours straightened, by the stage's log (`make check-groute` was not run on it); release 1.0's RTL: overflow 0, regions within 59.9%, setup +0.027 ns at ss, hold +0.079 ns at ff; one net over (net12848, 1,815 um for pins 519 um apart), open | run r61's global-route stage log; `make check-groute`, runs r37 and r40 |
| first detailed route | converges | run r61 (repaired RTL): 5 violations left after 21 iterations (5,792 s on twelve threads), shorts in the hub's south-east, left to the repair rounds and the closing ECO, open; release 1.0's RTL: 0 violations after ten iterations (run r43: 17.6 minutes) | runs r61 and r43 |
| clock insertion delay, slow corner | at most 3 ns | repaired RTL, run r61: 2.470 to 2.702 ns at the tree stage, 2.613 to 2.926 ns routed, pass; release 1.0's RTL: 2.645 to 2.961 ns routed (tree stage 2.517 to 2.762 ns); run r48: 2.642 to 2.907 ns | tree stage and clock report, run r61; clock report, runs r43 and r48 |
| clock skew | at most 0.3 ns | 0.314 ns routed at ss (func and shift), open | clock report, run r61 |
| port registers within their mean | 0.3 ns (own), 0.5 ns (sign-off) | within 0.084 ns at ss, 0.044 at tt, 0.031 at ff (own); sign-off's port skew 0.102 ns at ss | clock report and sign-off clocks, run r61 |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | 0.688 ns at ss on clkbuf_4_1_0_clock_branch_h1_east_2/A, none of 8,547 clock pins over (own); 115 ps at tt on flop clock pins (sign-off), pass | clock report and sign-off clocks, run r61 |
| spare cells | about 3% of cell area, within 75 um | 2.89% of routed cell area, 144 clusters, none in the strips, farthest cell 68.6 um | check_spares, run r61 |
| scan chains | one clock per chain, balanced | 15 of 454 to 458 flops on adc_clk, 1 of 109 on msg_clk; shift passes on all 16 | scan shift, run r61 |
| setup and hold, routed | no negative slack | setup +0.739 ns at the worst corner (ss, func), hold +0.083 ns; every slack item passes | sign-off run r61 |
| slew and capacitance | Liberty and SDC limits | 27 pins over 0.75 ns at ss, none at tt or ff, no clock pin among them (worst u_store/u_bank_2.u_macro_din0_30__buffer/A, 0.998 ns); no capacitance miss; open | sign-off run r61 |
| antennas | none | none, pass | sign-off run r61 |
| routing, DRC, LVS | clean | pass: no router violation, short or open; 236 KLayout rules without a marker; LVS without fault | sign-off run r61 |
| static IR drop, power | 3% per rail | 0.395% on the worse rail (VDD, 7.12 mV), ideal supplies at the 40 feed points; 138.6 mW at tt on the workload | sign-off run r61 |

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

The flow takes the repaired RTL to a routed A0 that the sign-off
command has judged (run r61): the closing ECO stage on the routed database (flow/eco.tcl) clears
every antenna net (25 before it) and leaves no router violation. Each
own check rejects its bad inputs (run r61).

Open, each listed in signoff/pending with its figure from the latest
run that measured it:

- A0's sign-off verdict: SIGNOFF FAIL in run r61, slack on the stale
  pending row (since removed) and electrical open; no sign-off run has
  been made with the pending list as it now stands.
- slew (electrical): 27 pins over 0.75 ns at ss in run r61, none at tt
  or ff and none a clock pin: the macro-pin buffer inputs of din0 bits
  20 to 30 of banks 2 and 4 with the antenna diodes on the same nets,
  and one u_gain_lms net into an ECO repeater. The closing ECO's own
  count after its repeaters was 27 as well; why its repeaters left these
  nets over was not yet read. There is no capacitance miss.
- clock skew: adc_clk 0.314 ns at ss against 0.3 ns in the own clock
  report. Sign-off's clock checks pass.
- region density: the hub at 61.9% routed against 60%, after the repair
  buffers, diodes and ECO repeaters.
- the first detailed route converges but does not end clean: 5
  violations after 21 iterations, which the repair rounds clear.
- A1's sign-off verdict: SIGNOFF FAIL in run r61 on two stale pending
  rows (since removed) with electrical open, 36 slew pins at ss, 9 of
  them on the ECO's nets, which the spare clusters' smallest cells drive
  and which A1 may not resize.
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
- The tree stage puts each head's delay cells beside the head; the
  second placement keeps a 70 um square free at the hub's centre for
  them. In run r61 the hub box where run r56 left 113 violations (x
  1,125 to 1,200 um, y 725 to 775 um) holds 51.8% of its row area after
  the global route (run r57, without the square: 82.8%), and the
  detailed routes' last violations lie in the hub's south-east instead,
  at x 1,393 to 1,662 um, y 445 to 551 um, on u_line_sequencer's and
  u_interpolator's nets.
- Every routing stage first takes the wires off the nets that end on an
  extension point and routes them again (1,157 to 1,270 nets a round in
  run r61). The closing ECO's four routing rounds, for 57 changed nets
  and then for 24, 3 and 1 nets at new diodes, started at 6,062, 5,539,
  4,331 and 3,997 violations and took 3,617 s together (release 1.0, run
  r43: 812 s); run r61's repair rounds took 3,616 and 1,266 s (run r43:
  658 and 411 s). How much of that the extension-point nets cause was not
  measured.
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
bench items (line_stretch among them). Run r61 built A1 on its repaired A0
(section above for its figures).
No ECO script or patch has been set aside by the repairs: the closing
ECO stage (flow/eco.tcl) and the A1 ECO (flow/eco_a1.tcl) find their
sites by query and stay in the flow.

Revision A1 is **not signed off**: run r61's A1 sign-off, on the
repaired A0, ended SIGNOFF FAIL (its figures are at the top of this
README and in runs/r61_nco_blockages_make_signoff.rst). The sign-off run
of release 1.0's A1 is that of run r43 (runs/r43_release_make_signoff.rst),
on the RTL before the repairs: SIGNOFF OPEN, 29 checks passing, electrical
open. The table below is release 1.0's.

| item | result | from |
|---|---|---|
| A1 bench against the model's A1 revision | pass (15 items: the A1 cases single, burst, first and last sample of a line, writes stopped and resumed, a cut first pass, and the A0 cases that hold in A1) | sign-off run r43 |
| mutants of the two changes | 11 of 11 caught, each by its named A1 run (signoff/silba_cci_a1.faults.toml) | faults check, sign-off run r43 |
| ECO (flow/eco_a1.tcl) | 30 spare cells used; 0 cells added, removed, resized or moved; 134 nets rerouted (goal at most 150); 8 li1 landings moved inside their pins and 15 A0 enclosures kept; no router checker marker that A0 lacks (15 of A0's own in the box round the landings) | sign-off run r43 (goals) and its ECO log |
| frozen (ports, placement, base layers, clock tree, pins, pin order, outline), equiv, rtl, gatesim, routing, DRC, LVS | pass | sign-off run r43 |
| A1 timing | setup +0.145 ns and hold +0.080 ns at the worst corners (A0: +0.148 and +0.081 ns) | sign-off run r43 |
| slew | open: 51 pins over 0.75 ns at ss, 13 at tt and 3 at ff; worst spare_59_mux2_0/A0, 1.825 ns, on an out_data multiplexer input; 26 of the 51 are A0's, and 25 lie on the ECO's nets | sign-off run r43 |
| antennas | none | none, pass | sign-off run r61 |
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
The flow has changed since the release: runs r44 to r61 give each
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
