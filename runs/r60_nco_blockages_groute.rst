R60: the carrier NCO's blockages to the global route (commit f4b27d3)
=====================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit
f4b27d3, backend stages on cores 0 to 14 with twelve threads. Its build
folder was seeded with run r59's files up to the fenced placement, whose
content stamps were the same, so make redid the flow from the second
placement on. The machine's session ended during the first detailed
route; its build folder did not survive, and nothing of the run remains
but the figures below, read off its logs while it ran.

Figures
-------

- second placement: 680 blockages of 2.76 um, one row tall on every
  other row, 15% of the row area, over u_carrier_nco's footprint (x 99.6
  to 413.8 um, y 1,002.3 to 1,116.6 um, the 5th to 95th percentile of
  its fenced positions), removed before legalization; legalized at
  2,211,177.8 um of wire (run r59: 2,208,057.9); h2 west's density at x
  130 to 430 um from 56 to 59% to 49 to 50% of the row area;
  check_floorplan passes on it (h2 48.9%, v1 47.8%, v2 40.6%);
- tree: adc_clk's sinks at 2.470 to 2.702 ns at ss (mean 2.608 ns);
  after the tree stage's repair setup +0.080 ns and hold +0.081 ns;
- global route: no overflow; the first route's setup -1.012 ns at ss,
  82 detours held from repair; after repair setup -0.078 ns at ss (TNS
  -0.078 ns) and hold +0.091 ns at ff; 578 antenna nets before its
  jumper rounds, 79 detours straightened, 38 clock guide segments raised
  on 13 nets;
- congestion map: 4,369 gcells over the map's track estimate (run r59:
  4,002), h2 west 201 (301), hub 756 (719).

The blockages thinned h2 west as intended. The global route's setup
after repair went from +0.351 ns to -0.078 ns, which the gate before
detailed routing (setup within 0.1 ns) still admits, and which the repair
rounds after detailed routing have to mend. The first detailed route started at
about 16:19 UTC; no iteration count of it was read before the session
ended. The run has no detailed-route, repair-round or sign-off result.
