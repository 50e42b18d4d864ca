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

![routed silba_cci, run r09](doc/images/route_r09.png)

The picture (drawn from the GDS by scripts/gds_image.py) is the routed
design of run r09, at the frozen RTL: the eight macros in a three by three
grid around the hub, the logic in the hub and the channels.

The design is **not signed off**. The RTL is frozen at commit a855993.
The whole sign-off run of the frozen RTL (run r09, flow of commit
7a590b6, runs/r09_frozen_signoff.rst) ended SIGNOFF FAIL. Its figures
are in runs/signoff.csv. Routing, DRC and LVS fail on the detailed
router's 48 leftover violations. Antennas, slack, slew and clocks are
open. The repair stage after detailed routing did not complete: its
detailed route stopped four times on nets that it had not touched, and
the stage kept the routed database.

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
| cells | about 38,000 | 67,856 in the synthesized netlist, open | sign-off run r09 |
| standard-cell area | about 0.46 mm2 (plan) | 0.434 mm2 synthesized, 0.557 mm2 placed, 0.587 mm2 routed | runs r07 and r09 |
| utilization | about 45% | 43.0% placed, 46.9% routed | check_floorplan, runs r07 and r09 |
| outline aspect | about 1.5 | 1.502 (core 2316.1 by 1542.2 um) | check_floorplan, run r07 |
| region densities | at most 60% | placed: hub 56.6, h1 51.9, h2 44.9, v1 53.6, v2 48.7%; routed: hub 60.0, h1 56.1, h2 49.1, v1 58.9, v2 55.5% | check_floorplan, runs r07 and r09 |
| placed setup slack at ss_100C_1v60 | at least -0.63 ns | +1.474 ns (placement parasitics), -3.817 ns (global-route estimate, one long net) | run r07 |
| clock insertion delay, slow corner | at most 3 ns | 3.353 ns mean after the tree; routed 3.573 mean, 4.691 latest, open | run r09 tree stage and clock report |
| clock skew | at most 0.3 ns | worst branch 0.254 ns from the mean after the tree; routed 1.412 ns, open | run r09 tree stage and clock report |
| port registers within their mean | 0.3 ns (own), 0.5 ns (sign-off) | 0.185 ns after the tree; routed 0.430 ns (own report), 0.631 ns for out_data (sign-off), open | run r09 |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | 139 ps at tt after the tree; routed 417 ps at tt on 26 of 6,979 pins (strip spare flops), 1.024 ns at ss on 11 tree pins, open | run r09 |
| spare cells | about 3% of cell area, within 75 um | 3.25% routed, 158 clusters; 44 strip cells beyond 75 um | run r09 |
| scan chains | one clock per chain, balanced | 15 of 458 flops on adc_clk, 1 of 109 on msg_clk; shift passes on all 16 | run r09 |
| setup and hold, routed | no negative slack | setup -3.296 ns at ss (16 endpoints), hold -0.044 ns at tt and ff (one path), open | sign-off run r09 |
| slew and capacitance | Liberty and SDC limits | 955 pins over 0.75 ns at ss, 19 over capacitance, open | sign-off run r09 |
| antennas | none | 632 nets, open | sign-off run r09 |
| routing, DRC, LVS | clean | 48 router violations left; DRC 8 spacing violations; LVS 15 shorts, open | sign-off run r09 |
| static IR drop, power | 3% per rail | VDD 0.365%, VSS 0.340% (ideal supplies at the 40 source points); 139.4 mW at tt on the workload | sign-off run r09 |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (doc/plan.rst, section
Expected performance): about 21 dB on active lines and 33 dB on blanking
and vertical-interval lines, but only 1.7 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL (frozen), the bit-exact reference model and its eight test
cases, the self-checking bench, coverage and mutants in CI, the constraints
of both modes, the crossing schemes, and the flow to GDS and hand-off
views. In the whole sign-off run of the frozen RTL (run r09) these checks
pass: lock, design, size, bench, coverage, mutants, structure, crossings,
placement, grid, macros, parasitics, corners, sdc, constrained,
exceptions and goals. Equivalence, the RTL match, gate-level simulation,
power and IR drop passed every item of their own. They failed only
because the run r06 rows under them were still pending, and those rows
are now removed. The own checks ran on the final database of run r09,
and each one fails on its bad input. Scan shift passes all 16 chains,
and the four-state reset simulation passes. The spare, clock and
floorplan figures are in the open items below.

Open, each listed in signoff/pending with its figure:

- the cell count is 67,856 against about 38,000 planned, at the smallest
  accepted TAPS; the area matches the plan, the count is high because the
  adders are mapped without ABC for speed;
- the locked limits state cells = 76000, twice the specification's planned
  figure;
- chroma is cancelled by only 1.7 dB, a limit of the decimation filter at
  the plan's template rate;
- routing, DRC and LVS: the detailed route left 48 violations after
  twenty iterations, which become 8 spacing violations and 15 shorts;
- the repair stage after detailed routing did not complete. Its detailed
  route stopped four times, with DRT-1010 on nets that it had not touched,
  so slew (955 pins at ss), setup (-3.296 ns at ss) and hold (-0.044 ns)
  are as routed;
- antennas: 632 nets, since the diodes after detailed routing stopped the
  global route of their nets;
- the clock tree as routed: insertion 4.691 ns and skew 1.412 ns at ss,
  against 3.353 ns and 0.254 ns at the tree stage; port registers 0.631 ns
  from the mean at ss in sign-off; clock pin slew 417 ps at tt on 26
  strip spare flops;
- region densities: the hub is at its 60% limit, with 244 spare cells in
  the routing strips and 44 strip cells beyond 75 um from a spare cluster.

The causes found so far are in runs/r09_frozen_signoff.rst, section
Causes and next steps. The routes carry 2.5 m of wire on met1 and met2,
and the global router overflows at the junctions of v2 if those layers
are given less capacity. A detailed route in a session of its own stops
on this flow's routed databases.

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
