R09: the frozen RTL to GDS, and its whole sign-off run
======================================================

Run: the stages after placement on the run r07 placement (RTL of commit
a855993), with the flow of commits 152dad3 to fba1a32 and the repair stage
as committed in 7a590b6 (which adds only the date of a kept database), on
12 threads, in build/flow.

Trials before the run
---------------------

Placement. Partial blockages (30% cell density over 80 um) beside the two
junctions of v2 were tried on a copy of the placement stage. The global
placer treated them as full blockages: the bands held 0 to 10% of cells,
the cells piled up at their edges (up to 107% in 23 um bins in v2) and
setup at placement fell from +1.474 ns to -1.17 ns. The trial was dropped
and the r07 placement kept.

Global-route layer adjustments. On the run r08 tree database, global
routes with met1 and met2 adjustments of 0.45 and 0.35, of 0.6 and 0.45,
and of 0.3 and 0.25 (upper layers 0.05 to 0.2) all still overflowed after
20 to 45 rounds of rip-up (30 to 40 seconds a round) and were stopped. The
flow keeps 0.1, 0.1, 0.05, 0.05, 0.05.

Clock tree. The run r08 tree (sink clusters of 40 within 120 um) gave
2,439 register clock pins more than 150 ps of slew at tt with placement
parasitics (the worst 301 ps, on strip spare flops). Clusters of 20 within
80 um brought every register to 139 ps or less, but left the ten clock
gates on inner tree nets of up to 562 by 253 um, at 294 ps. Each gate now
has a clkbuf_8 of its own beside it, whose input the branch balancing
moves. Figures of the trial tree, with placement parasitics:

.. code-block:: text

   clock gate buffers: 10
   adc_clk: mean arrival 3.353 ns at the slow corner, 440 branches, worst branch +0.254 ns off, 0 moved
   adc_clk port registers: mean arrival 3.353 ns at the slow corner, worst 0.185 ns off, 0 moved
   clock pin slew at tt: 6,989 register and gate clock pins, worst 139 ps (spare_134_flop_0)

Repair after detailed routing. A first version of the repair stage was
tried on run r06's routed database. Extraction there gave the sign-off
figures of run r06 exactly (setup -1.198 ns against -1.200, 1,988 slew and
25 capacitance misses against 1,988 and 25). Repair then inserted 226
cells and re-routed 3,452 nets, but the detailed route stopped with
DRT-1010 (non-orthogonal wires) on 86 nets that repair had not touched. A
detailed route of the unchanged database in a session of its own stopped
too, with DRT-1231 (a pin without access point) on the reset pins of two
flops; with the named nets unrouted it ran again and stopped on a third.
The stage now restarts the router up to four times with the nets that
the errors name unrouted, and keeps the last routed database if it still
stops.

Spares, scan and tree
---------------------

The spare and stitching stages gave the figures of run r08 (158
clusters, 3.42% of cell area; fifteen chains of 458 flops on adc_clk and
one of 109 on msg_clk). The tree stage gave the trial's figures above.
After the tree and its repair, with placement parasitics:

.. code-block:: text

   after repair: setup ss worst 0.066 ns tns 0.000 ns, hold ff worst 0.080 ns tns 0.000 ns

Global route
------------

The stage took 27 minutes:

.. code-block:: text

   global route: setup ss worst -5.194 ns tns -80.234 ns, hold ff worst 0.043 ns tns 0.000 ns
   global route after electrical repair: setup ss worst -1.127 ns tns -7.384 ns, hold ff worst -0.104 ns tns -0.163 ns
   final global route overflow: 75
   antenna nets at global route: 743
   global route after repair: setup ss worst -0.649 ns tns -1.159 ns, hold ff worst -0.055 ns tns -0.058 ns

Layer jumpers left 357 antenna nets of 743. The 75 overflows lie where
those of run r08 did: 55 at x 1,600 to 1,700 um around the junction of v2
and h2, and 8 around that of v2 and h1. The worst setup path at this
estimate runs from u_bank_4 dout0[30] to u_store/captured[158], through a
net of 0.831 pF (2.26 ns of slew) that detours around the v2 and h2
junction.

Detailed route
--------------

The detailed route took 143 minutes on 12 threads (the tail iterations
used about three of them):

.. code-block:: text

   iteration   0      1      2      3      4      5     6     7     8     9
               98836  75926  72244  23791  10646  6603  4631  3549  2779  2182
   iteration   10     11     12     13     14     15    16    17    18    19
               981    615    484    342    313    252   189   189   109   88

It ended with 48 violations. The routes hold 1.31 m of met1, 1.16 m of
met2, 0.80 m of met3, 0.32 m of met4 and 0.03 m of met5. Extracted at
the start of the repair stage:

.. code-block:: text

   detailed route: setup ss worst -3.281 ns tns -21.756 ns, hold ff worst -0.051 ns tns -0.060 ns
   electrical violations after detailed route: 952 slew, 19 capacitance
   [INFO ANT-0002] Found 632 net violations.

The worst setup path (u_lms.read_index[2] to u_lms.delta_i_due[15]) loses
2.39 ns on its last net, a buf_12 on 0.792 pF with 4.5 ns of slew at the
D pin, and 1.84 and 1.39 ns on two more wires: long routes on met1 and
met2, whose resistance the global-route estimate did not show. Its launch
register's clock also arrives 0.69 ns after the capture register's.

Repair stage
------------

Three attempts of the repair stage ran on this routed database:

* Diodes first (as in run r06's rounds): repair_antennas refused a diode on
  a spare cell's tie net, which is dont_touch (ODB-0373). With the spare
  nets' flag lifted around it, it found 726 violations and inserted 1,901
  diodes, and the global route of their nets stopped with GRT-0183 (heap
  underflow) beside the clock nets' non-default rules. The stage now
  reports antennas and inserts no diodes.
* The repair round found 1,404 slew and 53 capacitance misses, resized
  1,166 cells, inserted 139 buffers and 6 hold buffers, and sent 3,763
  nets to be routed again (with the clock nets' non-default rules taken
  off). Its detailed route stopped with DRT-1010 on untouched nets; the
  stage's parser read only the last net of each attempt (a greedy
  pattern), and the attempt was stopped.
* With the pattern fixed, the detailed route stopped four times with
  DRT-1010 (non-orthogonal wires on nets that the repair had not
  touched: macro address tie nets, reset nets, spare tie nets), on 71, 32,
  17 and 12 nets after each of which those nets lost their wires. The
  stage then kept the routed database unrepaired, as written, after 21
  minutes.

So the final database of this run is the detailed route's own: 48 router
violations, 632 antenna nets, setup -3.281 ns at ss and 952 slew misses,
before fill.

Final database, GDS and views
-----------------------------

The final stage filled the rows and wrote the database, DEF and netlist;
klayout streamed the GDS, and the hand-off views were written one corner a
session. The final database holds 77,637 logic cells (586,783 um2),
16,376 taps, 114,511 fill cells and the eight macros. The picture
doc/images/route_r09.png is drawn from the GDS by scripts/gds_image.py
(the OpenROAD picture script failed to write its image on this database,
GUI-0078).

Sign-off
--------

``signoff run signoff/silba_cci.toml -j 12 --record`` on this database
took 16 minutes and ended SIGNOFF FAIL. It wrote runs/signoff.csv.

=========== ======= ====================================================
check       result  figure or first item
=========== ======= ====================================================
lock        pass
design      pass
size        pass    67,856 cells in the synthesized netlist
bench       pass    latency 3, sample interval 1, update interval 10
coverage    pass
mutants     pass
structure   pass
crossings   pass
placement   pass
grid        pass
macros      pass
parasitics  pass
corners     pass
sdc         pass
constrained pass
exceptions  pass
goals       pass
equiv       fail    6 of 7 items pass; the seventh is the run r06
                    pending row, under which nothing failed (removed)
rtl         fail    6 of 7 items pass; the same
gatesim     fail    16 of 17 items pass; the same
power       fail    4 of 5 items pass, 139.4 mW at tt; the same
ir          fail    2 of 3 items pass, VDD 0.365% and VSS 0.340%;
                    the same
record      fail    wrote 16 figures; its only item is the same
routing     fail    39 spacing and short markers, 18 shorts: the
                    router's 48 leftover violations
drc         fail    4 m1.2 and 4 m2.2 spacing, at the same places
lvs         fail    15 shorts, the same
antenna     open    632 nets
slack       open    setup -3.296 ns at ss (16 endpoints), hold -0.044 ns
                    at tt and ff on one scan path
electrical  open    955 slew pins at ss (worst 6.8 ns), 19 capacitance
clocks      open    clock pin slew 417 ps at tt on 26 of 6,979 pins
                    (strip spare flops); out_data port registers 0.631
                    ns from the mean at ss (at most 0.5)
=========== ======= ====================================================

Own checks on the final database
--------------------------------

* Spares: 158 clusters, 3.25% of cell area; every region's farthest cell
  within 70 um except the strips, where 44 cells (macro pin ties) lie
  beyond 75 um. The check rejects its bad input.
* Scan shift passes on all 16 chains and rejects the cut chain.
* The four-state reset simulation passes and rejects the unreset
  out_lock.
* Clock report (func and shift alike): adc_clk insertion 4.691 ns at ss
  (mean 3.573, at most 3.0), skew 1.412 ns (at most 0.3), port registers
  within 0.430 ns at ss (at most 0.3, met at tt and ff), clock slew 1.024
  ns at ss on 11 of 8,101 clock pins (clkbuf_5_29_0 input); the macro
  clock pins lie -0.187 to +1.094 ns from the register mean at ss. msg_clk
  meets every figure. The report rejects both bad inputs.
* Floorplan on the final database: utilization 46.9%, hub 60.0%, h1
  56.1%, h2 49.1%, v1 58.9%, v2 55.5% (limit 60%); 244 cells other than
  taps and ties in the routing strips.

Causes and next steps
---------------------

* The routes put 1.31 m of wire on met1 and 1.16 m on met2 against 0.80
  m on met3 and 0.32 m on met4. The worst setup path and most slew misses
  are long resistive routes on the low layers that the global-route
  estimate did not price. The global route needs higher met1 and met2
  adjustments, which the trials above could not route without overflow at
  the v2 junctions, so the junction congestion (the logic packed up to
  the blocked mouths, and the bank 2 and 4 data pins reached through h2)
  has to go first, for instance by a floorplan with wider h channels on
  the east side.
* The routed clock tree (insertion 4.691 ns, skew 1.412 ns at ss) is far
  from the tree stage's estimate (3.353 ns, 0.254 ns). The clock path of
  the worst setup path's launch register, read with the ss view's
  parasitics, loses 0.85 ns in clkbuf_3_7_0, which drives 0.630 pF at
  0.946 ns of slew, and 0.70 ns in the level-5 buffer after it.
  clkbuf_3_7_0 stands at (1,581, 1,093) um in the mouth of v2 and h2. Its
  nine loads are level-5 buffers and their copies in two groups, at about
  (1,610, 1,240) and (1,880, 1,082) um. Their pins take about 0.04 pF, so
  the wire is about 0.59 pF, some 3 mm for two branches of 150 and 300
  um. The clock net detours around the congested junction as the data
  nets do. The copies that the tree stage adds when it shares out the
  last level stay at their original's spot, which doubles the pins at
  each group but not the wire. Of the 122 mm of clock wire, 37 mm lie on
  met1 and 36 mm on met2. That is about 10 um for each of the 7,000
  sinks, the order of a drop from the met3 guides to a pin. It was not
  read net by net.
* A detailed route in a session of its own stops on routed databases of
  this flow (DRT-1231 and DRT-1010 on untouched nets). Repairs after
  detailed routing therefore belong in the detailed-route stage's own
  session, as run r06's antenna rounds were.
