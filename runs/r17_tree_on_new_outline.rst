R17: the clock tree from the floorplan on the new outline
=========================================================

Run: the flow of commit 0d1069b from run r15's scan stitch (its stamps
match), that is the clock tree rebuilt from the floorplan (flow/cts.tcl:
root buffer at the west pin, a trunk to the hub, one branch driver for
each hub quarter and channel segment, trees below the branch nets only)
and the global route that routes the clock nets above the leaves again
after each full route. Tree stages and global route on 8 threads (tree
145 s, repair 49 s, global route 380 s).

Tree stage
----------

.. code-block:: text

   branches: 56 in 15 regions, 10 clock gates, 5 hub inverters
   adc_clk at the slow corner: 6848 sinks, 2.687 to 2.986 ns, mean 2.801 ns
   after repair: setup ss worst 0.477 ns tns 0.000 ns, hold ff worst 0.080 ns tns 0.000 ns

Run r15's tree (the tree before) gave a mean of 3.425 ns at its port
registers and setup +0.005 ns after repair.

Global route
------------

.. code-block:: text

   global route after repair: setup ss worst 0.261 ns tns 0.000 ns, hold ff worst 0.061 ns tns 0.000 ns
   final global route overflow: 7
   ok    0 nets routed over 3 times their pins' half-perimeter plus 200 um
   ok    region hub density 59.1% of 284538 um2, limit 60%

The clock report on the global route (scripts/clock_report.tcl with
PARASITICS=global_route, func mode):

.. code-block:: text

   corner        clock     sinks     min    mean     max    skew  port_off
   ss_100C_1v60  adc_clk    6848   2.711   2.860   3.067   0.357    +0.101
   tt_025C_1v80  adc_clk    6848   1.595   1.674   1.804   0.209    +0.075
   MISS  func adc_clk insertion 3.067 ns at ss_100C_1v60 (at most 3.0)
   MISS  func adc_clk skew 0.357 ns at ss_100C_1v60 (at most 0.3)
   ok    func adc_clk slew 0.663 ns at ss_100C_1v60 (at most 0.75), 8511 clock pins checked, 0 above
   tt_025C_1v80  adc_clk  flop clock pins: worst slew 0.154 ns on spare_100_flop_1/CLK

========================== ============ ============
figure                     run r15      run r17
========================== ============ ============
setup at ss after repair   -0.020 ns    +0.261 ns
hold at ff after repair    +0.087 ns    +0.061 ns
overflow                   7            7
detours                    0            0
adc_clk insertion at ss    --           2.711 to 3.067 ns
adc_clk skew at ss         --           0.357 ns
========================== ============ ============

Against the plan's targets at ss the tree misses insertion by 67 ps and
skew by 57 ps at the global route, while the tree stage was within both;
port registers are within 0.101 ns and every clock pin is under the SDC's
0.75 ns. The worst flop clock pin at tt is 154 ps against sign-off's 150
ps. The overflow gate still misses by the same 7 gcells, so the detailed
route was not started.
