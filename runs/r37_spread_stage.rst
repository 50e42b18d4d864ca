R37: the second placement as a stage of its own, to a routed database
=====================================================================

Run: ``make spread``, ``make groute`` and ``make final`` of commit fe6afe2
in the project's build folder, whose stages up to the fenced placement
were run r18's (their inputs unchanged, so make kept them). The second
placement ran on four threads (the stage's own count), the backend
stages on twelve (cores 2 to 13, the flow's default).

The second placement
--------------------

flow/spread.tcl read run r18's placed database and wrote a database
identical byte for byte to run r26's (the same SHA-256), in 198 seconds:
3,004 iterations, routability inflation +26.45%, a largest legalization
move of 296.5 um and 2,279,370 um of wirelength after legalization (run
r18: 2,245,956 um).

============================== ============== ==============
figure                         run r18        run r37
============================== ============== ==============
bins under 150 pins            4,593          5,324
bins of 150 to 199 pins        879            777
bins of 200 to 249 pins        507            75
bins of 250 pins or more       130            0
regions hub/h1/h2/v1/v2 (%)    55/52/50/51/18 50/47/45/55/47
============================== ============== ==============

Bins and regions are placed figures (scripts/pin_density.tcl and
check_floorplan on spread.odb). check_floorplan passes, with its units
rule on the first placement (99.4 to 100% in the zones) and the final
shares reported: gain and LMS group 73.9%, sync slicer 55.1%, registers
0.0%, interpolator 80.3%, remodulator 87.6%, carrier units 75.7%, packet
port 95.1%. ``make check-floorplan-bad`` rejects its four bad inputs,
among them a copy of the first placement with u_registers moved 200 um
west (MISS on the units rule). ``make place-report`` passes.

Spares, scan and tree
---------------------

139 spare clusters (3.13% of cell area), none in the routing strips;
278 spare flops on clock leaves, the farthest 102 um from its own leaf
buffer. The tree stage gives adc_clk 2.517 to 2.762 ns at ss (mean
2.636 ns, 6,848 sinks); after its repair setup +0.115 ns at ss and hold
+0.081 ns at ff.

Global route
------------

29 minutes. The first route had no overflow (3,963,691 um, setup -2.870
ns at ss); after repair and the final route:

.. code-block:: text

   ok    global route overflow 0
   ok    setup at ss 0.027 ns after repair, at least -0.1
   ok    hold at ff 0.079 ns after repair, at least 0.0
   ok    74996 nets with global route guides
   MISS  1 nets routed over 3 times their pins' half-perimeter plus 200 um
         detour net12848: 1815 um for pins 519 um apart
   ok    region hub density 55.5% of 284538 um2, limit 60%
   ok    region h1  density 52.2% of 268824 um2, limit 60%
   ok    region h2  density 49.9% of 299933 um2, limit 60%
   ok    region v1  density 59.9% of 130010 um2, limit 60%
   ok    region v2  density 53.1% of 130010 um2, limit 60%
   ok    routing strips hold no cells (0 cells)

(``make check-groute``.) Four of the five gates before detailed routing
hold; the detour gate misses on one net, which went to detailed routing
as it was. The usage is 43.29% (met1 52.5, met2 48.1, met3 39.8, met4
27.7, met5 24.8%), and 572 nets broke an antenna rule before the layer
jumpers, 354 after them. The channel traffic table is in the
specification (section Floorplan) and the demand picture in
doc/images/congestion_r37.png.

First detailed route
--------------------

23 minutes, the router's own part 19 minutes: 47,715, 27,706, 27,015,
5,165, 755, 163, 52, 3, 3 and 0 violations in ten iterations, the same
counts as run r35's on seven threads. After it, on the extracted wires:
setup -0.345 ns at ss (0.612 ns in all), hold +0.075 ns at ff, 314 slew
misses, no capacitance miss, 376 antenna nets.

Repair rounds and final stage
-----------------------------

Each round repairs on the extracted wires of the stage before it, adds
diodes to the nets that break an antenna rule, and routes the changed
nets again (flow/route_repair.tcl).

============================== ============== ============== ==============
figure                         first route    round 1        round 2
============================== ============== ============== ==============
router violations              0              0              0
setup at ss                    -0.345 ns      -0.020 ns      +0.004 ns
hold at ff                     +0.075 ns      +0.084 ns      +0.083 ns
slew / capacitance misses      314 / 0        128 / 1        112 / 0
antenna nets                   376            109            22
cells added                    --             112            21
stage time (twelve threads)    23 min         14 min         10 min
============================== ============== ============== ==============

Both rounds' legalization moved a few repair buffers far: in round 1 five
cells more than 50 um, the farthest wire15866 (buf_16) 349.2 um; in
round 2 four, the farthest wire15887 (buf_16) 350.0 um. The final stage
fills the rows and writes the final database: 75,945 standard cells
(581,264 um2) besides fill, taps and 1,296 diodes.

The first sign-off run on it stopped equiv, crossings and the other
checks that read a netlist: the tree stage names the output net of each
of its upper-level cells after the cell (clock_branch_corner_0 and 145
more), and yosys rejects a netlist with a cell and a wire of one name.
The final stage now gives those nets the suffix _net (commit 867f3e4);
nothing else changed, and the rest of that run passed routing, DRC, LVS,
power, slack and clocks. Its ir check could not place the power feed
points, which were still those of the old outline; they were copied from
the power grid stage's list (commit 2958a26).

Sign-off
--------

``signoff run signoff/silba_cci.toml -j 12 --record`` on cores 2 to 13,
with the configuration and pending list of commit 2958a26, on the final
database of commit 867f3e4's flow (this build folder, not a clean
checkout). It wrote runs/signoff.csv.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         22 nets break an antenna rule: net13689 on met5 at u_remodulator/place13689/A (ratio 4598.69,
         at most 3482.36), scan_in_4_chain on met4, u_registers/host_line_len[23] on met3 and 19 more
   OPEN  electrical   15 of 19 items passed
         slew/func and slew/shift at ss_100C_1v60: 128 pins over; worst u_remodulator/place12924/A 1.259 ns
         slew/func and slew/shift at tt_025C_1v80: 47 pins over; worst u_remodulator/place12924/A 0.8816 ns
   PASS  slack        45 of 45 items passed   (setup +0.193 ns, hold +0.058 ns at the worst corners)
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed     (0 router violations, 2,950,704 um, 533,793 vias)
   PASS  drc          3 of 3 items passed     (0 markers)
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed     (139.64 mW at tt)
   PASS  ir           2 of 2 items passed     (0.385%, 6.93 mV)
   PASS  goals        4 of 4 items passed     (die 3,691,616 um2)
   SIGNOFF OPEN silba_cci (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Own checks
----------

On the same final database (``make check-spares check-spares-bad
check-final-floorplan scan-shift scan-shift-bad reset-sim reset-sim-bad
views clock-report clock-report-bad clock-slew-bad``):

.. code-block:: text

   check_spares: build/flow/final.odb passes (139 clusters, 2.87% of 581264 um2, farthest cell 70.9 um,
   0 cells beyond 75.0 um); check_spares rejects the missing cluster
   MISS  region v1  density 60.3% of 130010 um2, limit 60%   (hub 56.1, h1 53.0, h2 51.0, v2 53.8%)
   ok    routing strips hold no cells (0 cells)
   check_floorplan: 1 misses in build/flow/final.odb
   SCAN PASS: 4451 bits compared over 712 cycles (16 chains); scan shift rejects the cut chain
   reset simulation passes; it rejects the unreset out_lock
   ok    func adc_clk insertion 2.939 ns at ss_100C_1v60 (at most 3.0)
   MISS  func adc_clk skew 0.312 ns at ss_100C_1v60 (at most 0.3)
   ok    func adc_clk port registers within 0.141 ns of the mean at ss_100C_1v60 (at most 0.3)
   MISS  func adc_clk slew 0.794 ns at ss_100C_1v60 (at most 0.75) on clkbuf_4_15_0_clock_branch_h1_east_3/A
         of net clock_branch_h1_east_3_net, 8588 clock pins checked, 16 above
   ok    func adc_clk slew 0.531 ns at tt_025C_1v80 (at most 0.75)
   clock_report: 2 misses in func mode on build/flow/final.odb
   clock_report: 2 misses in shift mode on build/flow/final.odb (the same skew and slew)
   clock report rejects the late capture register; it rejects the downsized clock leaf buffer

The clock report gives adc_clk 2.627 to 2.939 ns at ss (mean 2.791 ns),
1.444 to 1.659 ns at tt and 0.953 to 1.099 ns at ff; the macro clock
pins lie within -0.089 to +0.128 ns of the register mean at ss. msg_clk
is 1.030 to 1.080 ns at ss.

What is open after run r37: 22 antenna nets and 128 slew misses
(sign-off), the skew 12 ps over and one branch net's slew (clock report),
v1 at 60.3% (check_floorplan) and one detoured net at the global route.
The closure issue's scripted ECO stage for the last violations has not
been written.
