R10: h2 widened, and the repair round in the detailed route's session
=====================================================================

Run: the frozen RTL (commit a855993) from floorplan to GDS with the flow
of commits 0f3be4f and 4865b5f, placement on 8 threads and the stages
after it on 12, in build/flow, then the whole sign-off run.

Floorplan
---------

Run r09's global route overflowed on 75 resources, 55 of them at x 1,600
to 1,700 um around the junction of v2 and h2 and all but 14 of them
horizontal: the data edges of banks 2 and 4 both face h2 east of that
junction, and their nets, the output stage's and those of the gain and
remodulator cells placed there all leave h2 westward through it. Run
r09's routed utilization (46.9%) was also over the plan's 45%. h2 is
therefore four macro pin pitches (27.6 um) taller than h1, 156.2 um
against 128.6 um. check_floorplan on the placed design:

.. code-block:: text

   ok    core 2316.1 by 1569.4 um, aspect 1.476 within 1.4 1.6
   ok    channels v1 v2 h1 h2 of 115.0 115.0 128.6 156.2 um, at least 60.0
   ok    utilization 41.0% (556863 um2 of cells over 1358672 um2 free), target 45%
   ok    region hub density 53.4% of 284538 um2, limit 60%
   ok    region h1  density 49.8% of 268963 um2, limit 60%
   ok    region h2  density 41.2% of 330833 um2, limit 60%
   ok    region v1  density 56.0% of 130294 um2, limit 60%
   ok    region v2  density 45.3% of 130294 um2, limit 60%

Placement took 5 minutes. Setup at ss is +0.822 ns with placement
parasitics (run r07: +1.474) and -4.143 ns with the placement report's
global-route estimate (run r07: -3.817), 38 endpoints in
u_line_sequencer.

Spares, scan and tree
---------------------

.. code-block:: text

   spare clusters: 168
   spare area 20179 um2 of 555508 um2 cell area (3.63%)
   clock gate buffers: 10
   adc_clk: mean arrival 3.493 ns at the slow corner, 463 branches, worst branch +0.534 ns off, 0 moved
   adc_clk port registers: mean arrival 3.493 ns at the slow corner, worst 0.205 ns off, 0 moved
   after repair: setup ss worst 0.085 ns tns 0.000 ns, hold ff worst 0.082 ns tns 0.000 ns

Fifteen chains of 459 or 460 flops carry adc_clk and one of 109 msg_clk.
The tree's worst branch is 0.534 ns from the mean (run r09: 0.254 ns); it
was not looked into in this run.

Global route
------------

The stage took 9 minutes (run r09: 27). Its first route overflowed on 87
resources, again around the v2 and h2 junction (x 1,600 to 1,700 um, y
900 to 1,150 um); the final route left one, at (945, 1,042) um in the hub:

.. code-block:: text

   global route: setup ss worst -4.500 ns tns -115.640 ns, hold ff worst -0.298 ns tns -0.499 ns
   global route after electrical repair: setup ss worst -4.226 ns tns -55.586 ns, hold ff worst -0.298 ns tns -0.830 ns
   final global route overflow: 1
   antenna nets at global route: 645
   global route after repair: setup ss worst -3.797 ns tns -38.869 ns, hold ff worst -0.087 ns tns -0.087 ns

Layer jumpers left 277 antenna nets of 645. The worst path runs through
u_line_sequencer/_07545_ (a nand2_2) on net u_line_sequencer/_02189_,
0.436 pF. Its driver stands at (1,512, 1,148) um, at the top of h2 beside
v2, and its two loads at (1,536, 1,425) um in v2 north of h2, 300 um
away. Its global-route guides run west along h2 on met3 to x 973 um,
north through v1 to the north routing strip, east along the strip on
met1 and down v2: about 2.2 mm. Why the router did not enter v2 north of
the junction was not found in this run.

Detailed route and its repair round
-----------------------------------

The first detailed route reached 0 violations after 15 iterations, in 38
minutes on 12 threads (run r09: 48 left after 20 iterations and 143
minutes):

.. code-block:: text

   iteration   0      1      2      3      4     5    6    7    8    9
               82700  57854  54828  11227  2837  993  526  324  239  154
   iteration   10     11     12     13     14
               108    69     18     18     0

Extracted in the same session:

.. code-block:: text

   detailed route: setup ss worst -5.307 ns tns -82.507 ns, hold ff worst -0.027 ns tns -0.047 ns
   electrical violations after detailed route: 346 slew, 22 capacitance
   antenna nets after detailed route: 459

The worst setup path is the global route's: u_line_sequencer/_07545_
now drives 0.545 pF at 4.3 ns of slew and loses 3.0 ns, and the next
cell another 2.2 ns.

The repair round then ran in the same session: 1,264 diodes for the 459
antenna nets, 579 cells resized and 96 buffers for 753 slew and 47
capacitance misses, 205 cells resized for setup, 20 hold buffers, and
2,297 nets routed again together with the 835 nets whose wires end on an
extension point. The router did not stop. Its iterations:

.. code-block:: text

   iteration   0      1      2      3     4     5     6     7     8     9
               45158  18077  15391  5808  2908  1969  1439  1164  1144  974
   iteration   10     11     12     13    14    15    16    17    18    19    20
               352    242    208    165   96    60    60    60    17    17    16

It took 63 minutes and left 16 violations, all shorts, in the corners of
banks 7 and 4 where h1 and h2 meet v2 (x 1,637 to 1,643 um at y 458 to
461 um and at y 1,013 um). After the round:

.. code-block:: text

   router violations left after the repair round: 16
   after repair: setup ss worst -2.011 ns tns -30.943 ns, hold ff worst 0.078 ns tns 0.000 ns
   electrical violations after repair: 219 slew, 27 capacitance
   antenna nets after repair: 146

The whole stage took 109 minutes. The routes hold 1.30 m of met1, 1.08 m
of met2, 0.70 m of met3, 0.21 m of met4 and 0.02 m of met5. The worst
setup path now runs from u_gain_lms/u_lms.mu_step[0] to
u_lms.result[28] and loses 1.55 ns in a clkbuf_2 that repair inserted
(wire19412) on 0.255 pF.

A router in a session of its own
--------------------------------

Two trials ran beside the stage on three spare threads:

* On run r09's routed database, the repair round in a new session
  without the unrouting of extension-point nets stopped at the start of
  the router's iteration 0 with DRT-1010 on 70 nets, as in run r09. With
  it (864 nets unrouted) the router did not stop, but its iteration 0
  ended with 722,631 violations (the same round in the stage's own
  session: 45,158), and the trial was stopped.
* On run r10's first routed database (0 violations), unchanged, with its
  1,233 extension-point nets unrouted, a router in a new session went
  through four iterations without stopping: 6,395, 1,227, 886 and 239
  violations, in 20 minutes on 3 threads.

ECO route after the stage, tried and dropped
--------------------------------------------

Two versions of an ECO stage between the detailed route and the final
stage were tried on this run's routed database, each in a session of its
own on 12 threads, and stopped:

* The repair round once more: extraction gave the stage's own figures
  exactly (setup -2.011 ns, 219 slew and 27 capacitance misses, 146
  antenna nets). It inserted 515 diodes, 40 buffers and resized 307
  cells, routed 742 nets again with the 1,157 extension-point nets, and
  its router stood at 737,623 and then 723,949 violations after its first
  two iterations.
* No cell changes: only the 14 nets of the 16 leftover violations and the
  1,226 extension-point nets lost their wires. The router stood at
  766,660, 758,532 and 757,190 after its first three iterations.

Both ran on the database that the stage's repair round wrote. The same
kind of router run on the stage's first routed database, written before
the repair round, gave 6,395 violations after its first iteration (above).
What the repair round leaves in the database that makes a new session's
router see hundreds of thousands of violations was not found. Both
databases hold global-route guides for every routed net; the repair round
took the clock tree's non-default rule off 28 nets. The ECO stage was not
committed, and the final stage takes the detailed-route stage's database
with its 16 violations.

Final database, GDS and views
-----------------------------

The final stage filled the rows and wrote the database, DEF and netlist
in 8 seconds; klayout streamed the GDS and the views were written one
corner a session. The final database holds 77,919 logic cells (590,588
um2), 17,211 taps, 1,264 antenna diodes, 122,559 fill cells and the eight
macros. doc/images/route_r10.png is drawn from the GDS by
scripts/gds_image.py.

Sign-off
--------

``signoff run signoff/silba_cci.toml -j 12 --record`` on this database
took 17 minutes and ended SIGNOFF FAIL. It wrote runs/signoff.csv.

=========== ======= ====================================================
check       result  figure or first item
=========== ======= ====================================================
lock        pass
design      pass
size        pass    67,856 cells in the synthesized netlist
bench       pass
structure   pass
grid        pass
crossings   pass
placement   pass
equiv       pass
macros      pass
coverage    pass
parasitics  pass
corners     pass
constrained pass
exceptions  pass
sdc         pass
gatesim     pass
rtl         pass
mutants     pass
power       pass    137.7 mW at tt
goals       pass
ir          error   the feed points in signoff/silba_cci.toml were run
                    r09's, 27.6 um below the new ring (see below)
routing     open    1,166 met3 minimum-area markers, 13 shorts and 1
                    spacing marker; 10 shorts
drc         open    1,166 m3.6 (met3 minimum area); 2 m1.1, 3 m1.2 and
                    1 m1.7 at (910, 1,111) and (1,641, 1,014) um
lvs         open    5 shorts, at the router's leftover violations
antenna     open    146 nets
slack       open    setup -2.011 ns at ss (38 of 14,993 endpoints,
                    26.98 ns in all); scan_out[9] -1.145 ns; hold met
electrical  open    219 slew pins at ss (worst 5.23 ns at wire19309/A),
                    26 over capacitance
clocks      open    clock pin slew 313 ps at tt on 36 of 6,999 pins
                    (strip spare flops, first spare_160_flop_0); the
                    port registers now pass
=========== ======= ====================================================

The 1,166 minimum-area markers are the router's patches, lost: the
sign-off notes that no wire has a patch, since extract_parasitics drops
them and the stage wrote its database after its last extraction. The
stage's first routed database, written before any extraction, holds
3,755 patch shapes on 2,954 nets; the database of its repair round holds
none. The write now comes before the last extraction (commit after this
run; not yet run).

Own checks on the final database
--------------------------------

``make -k own-checks`` on the final database; every bad-input case was
rejected:

* Spares: 168 clusters, 3.43% of cell area; every region's farthest cell
  within 71 um except the strips, where 33 cells (macro pin ties, the
  farthest u_store/u_bank_2.u_macro_111) lie beyond 75 um.
* Scan shift passes on all 16 chains (4,457 bits over 716 cycles).
* The four-state reset simulation passes.
* Clock report, func and shift modes alike, at ss: adc_clk insertion 4.506 ns (mean 3.617,
  at most 3.0), skew 1.192 ns (at most 0.3), port registers within 0.243
  ns (at most 0.3; 0.145 at tt and 0.095 at ff). Clock slew at most
  0.746 ns at ss on 8,270 clock pins. The macro clock pins lie -0.175 to
  +0.708 ns from the register mean at ss. msg_clk meets every figure.
* Floorplan: utilization 45.3%; v1 at 62.7% against 60% (hub 56.6%, h1
  54.3%, h2 46.5%, v2 52.1%); 285 cells other than taps and ties in the
  routing strips. Its layer rule first flagged 5 nets with li1 wires;
  none stands in the DEF. The rule had counted the junction point that
  starts a branch as the end of a segment, which the repair round's
  route made common at pin-access vias. With the rule fixed it passes,
  and it rejects a new bad input with one li1 segment.

IR drop
-------

The sign-off run's IR check stopped: the feed points in
signoff/silba_cci.toml were run r09's, 27.2 um below the north ring of
the new outline. With the points that flow/pdn.tcl wrote for this
outline, ``signoff run --only ir`` passed: VDD 0.349% and VSS 0.327%
against 3%.

Causes and next steps
---------------------

* The widened h2 removed the global route's overflow and let the first
  detailed route converge (0 violations in 15 iterations, 38 minutes).
  The junction of v2 and h2 is still where the first global route
  overflows and where the repair round's route left its 16 violations.
* The repair round in the detailed route's session ran to the end, as
  run r06's antenna rounds did: setup went from -5.307 to -2.011 ns, slew
  misses from 346 to 219, antenna nets from 459 to 146, and hold was met.
  Its route took 63 minutes and did not converge (16 left).
* The stage wrote its database after its last extraction, which dropped
  the router's patches: 1,166 met3 minimum-area violations at sign-off.
  The write now comes first (commit ff276d6); the next run has to show
  that the patches of every net come back with the repair round's route.
  Commit 746d91c adds one more route in the same session where the repair
  round's route leaves violations.
* A router in a new session on a database whose patches are gone saw
  hundreds of thousands of violations, on this run's repaired database
  and in the trial on run r09's. A last trial ran the same new-session
  route of run r10's first routed database as above (extension-point
  nets unrouted) with one change, an extract_parasitics before the
  router: at 30% of its iteration 0 it counted 192,874 violations,
  against 1,269 at the same point without the extraction, and was
  stopped. So the extraction, by the patches that it drops and perhaps by
  more, is what makes a later router fail, in a new session as well as
  for the database written after it.
* The worst setup path and most slew misses are repair buffers on long
  routes (wire19412, a clkbuf_2 on 0.255 pF). u_line_sequencer's net
  _02189_ detours 2.2 mm through v1 and the north strip at global route,
  for loads 300 um away in v2.
