R59: make signoff of the hub's free square from a clean checkout
================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
361aa8c with its own empty build folder, backend stages on cores 2 to 13
with twelve threads. The machine's session ended during the first
detailed route; its build folder did not survive, and nothing of the run
remains but the figures below, read off its logs and its databases while
it ran.

Figures
-------

- synthesis and floorplan as run r56; the fenced placement took about 32
  minutes (run r57: 1,138 s) and legalized as run r57's;
- second placement (54.5 s): 2,208,057.9 um of legalized wire, run
  r58's figure;
- spare clusters: 144, 3.11% of the cell area;
- tree: as run r58, adc_clk's sinks at 2.543 to 2.781 ns at ss;
- global route (1,171.6 s): as run r58, no overflow, setup +0.351 ns at
  ss and hold +0.087 ns at ff after repair, 553 antenna nets before its
  jumper rounds, 66 detours straightened, 33 clock guide segments raised
  on 11 nets.

So a clean checkout repeats run r58, whose build folder had been seeded
from run r57's, from the second placement to the global route.

Where the global route's demand lies
------------------------------------

The congestion map of the global route (scripts/congestion_map.tcl)
counts 4,002 gcells over its track estimate: 301 in h2 west and 719 in
the hub. In h2 west the box x 190 to 300 um, y 1,085 to 1,124 um, just
below bank 0's lower edge, held the guides of 557 nets that lie wholly in
the carrier NCO and of only 10 nets that reach a macro pin: the demand
there is the NCO's own logic, its two 1,024 by 12 sine-table lookups,
about 3,329 cells over x 50 to 550 um, y 975 to 1,125 um at 50 to 60% of
the row area. Commit f4b27d3 spreads that logic (run r60).

The first detailed route started at 16:10 UTC; no iteration count of it
was read before the session ended. The run has no detailed-route,
repair-round or sign-off result.
