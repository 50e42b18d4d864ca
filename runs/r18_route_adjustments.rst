R18: global-route adjustments and clock nets routed first
=========================================================

Run: the flow of commit f2abb64 from run r15's placement (its stamps
match). The spares, scan stitch and tree stages ran again because their
common settings file changed, and gave run r17's figures to the
picosecond. Global route on 12 threads (805 s), detailed route and the
repair rounds on 12 threads.

Why the adjustments changed
---------------------------

Run r15's detailed route stopped at 59,589 violations after four
iterations, 64,723 of the third iteration's 93,526 being met1 shorts. Its
global route had kept only 10% of met1 and met2 free for pin access (5% on
met3 to met5) and put 35% of the wire on met1, in zones that the fences
fill to 52 to 59%. The global route alone (no repair) was tried at four
settings on run r17's database, each on one thread:

============================ ============ =============== ============
met1 / met2 / met3 / met4    overflow     wirelength (um)  met1 usage
============================ ============ =============== ============
0.1 / 0.1 / 0.05 / 0.05      0            3,916,101       37.3%
0.25 / 0.2 / 0.05 / 0.05     0            3,989,793       40.8%
0.35 / 0.25 / 0.1 / 0.05     0            4,233,515       46.5%
0.45 / 0.35 / 0.1 / 0.1      538          4,667,235       --
0.6 / 0.45 / 0.2 / 0.15      stopped      --              --
============================ ============ =============== ============

The last route was stopped in its 25th overflow iteration. The flow now takes 0.35, 0.25, 0.1, 0.05 and 0.05 (met1 to met5), the
most that routed without overflow.

Clock nets
----------

With the new adjustments the stage's own route (the clock nets above the
leaves routed again after the signal nets, with no capacity limit) sent
the trunk from the west pin 3.5 mm through the west and north strips,
1.1 mm of it on met1 and met2: 1.47 ns of slew at ss on
clock_gate_feed_0/A, 62 clock pins over the SDC's 0.75 ns, skew 0.723 ns,
and hold at ff -0.132 ns after repair (RSZ-0064). A second such pass in the
same session made it worse (overflow 26, hold -0.127 ns). Four trials on
run r17's tree database showed the cause: a clock net routed again in a
session that has routed the signal nets finds the channels taken, and only
on an empty grid does the trunk take its short path (2,170 um of guides,
1,586 um of them on met3, against 3,360 to 3,495 um otherwise).

After each full route the stage now takes every net's route away, routes
the clock nets above the leaves first with no capacity limit, and then
routes the signal nets and the leaves round them (30 s).

Global route
------------

.. code-block:: text

   global route: setup ss worst -2.052 ns tns -17.504 ns, hold ff worst 0.061 ns tns 0.000 ns
   global route after repair: setup ss worst 0.297 ns tns 0.000 ns, hold ff worst 0.061 ns tns 0.000 ns
   final global route overflow: 26

============================== ============ ============ ============
gate                           run r15      run r17      run r18
============================== ============ ============ ============
overflow                       7            7            26
setup at ss after repair       -0.020 ns    +0.261 ns    +0.297 ns
hold at ff after repair        +0.087 ns    +0.061 ns    +0.061 ns
nets over 3 x HPWL + 200 um    0            0            20
largest region density         hub 58.1%    hub 59.1%    hub 59.2%
============================== ============ ============ ============

The router's own table ends with no overflow on any layer, but its
congestion report lists 26 gcells one track over, all horizontal, in h2W,
h2E and h1W beside the macros' pin rows (y 1,069 to 1,125 um and near
500 um). The 20 long nets run through the strips round the h2 channel:
u_carrier_nco/net11708, from h2W to a repair buffer in the hub, took 3,381
um for pins 949 um apart over the north strip. Both gates miss, and the
detailed route was started with them, because the first detailed route of
the old setting had not converged and the setup, hold and density gates
are met.

Clock report at the global route (func mode):

.. code-block:: text

   corner        clock     sinks     min    mean     max    skew  port_off
   ss_100C_1v60  adc_clk    6848   2.794   2.917   3.135   0.342    -0.102
   ok    func adc_clk slew 0.712 ns at ss_100C_1v60 (at most 0.75) on clock_gate_feed_0/A of net clock_trunk

The late sinks are whole branches: every leaf of clock_branch_h1_east_0
arrives at 3.02 to 3.135 ns, and those of clock_branch_h1_east_3 at 2.80
ns. The leaves whose latest sink is after 3.0 ns hold 555 of the 6,848
sinks.

Detailed route
--------------

The first detailed route (stage route_unrepaired, 12 threads, 20
iterations at most) converges faster than run r15's but still far slower
than run r12's:

.. code-block:: text

   iteration        0        1        2        3        4        5        6        7
   run r18     85,222   66,736   62,111   39,842   29,467   25,258   22,224   19,710
   run r15    117,390   98,893   93,526   59,589       --       --       --       --
   run r12     81,850   56,063   54,295   11,662       --       --       --       --

Iteration 0 of run r18 had 45,727 met1 shorts (run r15: 71,660),
iteration 3 25,012 and iteration 7 11,451. Iterations 3 to 7 took 19 to
12 minutes each, and each cut the count by only 11 to 26%. The route was
stopped in its ninth iteration, 1 h 53 min in, to free the cores for the
placement that the next section points to, so it left no database.

Where the router works
----------------------

Cell pins per 13.8 um bin (scripts run by hand on the placed databases,
every pin of every standard cell counted):

============================== ============ ============
pins in a bin                  run r18      run r13
============================== ============ ============
200 to 249                     490          92
250 and more                   114          2
densest bin, cell area         106%         140%
============================== ============ ============

The densest bins are unit logic packed to 90 to 106% of the bin
(u_carrier_tracker in h2W, u_gain_lms and u_line_sequencer in the hub,
u_remodulator in h2E, u_interpolator in h1E), not the macro pin cells.
The placement that runs r15 and r18 share ended its global placement at
an overflow of 0.194, not the 0.1 it aims at:

.. code-block:: text

   [INFO GPL-0053] Target density 0.9938 exceeds the maximum allowed 0.9900.
   [INFO GPL-0055] Reverting inflation values and target density from the iteration with minimum observed routing congestion.
   [WARNING GPL-0999] Revert to iter:  481 overflow: 0.194 HPWL: 2152863637
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

The routability mode gave up at once (the top-level region holds the
macros, the fixed fillers of the mouths and empty zones, and little else,
so its inflation asked for a density over 0.99), and the placer then
reverted to an earlier iteration on a divergence. Run r13's placement,
with no fences, inflated cells by 44% in the same mode (final placement
area +44.34%), which spread the dense logic that the router had to reach.
