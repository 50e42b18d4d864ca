R58: make signoff of the hub's free square (commit 361aa8c)
============================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
361aa8c, backend stages on cores 2 to 13 with twelve threads. Its build
folder was seeded with run r57's files up to the fenced placement
(synthesis, floorplan, taps, scan replacement, power grid and the fenced
placement), whose content stamps were the same, so make redid the flow
from the second placement on. The machine's session ended during the
first detailed route; its build folder did not survive, and nothing of
the run remains but the figures below, read off its logs while it ran.

Figures
-------

- second placement: 70 by 70 um kept free at the hub's centre (1,170.0,
  779.2), legalized at 2,208,057.9 um of wire (run r56: 2,195,126.6);
- tree: adc_clk's 6,861 sinks at 2.543 to 2.781 ns at ss (mean 2.659
  ns; run r56: 2.555 to 2.806); after the tree stage's repair setup
  +0.473 ns and hold +0.081 ns;
- run r57's hot hub box (x 1,125 to 1,200 um, y 725 to 775 um) at 48.4%
  after the tree stage (run r57: 82.8%); the tree's cells in the free
  square fill 46.4% of it;
- global route: no overflow, 73 detours held from repair, setup +0.351
  ns at ss and hold +0.087 ns at ff after repair (run r56: +0.242 and
  +0.097), 553 antenna nets at the global route before its jumper
  rounds, 66 detours straightened, 33 clock guide segments raised.

The congestion picture of its global route (scripts/congestion_map.tcl)
still showed h2 west under bank 0, at x 225 to 325 um, white (over the
map's track estimate).

First detailed route
--------------------

================ ========== ==========
iteration        this run   run r56
================ ========== ==========
0                60,608     61,807
1                33,399     35,537
2                --         32,533
3                9,294      10,600
4                4,857      5,355
5                3,591      4,101
6                2,873      3,300
================ ========== ==========

The count of iteration 2 was not noted. The iterations took about the
same time as run r56's (seven to nine minutes each). The route was not
seen to end. Nothing of this run is a sign-off result.
