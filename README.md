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

![routed silba_cci, run r06](doc/images/route_r06.png)

The picture (drawn by scripts/layout_image.tcl) is the routed design of
run r06, on the placement of commit f54161b from before RTL freeze: the
eight macros in a three by three grid around the hub, the logic in the hub
and the channels.

The design is **not signed off**. The RTL is frozen at commit a855993.
The first whole sign-off run (run r06, runs/r06_first_signoff.rst) was made
on a routed design from before the freeze and ended SIGNOFF FAIL; the fixes
that it called for are in the flow. The run of the frozen RTL (run
r08) ended global route with setup at -1.321 ns (ss) and 66 overflows, and
its detailed routing was still at 1,880 violations after ten iterations
when it was stopped; it has no sign-off run, so the pending list holds the
misses of run r06. Congestion at the channel junctions is the cause to
remove next (runs/r08_frozen_route.rst).

## RTL freeze

The RTL is frozen at commit a855993. Its placement (run r07) holds
0.557 mm2 of standard cells. At 45% utilization and an aspect of 1.5 that
area gives a core of 2,295.7 by 1,530.5 um (3.514 mm2). The flow keeps its
core of 2,316.1 by 1,542.2 um (aspect 1.502, utilization 43.0%), since the
hub already holds 56.6% of its 60% limit; the specification (doc/plan.rst,
section Floorplan) gives the derivation.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| bench_latency_cycles | at most 4 | 3 | bench, commit 5f91a06 |
| bench_sample_interval_clocks | at most 1 | 1 | bench, commit 5f91a06 |
| bench_update_interval_clocks | at most 10 | 10 | bench, commit 5f91a06 |
| bench (eight runs against the model) | pass | pass, 23 s | `signoff run --only lock,design,bench`, commit 5f91a06 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | CI run on commit a27fe7a |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | CI run on commit a27fe7a, runs/r03_mutants.rst |
| cells | about 38,000 | 67,864 synthesized, open | run r07, commit a855993 |
| standard-cell area | about 0.46 mm2 (plan) | 0.434 mm2 synthesized, 0.557 mm2 placed | run r07 |
| utilization | about 45% | 43.0% placed | check_floorplan, run r07 |
| outline aspect | about 1.5 | 1.502 (core 2316.1 by 1542.2 um) | check_floorplan, run r07 |
| region densities | at most 60% | placed: hub 56.6, h1 51.9, h2 44.9, v1 53.6, v2 48.7%; routed r06: hub 61.3, v1 60.4% | check_floorplan, runs r07 and r06 |
| placed setup slack at ss_100C_1v60 | at least -0.63 ns | +1.474 ns (placement parasitics), -3.817 ns (global-route estimate, one long net) | run r07 |
| clock insertion delay, slow corner | at most 3 ns | 3.333 ns mean after the tree, open | run r08 tree stage |
| clock skew | at most 0.3 ns | worst branch 0.247 ns from the mean | run r08 tree stage |
| port registers within their mean | 0.3 ns | 0.225 ns | run r08 tree stage |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | 0.478 ns at ss after the tree (r08); 280 ps at tt routed (r06), open | runs r08 and r06 |
| spare cells | about 3% of cell area, within 75 um | 3.42%, 158 clusters (r08); 97 cells beyond 75 um on r06 | runs r08 and r06 |
| scan chains | one clock per chain, balanced | 15 of 458 flops on adc_clk, 1 of 109 on msg_clk | run r08 |
| setup and hold, routed | no negative slack | r06: setup -1.200 ns (ss, the pre-freeze LMS path), hold -0.081 ns and removal -0.260 ns (ss) | sign-off run r06 |
| slew and capacitance | Liberty and SDC limits | r06: 1,988 pins over 0.75 ns at ss, 25 over capacitance | sign-off run r06 |
| antennas | none | r06: 3 nets into SRAM inputs | sign-off run r06 |
| DRC, LVS | clean | r06: both pass | sign-off run r06 |
| static IR drop, power | 3% per rail | not measured: the workload failed on the r06 netlist | sign-off run r06 |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (doc/plan.rst, section
Expected performance): about 21 dB on active lines and 33 dB on blanking
and vertical-interval lines, but only 1.7 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL (frozen), the bit-exact reference model and its eight test
cases, the self-checking bench, coverage and mutants in CI, the constraints
of both modes, the crossing schemes, the flow to GDS, the own checks
with a bad-input case each (on the final netlist of run r06 the scan shift
passes all 16 chains and fails on a cut chain, and the four-state reset
simulation passes and fails on an unreset out_lock; the spare and floorplan
checks ran on the r06 database; the clock report's slew case ran on a
tree-stage database, and the clock report itself awaits the views of run
r08), and one whole sign-off run (r06, before the freeze) in which design,
bench, coverage, mutants, size, structure, crossings, placement, routing,
grid, DRC, LVS, parasitics, corners, macros, sdc, constrained, exceptions
and goals pass.

Open, each listed in signoff/pending with its figure:

- the cell count is 67,864 against about 38,000 planned, at the smallest
  accepted TAPS; the area matches the plan, the count is high because the
  adders are mapped without ABC for speed;
- the locked limits state cells = 76000, twice the specification's planned
  figure;
- chroma is cancelled by only 1.7 dB, a limit of the decimation filter at
  the plan's template rate;
- the clock tree's insertion delay (3.333 ns against 3 ns) after three
  different trees;
- from sign-off run r06: setup, hold and removal slack, slew and
  capacitance, clock pin slew at the typical corner, three antenna nets,
  and the run record;
- the whole sign-off run at the frozen RTL: run r08 did not finish
  detailed routing (1,880 violations after ten iterations), so there is
  no final database, GDS, hand-off views or own-check run at the frozen
  RTL yet; the channel junctions overflow in global route and slow the
  router.

Gate-level simulation, equivalence and the RTL match failed in run r06 on
two macro clock pins that the tree stage had hung behind clock gates, and
on a bench start-up artefact; both causes are fixed (runs/r06_first_signoff.rst,
runs/r07_frozen_placement.rst) and await run r08.

The block is one flat level, so there is no hierarchy and no flat-timing
check across levels.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3, the sky130A kit with its SRAM macros in `$PDK_ROOT`, GNU
make and Tcl.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/silba_cci.toml --only lock,design,bench,coverage,mutants`,
then the flow through global placement, the placement report, the
floorplan check and its check on a bad input, and `signoff run --early` on
the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and bench only |
| `make place` | synthesis through global placement, into build/flow |
| `make signoff` | everything to GDS and views, then `signoff run` and the own checks (spare distance, scan shift, four-state reset simulation, clock report with slew, floorplan figures on the final database, each with its bad-input case) |
| `make cases` | regenerates tests/cases from the reference model |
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
| flow/ | synthesis settings and the flow's own Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
