R06: the r05 placement to GDS, and the first whole sign-off run
================================================================

Run: the stages after placement at commit 71e70af, with 6 threads, from
the placed database of run r05 (commit f54161b, the RTL before the LMS
operand registers), then `signoff run` over every check. This run is not
at the frozen RTL. It was made to find what the whole sign-off reports on
a routed design while the frozen RTL was placed (run r07).

Routing
-------

After global route and repair, setup at ss was -0.928 ns and hold at ff
+0.057 ns. The detailed router reached 0 violations after 17 iterations
(63 minutes). Antennas then took three more rounds of diodes, each with a
detailed route of 35 to 40 minutes:

.. code-block:: text

   [INFO ANT-0002] Found 213 net violations.
   [INFO GRT-0015] Inserted 518 diodes.
   ...
   [INFO ANT-0002] Found 37 net violations.
   ...
   [INFO ANT-0002] Found 14 net violations.

The GDS step stopped at once (klayout's "Cannot determine format from
filename" for final.gds.part), and now streams to a .gds name.

Sign-off
--------

The whole run took 22 minutes with 6 threads.

=========== ======= ====================================================
check       result  figure or first item
=========== ======= ====================================================
design      pass
bench       pass    latency 3, sample interval 1, update interval 10
coverage    pass    99.4% of lines, 98.4% of branches
mutants     pass    96.7% of all, 80% of control
size        pass    65,677 cells
structure   pass
crossings   pass    987 crossings, every one listed
placement   pass
routing     pass    0 router violations
grid        pass
drc         pass    0 violations (SRAMs are black boxes, density not run)
lvs         pass
parasitics  pass
corners     pass
macros      pass
sdc         pass
constrained pass
exceptions  pass
goals       pass
equiv       fail    u_bank_0 and u_bank_1 clk0 differ from synthesis
rtl         fail    the same two macro clock pins
gatesim     fail    every case, block 0, from seed 2 and all ones;
                    the final netlist's workload also at block 715
power, ir   error   the workload fails on the final netlist
slack       fail    setup -1.200 ns at ss (the LMS path of r05),
                    hold -0.081 ns and removal -0.260 ns at ss into
                    u_registers host_gain
electrical  fail    1,988 pins over 0.75 ns slew at ss, worst 3.76 ns
                    at u_lms.delta_i_due[5]; 25 over capacitance
clocks      fail    clock pin slew 280 ps at tt (at most 150 ps),
                    329 of 6,945 pins
antenna     fail    3 nets into SRAM din pins on met4 and met5
record      error   runs/signoff.csv had no row yet
=========== ======= ====================================================

Diagnosis
---------

* equiv, rtl and the workload's late failure come from the stage that
  hangs the macro clock pins on register leaves. It told gated leaves
  only by their own driver, and put two macro clock pins behind clock
  gates of u_registers. The stage now follows each leaf to the port
  (run r07 record).
* The hold and removal misses end on host_gain behind the gain register
  clock gate, an sdlclkp_1 driving 130 fF whose subtree arrived late. The
  gates are now sdlclkp_4 and small gated subtrees are driven by the gate.
* The slew misses lie mostly just over 0.75 ns at ss (26 pins at tt), and
  the worst is the LMS step-queue net also seen in run r07 (a buf_2
  driving 462 fF). Repair at global route reads about the same limit, so
  it leaves no margin against the extracted wires.
* The clock pin slew limit of the clocks check is 150 ps at the typical
  corner, tighter than the SDC's 0.75 ns, which the project's own clock
  report holds at every corner.
* The gate-level failures in block 0 from random starts are examined in
  run r08's record.

Own checks on the r06 database
------------------------------

The scripts ran by hand on build/backend, since `make` would have rebuilt
the stages there with the newer flow:

.. code-block:: text

   SCAN PASS: 4447 bits compared over 712 cycles            (16 chains)
   SCAN FAIL: 117 of 4447 bits differ                        (one chain cut)
   RESET PASS: out_lock, msg_in_ready and msg_out_valid known through reset and 400 cycles after
   RESET FAIL: control outputs unknown in 402 sampled cycles (out_lock unreset)
   MISS  strip farthest cell over 80.0 um from a cluster (wire18550 at 466.0 34.0)
   MISS  97 cells beyond 75.0 um
   ok    utilization 47.1% (610850 um2 of cells over 1295674 um2 free), target 45%
   MISS  region hub density 61.3% of 284538 um2, limit 60%
   MISS  region v1  density 60.4% of 130294 um2, limit 60%
   MISS  routing strips hold only taps and ties (553 other cells, first u_downconverter/first_delay_i\[0\]\[3\]$_DFF_P_)

The spare and strip misses come from legalization after placement, which
let cells into the routing strips and moved spare flops away from their
clusters; the flow now closes the strips for every legalization. No
hand-off views were written for this run, so the clock report did not run
on it.
