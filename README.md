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

![placed silba_cci](doc/images/placement.png)

The picture is the global placement of run r04c (commit f54161b): the eight macros in a
three by three grid around the hub, the logic in the hub and the channels.

The design is **not signed off**. The RTL, the reference model, the bench
and the flow through global placement are in place and checked in CI. The
stages after placement (spares, scan stitching, clock tree, routing, GDS,
hand-off views, `make signoff`) are written, and a first run reached
detailed routing (runs/r05_first_route.rst); no final database, GDS or
sign-off run exists yet.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| bench_latency_cycles | at most 4 | 3 | bench, commit df4e699 |
| bench_sample_interval_clocks | at most 1 | 1 | bench, commit df4e699 |
| bench_update_interval_clocks | at most 10 | 10 | bench, commit df4e699 |
| bench (eight runs against the model) | pass | pass, 22 s | `signoff run --only lock,design,bench`, commit df4e699 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | runs/r03_mutants.rst, commit 6e2560b |
| placed setup slack at ss_100C_1v60 | at least -0.63 ns (5% of the period) | +0.86 ns (placement parasitics), -0.47 ns (global-route estimate) | runs/r04_first_placement.rst, run r04c |
| cells | about 38,000 | 65,685 synthesized, open | runs/r04_first_placement.rst, run r04c |
| standard-cell area | about 0.46 mm2 (plan) | 0.426 mm2 synthesized, 0.545 mm2 placed | runs/r04_first_placement.rst, run r04c |
| utilization | about 45% | 42.0% | check_floorplan, run r04c |
| outline aspect | about 1.5 | 1.502 (core 2316.1 by 1542.2 um) | check_floorplan, run r04c |
| region densities | at most about 60% | hub 57.5, h1 49.5, h2 43.0, v1 53.8, v2 46.0% | check_floorplan, run r04c |
| clock insertion delay, slow corner | at most 3 ns | 3.955 ns mean, open | runs/r05_first_route.rst |
| clock skew | at most 0.3 ns | one branch 0.433 ns from the mean, open | runs/r05_first_route.rst |
| port registers within their mean | 0.3 ns | 0.190 ns | runs/r05_first_route.rst |
| spare cells | about 3% of cell area | 3.54%, 160 clusters | runs/r05_first_route.rst |
| scan chains | one clock per chain, balanced | 15 of 455 or 456 flops on adc_clk, 1 of 109 on msg_clk | runs/r05_first_route.rst |
| setup and hold at every corner, routed | no negative slack | not run; after global route -0.668 ns setup (ss), -0.087 ns hold (ff) | runs/r05_first_route.rst |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (doc/plan.rst, section
Expected performance): about 21 dB on active lines and 33 dB on blanking
and vertical-interval lines, but only 1.7 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL, the bit-exact reference model and its eight test cases, the
self-checking bench (which passes), mutants, the constraints of both modes,
and the flow through global placement with its checks.

Open, each listed in signoff/pending with its figure:

- the cell count is 65,685 against about 38,000 planned, at the smallest
  accepted TAPS; the area matches the plan, the count is high because the
  adders are mapped without ABC for speed;
- the locked limits state cells = 76000, twice the specification's planned
  figure;
- chroma is cancelled by only 1.7 dB, a limit of the decimation filter at
  the plan's template rate;
- the clock tree's insertion delay and skew, setup after global route in
  u_gain_lms, the last routing violations, GDS, the hand-off views,
  coverage, gate-level simulation and the whole sign-off run
  (`make signoff` has not been run to its end).

The block is one flat level, so there is no hierarchy and no flat-timing
check across levels.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3, the sky130A kit with its SRAM macros in `$PDK_ROOT`, GNU
make and Tcl.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/silba_cci.toml --only lock,design,bench,mutants`,
then the flow through global placement, the placement report, the
floorplan check and its check on a bad input, and `signoff run --early` on
the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and bench only |
| `make place` | synthesis through global placement, into build/flow |
| `make signoff` | everything to GDS and views, then `signoff run` and the own checks (not yet run to its end) |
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
