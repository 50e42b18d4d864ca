R53: the repaired RTL laid out by make signoff from a clean checkout
====================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record BACKEND_CPUS=2-13`` on a fresh
clone of commit 2a31d6a (RTL frozen at commit 7b565ee) with an empty
build folder, under ``taskset -c 2-13``; backend stages on twelve
threads. It stopped in the global-route stage (below). The fix went into
commit 378c338, which was then checked out in the same clone (git status
clean), and ``make signoff`` was started again there. make kept the
stages up to the tree, whose inputs are the same by content in both
commits, and redid the global route on. Everything before the global
route is therefore that of a clean checkout; from the global route on the
run is commit 378c338's.

Run r51, a clean checkout of commit ff114f2, had stopped in the
scan-stitch stage: the placement's repair had put a buffer on the 82 um
first-stage net of u_packet_port/u_link_open_sync, and the stitch found
no second stage behind it. Commit 2a31d6a holds every synchronizer's
first-stage net from placement repair. Run r52, a clean checkout of
commit 2a31d6a, reached the global route with the same figures as this
run up to the first route's timing (below) when its machine was
replaced; nothing else of it remains.

Synthesis to the tree
---------------------

=============================== ======================================
stage                           figures (runs r52 and r53 alike)
=============================== ======================================
synthesis                       68,351 cells, 6,666 flops, 436,034 um2
                                (release 1.0's RTL: 67,856 cells)
fenced placement                1,235 s; legalized at 2,847,881 um of
                                HPWL, 2,812,876 um after detailed
                                placement; largest legalization move
                                702 um
second placement                routability mode ended at a weighted
                                congestion of 1.249 without reaching its
                                target; legalized at 2,485,122 um (5%
                                over global placement), largest move
                                416 um
tree                            56 branches, 11 far branches on 4 hub
                                inverters of their own; adc_clk sinks
                                2.461 to 2.732 ns at ss (placement
                                wires); after the tree stage's repair
                                setup +0.012 ns, hold +0.082 ns
=============================== ======================================

A diagnostic run beside it placed the RTL of commit fe74e47 (its rtl/
equals release 1.0's, commit a855993) with the flow of
commit 378c338 (``make place`` in its own clone and build folder, on
cores 0, 1 and 14; the stages keep their own thread counts). Its
synthesis report gives 67,864 cells (run r43's record: 67,856), and it
legalized the fenced placement at
2,277,430.6 um, 2,245,956.2 um after detailed placement, which are run
r50's and run r43's figures to the tenth of a micron. The flow's changes
since then do not move the placement; the repaired RTL does.

The two fenced placements follow each other closely up to iteration
360 (HPWL 2.105 and 2.088 Mum). The repaired RTL's routability mode then
ran a second inflation round and went back to its snapshot (GPL-0087),
where release 1.0's RTL ran one; its HPWL rose to 2.338 Mum at iteration
370 and stayed there. Its second timing-driven round then grew one
fence's cells by 16.6% (new target density 1.147, above one), against
8.9% (0.888) for release 1.0's RTL, and the placement diverged. So a
netlist change of 0.7% of the cells moved the fenced placement onto
another course; its routability and timing-driven rounds inside the
fences are where the two parted.

Run r50 (commit fe74e47) legalized the fenced
placement at 2,277,431 um and the second placement at 2,279,370 um. The
repaired RTL's placement holds 25% more wire after the fenced
placement and 9% more after the second one. Run r53's fenced placement
stopped on divergence and went back to its snapshot at an overflow of
0.191 (GPL-0998), as the fenced placement has done since run r18.

Global route: timing repair stopped on held detours
---------------------------------------------------

The first global route, with congestion allowed, ended with an overflow
of 933 gcells and sent 261 signal nets round the die (run r50: 59):

.. code-block:: text

   global route: setup ss worst -7.200 ns tns -217.856 ns, hold ff worst 0.074 ns tns 0.000 ns
   detours of the first global route held from repair: 261
   [INFO RSZ-0038] Inserted 374 buffers in 567 nets.
   global route after electrical repair: setup ss worst -7.201 ns tns -170.085 ns, hold ff worst 0.074 ns tns 0.000 ns
   [ERROR ODB-0372] Attempt to disconnect iterm u_line_sequencer/_08892_/A1 of dont_touch net u_line_sequencer/_03118_
   Error: groute.tcl, 130 ODB-0372

Timing repair stopped at its first move, which disconnected a pin of a
held net; with run r50's 59 held nets it had not met one. Commit 378c338
releases the held nets before timing repair, and leaves the paths through
them out of that repair alone by a false path through them that is
removed right after it (no SDC carries it). Electrical repair still may
not edit them.

Global route of commit 378c338
------------------------------

.. code-block:: text

   global route after electrical repair, paths through held detours left out: setup ss worst -0.514 ns tns -5.559 ns
   repair_timing: 13 resized, 1 buffer, 1 clone; 4 hold buffers
   final global route overflow: 986
   antenna nets at global route: 683 (372 after three jumper rounds)
   global route after repair: setup ss worst -4.033 ns tns -85.546 ns, hold ff worst 0.084 ns tns 0.000 ns
   global route detours straightened: 258 nets, 551316 um of guides before

The stage took 4,716 s. The final route left 986 gcells over (at most 2
tracks in one gcell: met1 246, met2 424, met3 120, met4 183, met5 13);
runs r43 and r48 had none. The timing after repair still carries the
final route's detours, which the stage straightens after reporting.

The congestion picture of this global route (scripts/congestion_map.tcl,
which counts every guide along a gcell as a track) shows the
straightened nets' corridors, three gcells wide on met2 to met4, as
white bands along v1, v2 and the hub's edges: 258 nets straightened
through the channels share those bands, where run r48 straightened 36.
The picture is doc/images/congestion_r53.png (IMAGE_DB set to the
stage's groute.odb, converted from PPM to PNG by ImageMagick's convert);
doc/images/congestion_r37.png is release 1.0's RTL's, drawn before
detours were straightened.

First detailed route
--------------------

The first detailed route started on that global route, with the
overflow above:

=========== ========== ==========================
iteration   violations run r37 (release 1.0's RTL)
=========== ========== ==========================
0           95,579     47,715
1           55,090     27,706
2           50,235     27,015
3           22,946     5,165
4           15,789     755
5           14,246     163
=========== ========== ==========================

Each iteration took 6 to 10 minutes on twelve threads. After iteration 5
the count had fallen by only 10% in an iteration, where run r37's fell
by four fifths, so the run was stopped by hand during iteration 6, an
hour into the route. No routed database of the repaired RTL came out of
it, and no repair round, closing ECO, sign-off run or A1 followed.

The route fails where the global route was already short: 986 gcells
over capacity, and 258 straightened nets kept to corridors of three
gcells. The straightening was built for run r48's 36 nets; with seven
times as many, their corridors crowd the same channels.
