R08: the frozen RTL through routing
====================================

Run: the stages after placement on the run r07 placement (RTL of commit
a855993), with 6 threads, in build/flow and then build/r08b.

Spares, scan and clock tree
---------------------------

.. code-block:: text

   spare grid: reach 68 um, 154 clusters (h1 33 h2 33 v1 16 v2 16 hub 32 strip 24)
   spare clusters: 158
   spare area 18978 um2 of 555290 um2 cell area (3.42%)
   clock gates resized: 10
   clock buffers 421, worst clock pin slew 0.478 ns at clkbuf_0_adc_clk_root_regs/A
   adc_clk: mean arrival 3.333 ns at the slow corner, 242 branches, worst branch +0.247 ns off
   adc_clk port registers: mean arrival 3.333 ns at the slow corner, worst 0.225 ns off

Fifteen chains of 458 flops carry adc_clk and one of 109 msg_clk. After
the tree and its repair, setup at ss is +0.052 ns and hold at ff +0.080 ns
with placement parasitics.

Global route
------------

The first global route overflowed on 85 resources with the lowered layer
adjustments, and repair of slew and capacitance left setup at ss at
-4.184 ns:

.. code-block:: text

   global route: setup ss worst -6.957 ns tns -100.834 ns, hold ff worst -0.080 ns tns -0.087 ns
   global route after electrical repair: setup ss worst -4.184 ns tns -72.094 ns, hold ff worst -0.080 ns tns -0.087 ns
   final global route overflow: 66

The worst nets at the global-route estimate are placement buffers in
u_gain_lms driving 0.4 to 0.9 pF (buf_2 and buf_4 with 3 to 5.5 ns of
slew), on the LMS step queue's routes between v2 and the east end of h2.

Two attempts stopped in this stage:

* Repair moved a spare flop that the spare stage had locked in a routing
  strip (ODB-0359). Those flops are now locked only while cells are
  legalized.
* Antenna repair on the global routes found 1,256 violations, then 608
  after a pass, and inserted 2,011 diodes. The reroute that follows had
  not ended after an hour in either attempt (a single thread, with the
  log still printing net degrees). The stage now inserts no diodes, and
  the router's antenna violations are reported after detailed routing.

The third attempt (build/r08b) ended the stage:

.. code-block:: text

   final global route overflow: 66
   global route after repair: setup ss worst -1.321 ns tns -3.259 ns, hold ff worst -0.005 ns tns -0.005 ns
   [INFO ANT-0002] Found 742 net violations.

The worst setup path ends on u_gain_lms/scaled_i[17] behind place11099, a
buf_2 at (1551, 590) um in v2 whose only load sits at (1821, 568) um in h1,
270 um away. Its global route carries 0.795 pF, several millimetres of
wire: the net detours around the junction of v2 and h1, where most of the
overflow of runs r07 and r08 lies. Repair cannot buffer a detour away, so
the congestion at the channel junctions is the cause to remove next.

Detailed routing
----------------

The router converged far more slowly than on run r06 (in brackets), at
about 10 minutes an iteration:

.. code-block:: text

   iteration   0      1      2      3      4     5     6     7     8     9
   r08         95678  71513  66872  22550  9647  5723  4099  3188  2458  1880
   (r06)       70289  50357  46958  10837  2861  1056  502   279   206   101

It was stopped after the tenth iteration, since the ten left would not have
left time for a sign-off run in the same session, so this run has no final database, GDS, hand-off views or sign-off run. The
violations were not located by script before the run was stopped. The
final global route's 66 overflows lie at x 1,600 to 1,700 um, 54 of them
at the junction of v2 and h2 (y 1,000 to 1,200 um) and 12 at that of v2
and h1 (y 400 to 600 um), which is the same congestion that lengthened the
worst setup path.
