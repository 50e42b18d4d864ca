R33 to R36: wider global-route margins, padding of the dense bins, and a second placement without fences
======================================================================================================

Runs r33 to r36 start from run r18's flow (commit abd63fa, whose flow is
run r18's) and test, at the global route or the detailed route, three
answers to run r18's dense placement: 637 bins of 13.8 um with 200 pins
or more (scripts/pin_density.tcl), a first detailed route that still had
19,710 violations after eight iterations, most of them met1 shorts. Each
ran in a worktree of its own with its own build folder; none of their
changes is in the flow except the one that run r37 (runs/r37_spread_stage.rst)
takes over.

Run r33: wider layer adjustments at the global route
----------------------------------------------------

The global route's layer adjustments raised from 0.35, 0.25, 0.1, 0.05
and 0.05 on met1 to met5 to 0.6, 0.4, 0.2, 0.1 and 0.1, as the flow
guidance for large sky130hd blocks suggests, so that fewer guides run on
met1 where the pins are dense. The flow's global-route stage ran on run
r18's tree database (seven threads).

============================== ============== ==============
figure                         run r18        run r33
============================== ============== ==============
first route: overflow          0              14,387
first route: usage             44.26%         67.71%
first route: wire              4,106,817 um   5,176,028 um
setup at ss, first route       -2.052 ns      -4.041 ns
============================== ============== ==============

The overflow lies on every layer (met1 4,148, met2 5,018, met3 2,447,
met4 2,535, met5 239 gcells). The stage was stopped in its repair. The
placement leaves no room for the tracks that the wider margins take away.

Run r34: padding only the cells of dense bins
---------------------------------------------

Run r18's placed database, legalized again in diagnostic sessions
(two threads each) with free sites beside the cells of the bins at or
above a pin count, while the cells on nets that reach a macro stay
locked (the macro pin cells, and through adc_clk the flops of that
clock). A pass is "pins:left:right", the threshold and the sites added
on each side.

========================= ============================== ============ ==========
passes                    bins by pins: <150/150-199/    wirelength   largest
                          200-249/250 or more            after        move
========================= ============================== ============ ==========
none (run r18)            4,593 / 879 / 507 / 130        2,245,956 um --
200:1:1                   4,406 / 1,377 / 321 / 8        2,437,884 um 76.4 um
180:0:1, then 200:0:1     4,441 / 1,208 / 457 / 4        2,369,813 um 59.7 um
170:1:1                   4,395 / 1,492 / 224 / 1        2,550,058 um 94.9 um
200:1:1, twice            4,359 / 1,553 / 198 / 2        2,484,736 um 104.8 um
160:0:1, then 180:1:1     4,331 / 1,599 / 181 / 1        2,562,363 um 127.2 um
========================= ============================== ============ ==========

check_floorplan passed the second and the fourth. Both went through the
flow's spares, scan and tree stages and its global route (seven threads
each): both first routes ended with congestion (GRT-0115), and both
stages were stopped before the first route's table was written. Padding
moves cells into the next bins, whose pin counts then rise (150 to 199
pins: 879 to 1,208 and more), and the wires grow by 5 to 14% for it, as
in run r25.

Run r35: run r26's placement through the flow's routes
------------------------------------------------------

Run r26's placement (runs/r23_placement_dense_bins.rst: run r18's placed
database placed once more without fences, with the macro pin cells on
signal nets locked, the routability mode at work and a target density
of 0.58, in a diagnostic session on four threads) with the flow's spares,
scan and tree stages from that run, then the flow's global route (seven
threads) and its first detailed route (seven threads). The first try of
the global route stopped at its end: its final route had no congestion,
so the router wrote no congestion report and the stage could not open
it. The stage now reads the overflow from the total row of the router's
own final table, and stops if that row is missing.

============================== ============== ==============
figure                         run r18        run r35
============================== ============== ==============
bins of 200 pins or more       637            75
bins of 250 pins or more       130            0
wirelength after legalization  2,245,956 um   2,279,370 um
first route: overflow          0              0
first route: wire              4,106,817 um   3,963,691 um
setup at ss, first route       -2.052 ns      -2.870 ns
final route: overflow          26             0
final route: usage             45.06%         43.29%
setup at ss after repair       +0.297 ns      +0.027 ns
hold at ff after repair        +0.061 ns      +0.079 ns
nets over 3 x HPWL + 200 um    20             1
regions hub/h1/h2/v1/v2 (%)    59/56/54/56/21 56/52/50/60/53
antenna nets at global route   --             572
============================== ============== ==============

Of the gates before detailed routing, only the detour gate missed (one
net). The first detailed route then converged: 47,715, 27,706, 27,015,
5,165, 755, 163, 52, 3, 3 and 0 violations in ten iterations, 26 minutes
on seven threads (run r18: 85,222 to 19,710 in eight, stopped; run r13:
81,850 to 0). After it, setup -0.345 ns at ss (0.612 ns in all) and hold
+0.075 ns at ff, with 314 slew misses, no capacitance miss and 376
antenna nets, which the repair rounds treat.

Where the units went: the gain and LMS group keeps 73.9% of its area in
h1C, the hub and h2C (the rest in v2), the sync slicer 55.1% in v1M (the
rest in the hub), the registers none in v2M (69.8% in the hub, the
plan's place for the register file), the interpolator 80.3% in h1E, the
remodulator 87.6% in h2E, the carrier units 75.7% in h2W (the rest in
v1), and the packet port 95.1% in v1N. v2, which the fenced placement
left at 18%, takes the hub's overflow, as the plan's region table has it.

Run r36: the second placement in the placement session
------------------------------------------------------

The same second placement written at the end of flow/place.tcl, in the
placement's own session on eight threads (with the SDC loaded and the
clock layers set). It passed check_floorplan (units checked on the first,
fenced placement), but placed differently from run r26.

============================== ============== ==============
figure                         run r35        run r36
============================== ============== ==============
routability inflation          +26.45%        +33.31%
global placement iterations    3,004          3,719
wirelength after legalization  2,279,370 um   2,308,228 um
bins of 200 pins or more       75             140
setup at ss after placement    --             -3.72 ns
tree at ss                     2.517-2.762 ns 2.514-2.733 ns
first route: overflow          0              41
first route: wire              3,963,691 um   4,212,539 um
setup at ss, first route       -2.870 ns      -13.563 ns
final route: overflow          0              17
setup at ss after repair       +0.027 ns      -4.897 ns
nets over 3 x HPWL + 200 um    1              36
region v1                      59.9%          61.2%
============================== ============== ==============

Run r36's worst path, in u_gain_lms (u_lms.phase[10] to u_lms.result[30]),
passes three nets of about 0.5 pF with 2 to 4.3 ns of slew: gain and LMS
cells split across mouth4, where v2 meets h2, and the global route's
detours. The second placement is therefore a stage of its own in the
flow (flow/spread.tcl, run r37), a session like run r26's on four
threads, which gave run r26's database again byte for byte. Its outcome
depends on the session and the thread count, which is why the stage pins
them; a weakness that stays: a change upstream can move it to a worse
result, which the gates at the global route then show.
