R56: make signoff of the padded second placement from a clean checkout
========================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
64d7783 with its own empty build folder, started at 16:41 UTC. The
placement stages ran on their own thread counts (eight for the fenced
placement, four for the second placement), the backend on cores 2 to 13
with twelve threads. This record was written while the run went on; it
gives what the run had reached by then.

Placement, tree and global route
--------------------------------

The run repeats run r55's figures (runs/r55_padded_second_placement.rst)
exactly:

- synthesis: 68,351 cells, as in run r53;
- fenced placement legalized at 2,847,881.4 um (1,373 s), second
  placement at 2,195,126.6 um (34 s);
- spare clusters: 145, 3.14% of the cell area;
- tree: adc_clk's 6,863 sinks at 2.555 to 2.806 ns at ss (mean 2.677
  ns), within the plan's 3 ns; the balancing target is set by
  clock_branch_h2_west_3; after the tree stage's repair setup +0.457 ns
  and hold +0.081 ns;
- global route (739 s): no overflow in the first or the final route,
  78 detours held from repair, setup +0.242 ns at ss and hold +0.097 ns
  at ff after repair, 74 detours straightened in lanes.

The CI rehearsal of the same commit (``.ci/run`` on a clean clone with
an empty HOME, cores 0, 1 and 14) exited 0 after 2,290 s: the function
checks, the placement report (setup +1.287 ns with placement parasitics;
its trial global route ended without error) and check_floorplan with its
four bad-input cases passed.

First detailed route
--------------------

The flow's first detailed route (flow/droute.tcl, 20 as the last
iteration) took 8,639 s on twelve threads:

=========== ========= =========== =========
iteration   this run  iteration   this run
=========== ========= =========== =========
0           61,807    11          684
1           35,537    12          583
2           32,533    13          454
3           10,600    14          385
4           5,355     15          352
5           4,101     16          260
6           3,300     17          935
7           2,928     18          442
8           2,659     19          280
9           2,018     20          168
10          1,072
=========== ========= =========== =========

Iterations 0 to 6 gave run r55's counts exactly. From iteration 10 on,
each iteration took 3 to 14 minutes with one to two of the twelve
threads at work: the router's last workers sit in the two spots below.
168 violations were left (76 met1 shorts, 61 met1 spacing, 15 met2
shorts, 15 met2 spacing, one met3 spacing):

- 113 in the hub at x 1,125 to 1,200 um, y 725 to 775 um, on nets of
  the timing tracker (run r55: 695 timing-tracker cells and 56 of the
  tree stage's delay cells there, 79% of the area after the global
  route's repair);
- 55 in h2 west at x 225 to 325 um, y 1,050 to 1,125 um, among the
  carrier NCO's cells.

The third spot of run r55's seventh iteration, at bank 7's pin corner,
is clean. With the extracted wires: setup -0.015 ns at ss (total
-0.097 ns), hold +0.079 ns at ff, 664 slew and 17 capacitance misses and
413 antenna nets, which the two repair rounds and the closing ECO take
next, each routing again.

First repair round
------------------

The first repair round (flow/route_repair.tcl through
flow/route_repair_1.tcl) repaired on the extracted wires: 115 cells
added (62 of them buf_6), 39 slew misses left by its own count on the
new nets without wire and none on placement estimates, 11 cells moved
more than 50 um in legalization (farthest 574.6 um), and 2,731 nets
routed again. It gave 10 of 30 straightened nets their guides back,
routed 19 straightened nets again and straightened them anew, and
straightened 139 detours of its incremental route. Its detailed route
then gave:

=========== =========
iteration   violations
=========== =========
0           35,759
1           8,987
2           7,262
3           4,007
4           3,032
5           2,548
6           2,381
7           2,217
8           2,163
9           2,054
10          1,255
11          905
12          678
=========== =========

It was still routing at 22:05 UTC, 5 hours 24 minutes into the run, so
each repair round costs about as much routing as the first detailed
route.

Not reached when this record was written: the repair rounds, the closing
ECO, the GDS, the views, the sign-off command on A0, the A1 ECO and its
sign-off. Nothing of this run is a sign-off result.
