R40: tree nets named apart from their cells, and the closing ECO stage
======================================================================

Run: ``make final`` and then ``make signoff SIGNOFF_FLAGS=--record`` of
commit d297b7e in the project's build folder, not a clean checkout. The
stages up to the second placement were run r37's (their inputs
unchanged, so make kept them); every backend stage ran again, since the
settings file changed. Backend stages on twelve threads (cores 2 to 13).

What changed against run r37
----------------------------

1. The tree stage names its nets apart from its cells. It gave each
   buffer and inverter of the tree's upper levels an output net of the
   cell's own name. read_spef then took a node such as
   ``clock_branch_h1_east_3:148`` for a pin of the cell and dropped it
   (STA-1652, 1,000 warnings before the message limit in each repair
   round of run r37). So the repair rounds timed those nets without their
   wire: clock_branch_h1_east_3 read 0 fF of wire on 1,577 um of route.
   Run r37's final stage renamed the 146 such nets only for the netlist.
   In this run the repair rounds' logs hold no STA-1652.
2. A closing ECO stage (flow/eco.tcl) between the second repair round
   and the final stage (specification, section Closing ECO).

The tree and global route came out as in run r37. The tree spans 2.517
to 2.762 ns at ss. The global-route gates match run r37's figures, with
net12848 still the one detour (``make check-groute``).

Detailed route and repair rounds
--------------------------------

========================================== ============ ============
figure                                     run r37      run r40
========================================== ============ ============
first detailed route, router violations    0            0
slew misses after it (flow's count)        --           340
antenna nets after it                      376          376
round 1: setup at ss / hold at ff (ns)     -0.020/--    -0.058/+0.066
round 1: slew misses, antenna nets         128, 109     144, 106
round 2: setup at ss / hold at ff (ns)     +0.004/--    -0.358/+0.082
round 2: slew misses, antenna nets         112, 22      130, 17
========================================== ============ ============

Round 2's worst setup path in the flow's constraints runs from scan_en
through the scan-enable buffers to u_packet_port's SCE pins, a max-delay
path across the clocks that exists only because the flow's SDC leaves
scan_en free. Sign-off holds scan_en constant in each mode, and times
setup at +0.148 ns (below). In both rounds, balancing the tree's heads
found no head late enough to change (``clock heads with a faster chain:
0``).

The detailed route's log lost its first part to a second make started
in the same folder (run r39's record, section Mishap during the run).
The figures above come from the part that was kept and from the stage
reports.

The ECO, first version (not kept)
---------------------------------

The first version placed each repeater on a point of the net's own
route, or at the channel place nearest to the straight line from driver
to sinks. It also put repeaters on clock nets. It added 54 repeaters on
37 nets: 17 clkbuf_16 on seven tree branch nets and 37 buf_8. It also
added 89 diodes over three antenna rounds (25, 6, 1 and then 0 antenna
nets).

.. code-block:: text

   after eco: setup ss worst -0.365 ns tns -10.360 ns, hold ff worst -0.188 ns tns -1.838 ns
   electrical violations after eco: 68 slew, 0 capacitance
   antenna nets after eco: 0

Two faults showed:

- The clock repeaters delayed their branches' sinks. u_store/captured[94]
  missed hold by 0.188 ns at ff, with its clock 0.45 ns later than its
  neighbour's.
- The route of a u_remodulator net ran over the macros. So its repeater
  went to the channel place nearest the straight line, beside its
  driver, 100 um along a route of 600. That net then reached 2.16 ns.

The ECO, as committed
---------------------

Clock nets get no repeater. Each signal repeater goes to the channel
place that comes nearest its share of the way to the driver and to the
sinks. Short nets get a buffer beside their driver.

.. code-block:: text

   before eco: setup ss worst -0.358 ns tns -10.158 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations before eco: 130 slew, 0 capacitance
   antenna nets before eco: 17
   nets with a pin at 85% of the slew limit or more: 42
   eco repeaters: 55 on 35 nets; clock nets left to the tree: 7
   eco routing round 0: router violations left 0, antenna nets 22
   eco routing round 1: router violations left 0, antenna nets 5
   eco routing round 2: router violations left 0, antenna nets 0
   eco cells: added diode_2 79 buf_16 50 buf_8 5, changed or removed 0
   after eco: setup ss worst -0.384 ns tns -11.678 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations after eco: 42 slew, 0 capacitance
   antenna nets after eco: 0
   router violations left after eco: 0

Legalization moved 34 of the new cells by more than 20 um; the farthest
moved 95.5 um in a diagnostic run of the stage's first half on the same
database. The stage took 804 seconds.

What the slew misses left are
-----------------------------

The worst nets are the u_remodulator nets. They are driven from v2
north, near 1,600 um and 1,360 um, and their sinks are in h2 east, near
1,920 um and 1,095 um. One repeater net, u_remodulator/eco_repeater_11_in15912,
joins pins 348 um apart with 2,310 um of route: 990 um of met1, 881 of
met2 and 432 of met3. Its route runs north to the north routing strip
(y 1,553 um), east along it on met1 for 770 um, and down the east strip
on met2 for 400 um, instead of through mouth4. Before the ECO (run r37),
the u_remodulator nets had 1.3 to 2.2 times their half-perimeter of
route, most of it on met1 and met2 (u_remodulator/net15274: 1,838 um for
833 um). The repeaters split such nets, but the router takes each part
round the die again.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row silba_cci:antenna: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 42 pins over; worst u_remodulator/eco_repeater_1115913/A 1.795 ns
           fail slew/func/tt_025C_1v80: 21 pins over; worst u_remodulator/eco_repeater_315905/A 1.257 ns
           fail slew/func/ff_n40C_1v95: 15 pins over; worst u_remodulator/place12931/A 0.8703 ns
           (the same in shift)
   PASS  slack        45 of 45 items passed
   PASS  routing, drc, lvs, ir, power, clocks, goals, equiv, gatesim, bench, coverage, mutants ...
   figures: ... die_area_um2=3.6916e+06 ... power_mw=139.99 ... setup_slack_ns=0.14772 hold_slack_ns=0.080806
   SIGNOFF FAIL silba_cci (not signed off): 27 passed; failed: antenna; open: electrical

The antenna check finds no violating net. It fails only because the
pending row for antennas now covers nothing, and that row is removed
after this run. runs/signoff.csv is written from this run.

Own checks
----------

- check_spares: passes, 0 cells beyond 75 um; it rejects the removed
  cluster.
- scan shift: passes on all 16 chains (4,451 bits over 712 cycles); it
  rejects the cut chain.
- reset simulation: passes; it rejects the unreset out_lock.
- The clock report, func and shift:

  - insertion 2.960 ns at ss: pass.
  - skew 0.312 ns: miss.
  - port registers within 0.158 ns: pass.
  - clock pin slew: miss, 0.809 ns at ss on the 16 loads of
    clock_branch_h1_east_3_net (0.543 ns at tt).
  - It rejects both bad inputs.

- check_floorplan on the final database: misses on v1 at 60.4% (hub
  56.1, h1 53.1, h2 51.3, v2 54.2%). Every other rule passes.
