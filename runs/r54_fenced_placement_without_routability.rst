R54: the fenced placement without the routability mode, on the repaired RTL
==========================================================================

Run: on a fresh clone of commit a431779 with its own empty build folder,
flow/place.tcl's global placement line was changed to the one that
commit 9744593 had (``-routability_driven`` left out; the commit added
only comments beside it). Commit 1f192d8 reverts it (below). ``make place`` ran on cores 0, 1 and 14, each
stage on its own thread count (eight for the fenced placement, four for
the second placement), then ``make check-floorplan`` and ``make
groute`` on cores 2 to 13 with the backend on twelve threads.

Why
---

Run r53 placed the repaired RTL with 25% more wire than release 1.0's
RTL on the same flow. The two fenced placements parted in the
routability mode's inflation rounds inside the fences and in the
timing-driven round after them, which grew one fence's cells past a
target density of one (runs/r53_repaired_rtl_make_signoff.rst). The
routability mode is the second placement's task, which starts from the
fenced positions without fences. Three fenced placements of the
repaired RTL were made side by side, each in its own clone, differing
only in the global placement's modes:

================================ ============== ============= ============
fenced global placement          fenced,        second        second
                                 legalized      placement,    placement,
                                                legalized     largest move
================================ ============== ============= ============
timing-driven and routability    2,847,881 um   2,485,122 um  416 um
(run r53)
timing-driven only (this run)    2,301,164 um   2,297,730 um  56 um
routability only                 2,650,200 um   2,300,864 um  28 um
neither                          2,461,538 um   stopped with  --
                                                GPL-0307
release 1.0's RTL, both modes    2,277,431 um   2,279,370 um  297 um
(run r53's diagnostic)
================================ ============== ============= ============

Both single-mode placements end the second placement within 0.2% of
each other and 1% of release 1.0's RTL, so the figures do not single out
one mode as the cause; run r53's course came with both modes on. The
flow keeps the timing-driven mode, whose fenced placement is the shorter
(2,301,164 against 2,650,200 um). The placement with neither mode
stopped in the second placement on divergence (GPL-0307).

Without the routability mode, the fenced
placement went back to its snapshot at an overflow of 0.193 (iteration
398), as the fenced placement always has, and legalized within 1% of
release 1.0's RTL; it took 1,043 s on eight threads. The second
placement's routability mode again ended without reaching its target
(GPL-0089), and legalized with moves of at most 56 um.

check_floorplan on this placement holds every target: utilization
43.0%; densities hub 58.5%, h1 48.5%, h2 48.3%, v1 53.8%, v2 20.5%; every
unit's first placement 99.8 to 100% in its zones (final placement 22.0 to
100%).

Tree
----

The tree stage on this placement builds 55 branches in 15 regions, 8 of
them far branches on 4 hub inverters of their own, and balances every
head to a target of 3.072 ns at ss with placement wires (run r53:
2.571 ns). adc_clk's sinks then arrive at 2.941 to 3.294 ns, past the
plan's 3 ns of insertion; most heads got a chain of delay cells
(clkdlybuf4s15_2 or s25_2) to meet the target. The target is the latest
head at full drive, and the stage did not print which head that was;
commit d4fe7a1 makes it print the head that sets the target. That
commit's tree stage, run by hand on this run's stitched database (its
own build folder, cores 2 to 13, twelve threads), gives the same tree
and names the head:

.. code-block:: text

   balancing round 0: target set by u_registers/u_carrier_inc_gate.u_gate at full drive, fed at 1.466 ns
   u_registers/u_carrier_inc_gate.u_gate sky130_fd_sc_hd__sdlclkp_4   32 sinks, input 1.669, arrivals 3.130 to 3.218 ns

The clock gate of the carrier increment's 32 registers is fed at 1.466
ns, and its sinks arrive 1.6 ns after that at full drive; in run r53 the
same gate's sinks arrived at 2.571 to 2.593 ns. The gate and its
registers lie apart on this placement; where they lie was not looked
at.

Global route
------------

.. code-block:: text

   global route: setup ss worst -5.416 ns tns -28.779 ns, hold ff worst 0.061 ns tns 0.000 ns
   detours of the first global route held from repair: 150
   global route after electrical repair: setup ss worst -5.288 ns tns -45.959 ns, hold ff worst 0.058 ns tns 0.000 ns
   global route after electrical repair, paths through held detours left out: setup ss worst -1.223 ns tns -40.671 ns
   final global route overflow: 6
   antenna nets at global route: 732 (404 after three jumper rounds)
   global route after repair: setup ss worst 0.016 ns tns 0.000 ns, hold ff worst 0.074 ns tns 0.000 ns
   global route clock guides raised: 34 segments on 11 nets, 2380.5 um
   global route detours straightened: 145 nets, 266568 um of guides before

The first route, with congestion allowed, left 5 gcells over capacity
at 45.95% usage (run r53: 933 gcells at 53.15%) and sent 150 nets round
the die (run r53: 261, run r50: 59). The final route left 6 gcells
over (met3 5, met5 1; run r53: 986), and setup after repair is +0.016
ns at ss, taken with the final route's detours in the parasitics, before
145 nets were straightened. The stage took 1,960 s on twelve threads
(run r53: 4,716 s). Nothing of this flow is kept (below).

A first detailed route of this global route then ran in the same folder
(``make build/flow/route_unrepaired.odb``, cores 2 to 13, twelve
threads):

=========== ============ ============ ==========================
iteration   this run     run r53      run r37 (release 1.0's RTL)
=========== ============ ============ ==========================
0           92,162       95,579       47,715
1           53,867       55,090       27,706
2           46,385       50,235       27,015
3           19,696       22,946       5,165
4           10,467       15,789       755
=========== ============ ============ ==========================

It was stopped by hand after iteration 4, 34 minutes into the route.

The router's reports
--------------------

The same global route was then routed once more in a session of its own
(``detailed_route -droute_end_iter 5 -drc_report_iter_step 1``, cores 2
to 13, twelve threads), which wrote the violation report of each
iteration. Iterations 0 to 4 gave the counts above, and iteration 5 left
7,560 (run r37: 163). The reports were read by a script that bins each
marker's box centre and names its nets:

- iteration 5: 3,772 met1 shorts, 1,720 met2 shorts, 1,171 met1 and 605
  met2 spacing markers; 263 on met3 and above;
- 4,293 of the 7,560 lie in h2 west, x from 500 to 800 um, most of them
  at y 1,080 to 1,130 um, under bank 0's pin row; in that area the
  carrier tracker's cells fill 46% of the area next to the pins and 58%
  below (63% after the global route's repair), against 40% and 45% in
  release 1.0's RTL's second placement (run r53's diagnostic);
- 952 lie in v1 at x 750 to 780 um, the one corridor of three gcells
  on v1's centre line that every straightened detour between h1 and h2
  takes; the congestion picture of this global route shows that corridor
  and the legs to it over capacity;
- 1,738 of the 7,560 (23%) name one of the 145 straightened nets (12%
  after iteration 1).

So the detailed route is held back by two things on this placement: the
units packed past what the router can reach the pins of (the carrier
tracker in h2 west, the line sequencer in the hub's west at 69% after
repair), and the straightened detours sharing one corridor.

With 6 gcells over instead of 986, the route follows run r53's course
and not run r37's, so the global route's overflow is not what holds the
detailed route back. What the two runs of the repaired RTL share and
run r37 lacks includes the straightened detours (145 and 258 nets, run
r37 none), the far clock branches' drivers in the channels, and the
repaired RTL itself; the router's reports (above) point at the placement's density and at the straightened detours' shared corridor.

CI on that flow
---------------

``.ci/run`` on a clean clone of commit 9744593, with an empty HOME, on
cores 0, 1 and 14, exited 2 after 1,714 s. The function checks passed
and the fenced placement legalized at 2,301,164.1 um, as in this run.
The placement report then gave setup at ss with placement parasitics of
-1.974 ns (two endpoints inside u_packet_port; its placed target is
-0.625 ns) and stopped in its trial global route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (205, 80) usage=65535 limit=3200
   Error: place_report.tcl, 124 GRT-0228

A usage of 65535 on one edge is the largest 16-bit count, not a demand
that the placement could make; the cause was not looked for. The same
placement report, run by hand on this run's second placement (cores 2
to 13), ended without error: setup -1.932 ns with placement parasitics
and -3.865 ns with its trial route's. The two second placements differ:
from the same fenced placement (2,301,164.1 um in both), CI's legalized
at 2,296,204.5 um and this run's at 2,297,730.3 um, both on four threads
and three cores. So the second placement does not repeat exactly even at
a fixed thread count, and the report's crash follows the placement. Since CI
does not pass on that flow, commit 1f192d8 takes the routability mode
back into the fenced placement, and run r53's course stands.
