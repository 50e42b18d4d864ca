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
