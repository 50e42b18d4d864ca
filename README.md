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

![routed silba_cci, run r12](doc/images/route_r12.png)

The picture (drawn from the GDS by scripts/gds_image.py) is the routed
design of run r12, at the frozen RTL: the eight macros in a three by three
grid around the hub, the logic in the hub and the channels, with h2 (the
upper channel) 27.6 um taller than h1.

The design is **not signed off**. The RTL is frozen at commit a855993.
The latest whole sign-off run of the frozen RTL is run r12
(runs/r12_two_repair_rounds.rst, flow of commit 1deff97, the outline
before the one below): it ended SIGNOFF OPEN, with no check failed and 25
passing, among them lock, routing, DRC (236 rules, no marker), LVS
(219,287 instances and 78,823 nets matched) and IR drop. Open: setup
-0.652 ns at ss on 12 endpoints, 149 slew and 7 capacitance misses, 45
antenna nets, clock pin slew on 33 pins, and the own checks' clock
insertion, skew, v1 density and routing strips. Its figures are in
runs/signoff.csv. Run r13 (runs/r13_clean_rebuild_r12_flow.rst) ran
`make signoff` on a clean checkout of run r12's flow (commit 27cb3ae) and
gave run r12's figures again.

Since then the locked limits bound the die at 3.70 mm2, and the flow
places the design in an outline of 3.692 mm2 (run r14,
runs/r14_outline_inside_goal.rst): the routing strips carry routing only,
and every macro input and read bit has its buffer or register beside its
pin. Run r15 (runs/r15_unit_fences.rst, commit dbdc719) holds each unit to
one zone of the macro grid while it is placed, and the mouths of the
channels carry 30 to 40% fewer nets than without fences. Its first
detailed route converged slowly and was stopped.

Run r18 (runs/r18_route_adjustments.rst, commit c1afe85) is the latest
run of the new outline. Its global route keeps 35% of met1 and 25% of met2
free for the cells' pins (it kept 10%), and routes the clock nets above
the leaves first on an empty grid after each full route, since a clock
net routed after the signal nets took a 3.5 mm detour. At the global
route setup is +0.297 ns at ss and hold +0.061 ns at ff after repair,
every region is within 59.2%, and the clock report gives 2.794 to 3.135
ns of insertion at ss with 0.342 ns of skew and no clock pin over the
SDC's slew limit; 26 gcells are one track over and 20 nets run over three
times their half-perimeter plus 200 um, so two gates miss. Its first
detailed route went from 85,222 violations to 19,710 in eight iterations
(run r15: 59,589 after four; run r12: 11,662 after four) and was stopped,
since at that pace it would not have reached a clean route. The cause
found is the placement: the global placement of runs r15 and r18 stops at an overflow of 0.194 when its
timing-driven mode keeps the resizer's changes and the placer takes the
jump for a divergence, so unit logic sits packed to 90 to 106% in small
bins. Runs r20 to r31 (runs/r20_placement_resize_revert.rst,
runs/r21_placement_converged.rst, runs/r23_placement_dense_bins.rst)
tried to spread those bins while the units stay in their zones: no kept
resizer changes, the macro pin cells held, a free site beside every cell,
a second placement with and without fences, no empty zones, and the
routability mode working inside the fences. By scripts/pin_density.tcl
run r18's placement has 637 bins of 13.8 um with 200 pins or more (run
r13's, on the old outline, where run r12's flow routed in 36 minutes,
has 95). Every placement that spread
them either made the first global route overflow (run r22: 788 gcells,
run r25: 1,098, run r30: 7,436, with 18 to 30% more wire than run r18's)
or, placed without fences, took the units out of their zones (run r26:
75 dense bins and no overflow, but the registers wholly out of v2M).
Channels 20.7 um taller (run r32, a die of 3.787 mm2, outside the goal)
made the first global route worse, not better (11,586 and 82,935 gcells
over): each of those placements has 8 to 43% more wirelength than run
r18's, and the routed wire follows it. The flow therefore keeps run r18's placement, and no sign-off run
of the new outline exists.

Run r18's global-route demand is drawn in doc/images/congestion_r18.png
by scripts/congestion_map.tcl (blue empty, green, yellow, red full, white
over the track estimate; macros grey). That picture counts every guide
along a gcell as a track, so it overstates the demand beside the router's
own count.

## RTL freeze

The RTL is frozen at commit a855993. Its placement (run r07) holds
0.557 mm2 of standard cells. At 45% utilization and an aspect of 1.5 that
area gives a core of 2,295.7 by 1,530.5 um and a die of 3.677 mm2; the
locked limits bound the die at 3.70 mm2. The flow's outline (runs r14 and
r15) has a core of 2,299.5 by 1,534.1 um (aspect 1.499) and a die of
2,340.0 by 1,577.6 um (3.692 mm2), with 42.8% placed in run r15. Runs r10
to r13 used a core of 2,316.1 by 1,569.4 um (die 3.801 mm2). The
specification (doc/plan.rst, section Floorplan) gives the derivation.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| bench_latency_cycles | at most 4 | 3 | bench, commit 5f91a06 |
| bench_sample_interval_clocks | at most 1 | 1 | bench, commit 5f91a06 |
| bench_update_interval_clocks | at most 10 | 10 | bench, commit 5f91a06 |
| bench (eight runs against the model) | pass | pass, 23 s | `signoff run --only lock,design,bench`, commit 5f91a06 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | sign-off runs r11 and r12 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | sign-off runs r11 and r12, runs/r03_mutants.rst |
| cells | about 68,000 synthesized at TAPS 2 (specification, section Floorplan); at most 76,000 (locked) | 67,856 in the synthesized netlist | sign-off runs r09 to r12 |
| standard-cell area | about 0.46 mm2 (plan) | 0.434 mm2 synthesized, 0.557 mm2 placed, 0.592 mm2 routed | run r12 |
| utilization | about 45% | 42.8% placed, 46.4% after the global route's repair (run r18); run r12: 41.0% placed, 45.5% routed | check_floorplan, runs r12, r15 and r18 |
| die area | at most 3,700,000 um2 (locked goal) | 3,691,616 um2 (die 2,340.0 by 1,577.6 um) in the flow's outline; sign-off run r12: 3,801,069 um2, open until a sign-off run of the new outline | floorplan stage, runs r14 and r15 |
| outline aspect | about 1.5 | 1.499 (core 2,299.5 by 1,534.1 um); run r12: 1.476 | check_floorplan, run r15 |
| region densities | at most 60% | run r15 placed: hub 55.4, h1 52.2, h2 49.8, v1 50.7, v2 17.5%; after the global route's repair (run r18): hub 59.2, h1 56.1, h2 53.8, v1 56.1, v2 20.6%; run r12 routed: v1 62.8%, open until routed again | check_floorplan, runs r12, r15 and r18 |
| placed setup slack at ss_100C_1v60 | at least -0.63 ns | +1.60 ns (placement parasitics); after the global route's repair -0.020 ns with the old tree (run r15), +0.261 ns with the new one (run r17) and +0.297 ns with the new global-route settings (run r18), hold +0.087, +0.061 and +0.061 ns at ff (run r14 without fences: +0.82, -0.690 and -0.267 ns) | runs r14, r15, r17 and r18 |
| gates before detailed routing | no overflow, no net over 3 x HPWL + 200 um, regions within 60%, setup within 0.1 ns, hold met | run r18: 26 gcells one track over and 20 long nets (both open), regions within 59.2%, setup +0.297 ns, hold +0.061 ns; run r15: overflow 7, no detour; run r14: overflow 17, 33 detours | `make check-groute`, runs r14, r15 and r18 |
| clock insertion delay, slow corner | at most 3 ns | 2.687 to 2.986 ns after the tree (runs r17 and r18); at the global route 2.711 to 3.067 ns (run r17) and 2.794 to 3.135 ns (run r18) in the clock report; routed run r12: 3.752 mean, 4.592 latest; open | runs r12, r17 and r18 |
| clock skew | at most 0.3 ns | 0.299 ns after the tree; at the global route 0.357 ns (run r17) and 0.342 ns (run r18); routed run r12: 1.148 ns; open | runs r12, r17 and r18 |
| port registers within their mean | 0.3 ns (own), 0.5 ns (sign-off) | 0.205 ns after the tree; routed 0.237 ns at ss (own report) | run r12 |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | routed 0.776 ns at ss on a leaf buffer's input, 1 of 8,277 pins over (own report); 383.41 ps at tt on 33 of 6,999 register pins (spare flops in or moved out of the routing strips, gated u_registers flops), open | run r12 |
| spare cells | about 3% of cell area, within 75 um | 3.13% placed, 139 clusters, none in the strips (run r15); routed run r12: 3.42%, 44 strip cells beyond 75 um, open until routed again | runs r12 and r15 |
| scan chains | one clock per chain, balanced | 15 of 459 or 460 flops on adc_clk, 1 of 109 on msg_clk; shift passes on all 16 | run r12 |
| setup and hold, routed | no negative slack | setup -0.652 ns at ss (12 endpoints, -2.674 ns in all), open; hold met (+0.080 ns at ff) | sign-off run r12 |
| slew and capacitance | Liberty and SDC limits | 149 pins over 0.75 ns at ss, 7 over capacitance, open | sign-off run r12 |
| antennas | none | 45 nets, open | sign-off run r12 |
| routing, DRC, LVS | clean | pass: 0 opens, 0 shorts, 0 router violations; 0 DRC markers (236 rules); LVS 219,287 instances and 78,823 nets matched | sign-off run r12 |
| static IR drop, power | 3% per rail | VDD 0.350%, VSS 0.328% (ideal supplies at the 40 source points); 138.0 mW at tt on the workload | sign-off run r12 |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (doc/plan.rst, section
Expected performance): about 21 dB on active lines and 33 dB on blanking
and vertical-interval lines, but only 1.7 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL (frozen), the bit-exact reference model and its test cases,
the self-checking bench, coverage and mutants in CI, the constraints of
both modes, the crossing schemes, and the flow to GDS and hand-off views,
which `make signoff` rebuilt from a clean checkout in runs r11 and r13. In
run r12 these checks pass: lock, design, size, bench, structure, grid,
crossings, macros, placement, equiv, parasitics, corners, coverage,
constrained, sdc, exceptions, gatesim, routing, rtl, mutants, power,
lvs, ir, drc and goals. The own checks ran on the final database of run
r12, and each one fails on its bad input. Scan shift passes all 16
chains, and the four-state reset simulation passes. The planned size is
met: the frozen RTL synthesizes to 67,856 cells (about 68,000 planned)
of 0.434 mm2; the specification (section Floorplan) gives why the count
is 1.8 times the first estimate.

Open, each listed in signoff/pending with its figure from run r12, the
latest sign-off run:

- the die: 3,801,069 um2 in run r12 against the goal of 3,700,000 um2;
  the flow's outline is now 3,691,616 um2 (runs r14 and r15), to be
  confirmed by a sign-off run;
- chroma is cancelled by only 1.7 dB, a limit of the decimation filter at
  the plan's template rate;
- setup -0.652 ns at ss on 12 endpoints, and 149 slew and 7 capacitance
  misses, on routes that detour round the junctions of v2 with h1 and h2
  (run r15 found the setup misses to be wire, not logic depth); hold is
  met;
- antennas: 45 nets after 1,852 diodes in two repair rounds, most on nets
  that run straight into macro inputs, which now end on buffers beside
  the pins;
- the clock tree as routed: insertion 4.592 ns and skew 1.148 ns at ss;
  clock pin slew 383.41 ps at tt on 33 register pins, and 0.776 ns at ss
  on one leaf buffer's input in the own report;
- region density and strips: v1 at 62.8% routed, and 268 cells in the
  routing strips with 44 beyond 75 um of a spare cluster; the new outline
  holds no cell in the strips (check_floorplan, run r15).

Work in progress: the new outline to a routed database. The clock tree
stage was rebuilt from the floorplan (flow/cts.tcl): a trunk from the
west pin to the hub, one branch driver for each hub quarter and channel
segment, delay chains that balance the branches, and the clock nets above
the leaves routed first at the global route. Its tree stage gives 2.687
to 2.986 ns at ss on the new outline (runs r17 and r18), and its global
route 2.794 to 3.135 ns with 0.342 ns of skew (run r18): whole branches
are late, every leaf of clock_branch_h1_east_0 at 3.02 to 3.135 ns. The
repair rounds after detailed routing now give a late branch faster cells
in its delay chain, measured on the extracted wires; on run r18's global
route that choice brings 17 of 18 late heads under 2.97 ns, and
clock_branch_h2_east_3 stays at 3.039 ns with the fastest chain. This
step has not yet run on a routed database. Next come a placement that
reaches its target overflow within the region and pin-distance rules
(runs r20 to r22), its detailed route, the repair rounds and a sign-off run; the
project's own clock report must then show the plan's insertion and skew
targets on the routed tree.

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

| item | result | from |
|---|---|---|
| A1 bench against the model's A1 revision | 11 of 11 runs pass on the patched RTL (four A1 cases: single, burst, first and last sample of a line, writes stopped and resumed, a cut first pass from random memory; seven A0 cases that hold in A1), 22.2 s | `signoff run --only lock,design,bench` with a temporary configuration of eco/silba_cci_a1.json, before signoff/silba_cci_a1.toml existed |
| mutants of the two changes | 11 of 11 caught, each by its named A1 run (signoff/silba_cci_a1.faults.toml) | faults check, same temporary configuration |
| ECO (flow/eco_a1.tcl) | 29 spare cells used; 0 cells added, removed, resized or moved; 101 nets rerouted (goal at most 150); 21 li1 landings moved inside their pins and 22 A0 enclosures kept; 26.7 min on three threads | run r19 on run r13's A0 (run r16: 106 nets) |
| frozen, equiv, rtl, DRC, LVS of A1 | pass; equiv matched the spare flop to the new register by function | run r16; frozen, DRC, LVS and routing again in run r19 |
| A1 timing | within 1 ps of A0's: setup -0.651 ns at ss (A0 -0.652 ns), hold +0.080 ns; the same slew, capacitance and clock pin misses | run r16 |
| power and IR drop of A1 | 138.1 mW at tt on the workload; VDD 0.350%, VSS 0.328% | run r16 |
| scan shift and reset simulation on the A1 netlist | pass | run r16 |
| base-layer comparison (`make compare-base-layers`) | pass: every base layer identical, li1 among them; the check rejects a copy with one cell moved (run r16: 45 li1 slivers where landings of rerouted pins overhung their pins) | run r19 |
| li1 landings (`make check-landings`) | pass: every L1M1 landing's li1 enclosure as in A0; the check rejects a copy with one landing moved 5 nm past its pin | run r19 |
| antennas | open: A0's own 45 nets, the same as in run r13's sign-off; no rerouted net breaks a rule (run r16: u_sample_path/net15456 at a met3 ratio of 1112 against 400) | run r19 |

Run r16 (runs/r16_a1_eco.rst) applied the ECO to run r13's routed A0,
the outline before the current one; the ECO finds every site by query and
runs on any routed A0 database. Its whole sign-off command on silba_cci_a1
ended SIGNOFF FAIL: besides the open items above, bench and gatesim
failed only A0's overrange case, since the A1 bench list was not yet in
that copy of eco/silba_cci_a1.json; the list is there now, and no sign-off
run of A1 has used it yet. `make signoff` builds both levels and runs
the command and the own checks on each. Run r19
(runs/r19_a1_eco_li1_antenna.rst) made the ECO again with the li1 landings
mended and the antenna rounds' widened guides, and ran frozen, DRC, LVS,
routing and antenna on it; its views and the rest of the command were not
run. Hand-off views for both revisions
are built by `make views` (A0, build/flow/handoff) and `make a1-views`
(build/flow_a1/handoff): GDS, abstract LEF, Liberty at ss, tt and ff,
netlists with and without supply pins, SPEF at each corner and the SDC of
each mode; doc/integration.rst tells how to take them. Release 1.0 waits
for a routed A0 database of the current outline.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3, the sky130A kit with its SRAM macros in `$PDK_ROOT`, GNU
make and Tcl.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/silba_cci.toml --only lock,design,bench,coverage,mutants`,
then the flow through global placement, the placement report, the
floorplan check and its checks on three bad inputs (a flipped macro, an
li1 wire and a macro pin buffer moved away), and `signoff run --early` on
the placed database. Other
targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and bench only |
| `make place` | synthesis through global placement, into build/flow |
| `make signoff` | everything to GDS and views, then `signoff run` and the own checks (spare distance, scan shift, four-state reset simulation, clock report with slew, floorplan figures on the final database, each with its bad-input case), then the same for A1 (ECO, views, `signoff run signoff/silba_cci_a1.toml`, scan shift, reset simulation, base-layer comparison, li1 landing comparison); A0 alone took about two and a half hours from a clean checkout on 15 cores (runs r11 and r13), and the ECO about an hour on two threads (run r16) and 27 minutes on three (run r19); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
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
