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

![routed silba_cci, run r10](doc/images/route_r10.png)

The picture (drawn from the GDS by scripts/gds_image.py) is the routed
design of run r10, at the frozen RTL: the eight macros in a three by three
grid around the hub, the logic in the hub and the channels, with h2 (the
upper channel) 27.6 um taller than h1.

The design is **not signed off**. The RTL is frozen at commit a855993.
The latest whole sign-off run of the frozen RTL (run r10, flow of commit
4865b5f, runs/r10_h2_widened.rst) ended SIGNOFF FAIL; its figures are in
runs/signoff.csv. With h2 widened, the global route ended without
overflow and the first detailed route with no violation. The repair
round then ran in the detailed route's own session and took setup at ss
from -5.307 to -2.011 ns and the antenna nets from 459 to 146, with hold
met. Its route left 16 violations (5 shorts at LVS), and the stage wrote
its database after an extraction that dropped the router's patches,
which gave 1,166 met3 minimum-area violations at DRC. Commit ff276d6
moves the write ahead of that extraction, and commit 746d91c routes once
more in the same session where the repair round leaves violations;
neither has been run to the end yet.

## RTL freeze

The RTL is frozen at commit a855993. Its placement (run r07) holds
0.557 mm2 of standard cells. At 45% utilization and an aspect of 1.5 that
area gives a core of 2,295.7 by 1,530.5 um (3.514 mm2). The flow first
kept a core of 2,316.1 by 1,542.2 um (43.0% placed), since the hub
already held 56.6% of its 60% limit. From run r10, h2 is 27.6 um taller
than h1, where the global routes of runs r08 and r09 overflowed and run
r09's routed utilization reached 46.9%: the core is 2,316.1 by 1,569.4 um
(aspect 1.476, utilization 41.0% placed). The specification (doc/plan.rst,
section Floorplan) gives the derivation.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| bench_latency_cycles | at most 4 | 3 | bench, commit 5f91a06 |
| bench_sample_interval_clocks | at most 1 | 1 | bench, commit 5f91a06 |
| bench_update_interval_clocks | at most 10 | 10 | bench, commit 5f91a06 |
| bench (eight runs against the model) | pass | pass, 23 s | `signoff run --only lock,design,bench`, commit 5f91a06 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | sign-off run r10 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | sign-off run r10, runs/r03_mutants.rst |
| cells | about 38,000 | 67,856 in the synthesized netlist, open | sign-off runs r09 and r10 |
| standard-cell area | about 0.46 mm2 (plan) | 0.434 mm2 synthesized, 0.557 mm2 placed, 0.591 mm2 routed | run r10 |
| utilization | about 45% | 41.0% placed, 45.3% routed | check_floorplan, run r10 |
| outline aspect | about 1.5 | 1.476 (core 2316.1 by 1569.4 um) | check_floorplan, run r10 |
| region densities | at most 60% | placed: hub 53.4, h1 49.8, h2 41.2, v1 56.0, v2 45.3%; routed: hub 56.6, h1 54.3, h2 46.5, v1 62.7, v2 52.1%, v1 open | check_floorplan, run r10 |
| placed setup slack at ss_100C_1v60 | at least -0.63 ns | +0.822 ns (placement parasitics), -4.143 ns (global-route estimate, u_line_sequencer) | run r10 placement report |
| clock insertion delay, slow corner | at most 3 ns | 3.493 ns mean after the tree; routed 3.617 mean, 4.506 latest, open | run r10 tree stage and clock report |
| clock skew | at most 0.3 ns | worst branch 0.534 ns from the mean after the tree; routed 1.192 ns, open | run r10 tree stage and clock report |
| port registers within their mean | 0.3 ns (own), 0.5 ns (sign-off) | 0.205 ns after the tree; routed 0.243 ns at ss (own report), 0.231 ns (sign-off) | run r10 |
| clock pin slew | 0.75 ns (SDC) and 150 ps at tt (sign-off) | routed 0.746 ns at ss (own report); 313 ps at tt on 36 of 6,999 pins (strip spare flops), open | run r10 |
| spare cells | about 3% of cell area, within 75 um | 3.43% routed, 168 clusters; 33 strip cells beyond 75 um, open | run r10 |
| scan chains | one clock per chain, balanced | 15 of 459 or 460 flops on adc_clk, 1 of 109 on msg_clk; shift passes on all 16 | run r10 |
| setup and hold, routed | no negative slack | setup -2.011 ns at ss (38 endpoints, -26.98 ns in all), scan_out[9] -1.145 ns, open; hold met (+0.078 ns at ff) | sign-off run r10 |
| slew and capacitance | Liberty and SDC limits | 219 pins over 0.75 ns at ss, 26 over capacitance, open | sign-off run r10 |
| antennas | none | 146 nets, open | sign-off run r10 |
| routing, DRC, LVS | clean | 16 router violations left; DRC 1,166 met3 minimum-area (lost patches) and 6 met1; LVS 5 shorts, open | sign-off run r10 |
| static IR drop, power | 3% per rail | VDD 0.349%, VSS 0.327% (ideal supplies at the 40 source points); 137.7 mW at tt on the workload | `signoff run --only ir` and sign-off run r10 |

Cancellation figures from the reference model, which the bench holds the
RTL to on every cycle, are in the specification (doc/plan.rst, section
Expected performance): about 21 dB on active lines and 33 dB on blanking
and vertical-interval lines, but only 1.7 dB on chroma.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL (frozen), the bit-exact reference model and its eight test
cases, the self-checking bench, coverage and mutants in CI, the constraints
of both modes, the crossing schemes, and the flow to GDS and hand-off
views. In the whole sign-off run of the frozen RTL (run r10) these checks
pass: lock, design, size, bench, coverage, mutants, structure, crossings,
placement, grid, equiv, macros, parasitics, corners, sdc, constrained,
exceptions, gatesim, rtl, power and goals. Its IR check stopped on feed
points of the old outline; with the points of the new one (commit
ea4927a), `signoff run --only ir` passes. The own checks ran on the final
database of run r10, and each one fails on its bad input. Scan shift
passes all 16 chains, and the four-state reset simulation passes. The
spare, clock and floorplan figures are in the open items below.

Open, each listed in signoff/pending with its figure:

- the cell count is 67,856 against about 38,000 planned, at the smallest
  accepted TAPS; the area matches the plan, the count is high because the
  adders are mapped without ABC for speed;
- the locked limits state cells = 76000, twice the specification's planned
  figure;
- chroma is cancelled by only 1.7 dB, a limit of the decimation filter at
  the plan's template rate;
- routing, DRC and LVS: the repair round's route left 16 violations at
  the corners of banks 4 and 7 beside v2 (5 shorts at LVS), and the
  router's patches were lost to an extraction before the database was
  written (1,166 met3 minimum-area violations; the fix, commit ff276d6,
  is not yet run);
- setup -2.011 ns at ss on 38 endpoints and scan_out[9] -1.145 ns, and
  219 slew and 26 capacitance misses, mostly on buffers that the repair
  round put on long routes; hold is met;
- antennas: 146 nets after the repair round's 1,264 diodes;
- the clock tree as routed: insertion 4.506 ns and skew 1.192 ns at ss,
  against 3.493 ns and 0.534 ns at the tree stage; clock pin slew 313 ps
  at tt on 36 strip spare flops;
- region densities: v1 at 62.7% routed against 60%, 285 spare cells in
  the routing strips and 33 strip cells beyond 75 um from a spare cluster.

The causes found so far are in runs/r10_h2_widened.rst, section Causes
and next steps. A detailed route in a new session sees hundreds of
thousands of violations on a routed database that an extraction has
touched (a trial with and without one, on the same database, counted
192,874 against 1,269 partway through its first iteration), so the
repairs stay in the detailed route's own session.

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
floorplan check and its checks on two bad inputs (a flipped macro and an
li1 wire), and `signoff run --early` on the placed database. Other
targets:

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
