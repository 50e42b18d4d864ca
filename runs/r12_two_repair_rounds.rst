R12: two repair rounds, each a stage of its own
===============================================

Run: the flow of commit 1deff97 from run r11's first detailed route. The
stages up to it (synthesis to the first detailed route) are run r11's,
copied from its clean folder into build/flow; their stamps match, so make
started at the first repair round. The two repair rounds ran on 12
threads, then the final stage, GDS and views, and ``make signoff
SIGNOFF_FLAGS=--record`` with the sign-off command and the own checks
(26 minutes). The locked limits stood beside this checkout, so the lock
check ran and passed.

First repair round
------------------

Its repair and route are run r11's (same commands on the same database);
it now ends after its route, writes its database and then extracts (1,299
seconds):

.. code-block:: text

   routing round 1: router violations left 0, antenna nets 149
   after repair: setup ss worst -0.769 ns tns -8.295 ns, hold ff worst 0.016 ns tns 0.000 ns
   electrical violations after repair: 185 slew, 15 capacitance
   antenna nets after repair: 149

These are the sign-off figures of run r11 but for a few picoseconds
(setup -0.772 ns, 185 slew and 15 capacitance pins, 149 antenna nets).

Second repair round
-------------------

In a session of its own, on the first round's database and the parasitics
extracted from it (1,074 seconds):

.. code-block:: text

   nets with new antenna diodes: 149
   electrical violations after repair on extracted parasitics: 146 slew, 10 capacitance (the new nets counted without wire)
   electrical violations after repair on placement estimates: 0 slew, 0 capacitance
   repair legalization: 15 cells moved more than 50 um, farthest 736.0 um: spare_138_flop_0 (sky130_fd_sc_hd__sdfrtp_4) from 22.08 1553.12 to 728.18 1523.2
   repair: 23 cells added (buf_6 16 clkbuf_4 3 buf_4 2 buf_12 2), 0 removed, nets routed again: 333
   nets whose wires end on an extension point, routed again: 1158
   routing round 1: router violations left 0, antenna nets 45
   after repair: setup ss worst -0.817 ns tns -5.633 ns, hold ff worst 0.080 ns tns 0.000 ns
   electrical violations after repair: 149 slew, 7 capacitance
   antenna nets after repair: 45

591 diodes went in on the 149 nets; repair_design found 233 slew and 40
capacitance misses, resized 80 cells and inserted 19 buffers; setup
repair by sizing resized 46 cells and swapped pins on 34. The router ran
14 iterations to 0 violations:

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7    8    9   10  11  12  13
               12085  1912  1536  435  178  145  120  117  117  82  15  10  10  0

The round did not stop with DRT-0352: its route is the first router call
of its session.

Final database
--------------

77,974 logic cells (592,401 um2), 17,211 taps, 1,852 antenna diodes,
122,242 fill cells and the eight macros.

Sign-off
--------

``SIGNOFF OPEN`` (no check failed; four open). 25 checks pass: lock,
design, size, bench, structure, grid, crossings, macros, placement,
equiv, parasitics, corners, coverage, constrained, sdc, exceptions,
gatesim, routing, rtl, mutants, power (138.0 mW at tt), lvs, ir, drc and
goals.

=========== ======= ====================================================
check       result  figure or first item
=========== ======= ====================================================
routing     pass    0 opens of 77,185 nets, 0 shorts, 0 rule violations
drc         pass    236 KLayout rules, no marker
lvs         pass    219,287 instances, 78,823 nets and 82 ports
                    compared, 0 opens, 0 shorts
ir          pass    VDD 0.350%, VSS 0.328%
antenna     open    45 nets (first u_store/net17742 on met4 at
                    u_store/u_bank_0.u_macro/din0[26], ratio 10,835.87
                    against 7,850.96)
slack       open    setup -0.652 ns at ss
                    (u_line_sequencer/loop_measured to
                    start_early_limit[31]), 12 of 14,993 endpoints,
                    2.674 ns in all; hold +0.080 ns at ff; scan_out[9]
                    +2.974 ns
electrical  open    149 slew pins over 0.75 ns at ss (worst
                    u_gain_lms/place11931/A, 5.24 ns), 7 over capacitance
                    (worst u_gain_lms/_26587_/X, 466.3 fF against 140.1)
clocks      open    clock pin slew 383.41 ps at tt on 33 of 6,999 pins
                    (first spare_160_flop_0/CLK)
=========== ======= ====================================================

Own checks
----------

Each rejects its bad input.

* Spares: 168 clusters, 3.42% of cell area; every region's farthest cell
  within 69 um but the strips, where 44 cells lie beyond 75 um (run r11:
  33), since the round moved one more strip spare flop out of its strip.
* Scan shift passes on all 16 chains; the four-state reset simulation
  passes.
* Clock report at ss, func and shift alike: adc_clk insertion 4.592 ns
  (mean 3.752), skew 1.148 ns; clock pin slew 0.776 ns at clkbuf_leaf_225's
  input (1 of 8,277 pins over 0.75 ns); port registers within 0.237 ns.
  msg_clk meets every figure.
* Floorplan: utilization 45.5%; v1 62.8% against 60% (hub 56.6, h1
  54.5, h2 47.1, v2 52.6%); 268 cells other than taps and ties in the
  routing strips.

Detours
-------

The worst slew and capacitance pins are drivers of routes far longer
than their pins' spread. Counted on the routed databases (route over
three times the pins' half-perimeter plus 200 um):

=========================== =====
database                    nets
=========================== =====
first detailed route        33
after the first round       36
after the second round      23
=========================== =====

u_gain_lms/_18639_ (the net of _26559_/X) runs 2,606 um for a 121 um
half-perimeter and _18665_ (_26587_/X to place11931) 2,561 um for 142 um;
their guides after the first round reach from x 1,593 to 2,346 um and
down to y 20 um, round bank 7 through the south and east routing strips.
Other detours are in the global route itself: u_gain_lms/_14549_, with
pins at x 1,588 to 1,690 um and y 1,109 to 1,224 um, has guides out to
the die's east and north edges in the global route stage's database. By
the guides, 12 nets span more than three times their pins'
half-perimeter plus 300 um in that database, in run r10's as in this
one's, so the critical-net precedence did not add detours.

Two trials on three spare threads:

* On the first round's database, a new session's incremental global
  route left the guides of _18639_ and _18665_ as they were after the two
  nets lost their wires and a load pin each was connected again; a full
  global route with the flow's layer adjustments then gave them guide
  boxes of 69 by 97 um and 97 by 131 um beside their pins. Not yet in the
  flow.
* The global route stage with no capacity adjustment on met3 to met5
  (met1 and met2 kept at 10%), on run r11's tree database: setup at ss
  -3.387 ns after repair (tns -54.196 ns) against -0.547 ns with the
  adjustments, final overflow 1. Dropped.

Trials after the run
--------------------

Commit 96aafa2 gave each repair round a full global route (the global
route stage's layer adjustments, critical nets first) in place of the
incremental route, and also took the wires off nets whose route ran over
three times their pins' half-perimeter plus 200 um (11 in the first
round, besides the 2,205 nets of changed cells). ``make signoff`` from
run r12's first route: the full route left 87 congested global-route
cells, and the first round's router went from 23,807 to 3,981 and 3,278
violations; at the end of its fourth iteration (397 violations) its
connectivity check failed and it stopped:

.. code-block:: text

   Error: u_line_sequencer/_01188_ 1 pin not visited #guides = 2
   ...
   Error: checkConnectivity break, net u_gain_lms/_17546_
   [ERROR DRT-0206] checkConnectivity error.

on 8 nets that kept their wires: the full route had given every net new
guides, and those no longer held these nets' routed pins. Both rounds
then kept the database that they read, so the run's final database was
the first detailed route's; it was stopped before sign-off, and the
commit was reverted.

Commit 064a660 then kept the guides of every net that kept its wires
(74,323 nets, saved before the full route and written back after it), so
that only the nets routed again took the full route's guides. A trial on
run r12's first route, with only the 31 detoured nets routed again, ran
three router iterations on 3 threads without the error (365 and 319
violations after iterations 1 and 2). In the stage itself (2,205 nets of
changed cells and 11 detoured nets routed again) the router went from
23,807 to 3,976 and 3,274 violations and stopped again with DRT-0206 at
the end of its fourth iteration, on the same nets (u_line_sequencer/_01188_,
_01546_, _01923_, net19430, u_gain_lms/_17546_, net11656, net19342),
each with one pin not visited. So the guides of the nets that keep their
wires are not the cause. A probe of the same stage stopped before its
route (3 threads) found all seven among the nets that keep their wires,
each with a few guides of about 7 by 7 to 7 by 40 um that cover all of
its pins. What the full route changes for them was not found. The commit was reverted; the flow is that of
run r12.

Causes and next steps
---------------------

* The second round brought antenna nets from 149 to 45, slew misses from
  185 to 149 and capacitance misses from 15 to 7, and took the worst
  setup path back to u_line_sequencer's at -0.652 ns (12 endpoints).
* The remaining slew and capacitance misses lie on detoured routes round
  the junctions of v2 with h1 and h2. A repair round routes again only
  the nets whose cells it changed, in the global route's old view of the
  congestion; a full global route in the round, and routing again the
  nets whose routes are several times their span, is the next change to
  try.
* Repair still upsizes spare flops in the routing strips that drive long
  scan links, and legalization then moves them out of the strips (736 um
  in the second round); with the strip flops that stay, far from any leaf
  buffer, they are most of the clock pin slew misses. Not changed.
