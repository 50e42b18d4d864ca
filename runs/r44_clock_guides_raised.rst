R44: clock guides raised to the clock's layers (diagnostic)
==========================================================

Run: scripts in a scratch folder, on three threads (cores 0, 1 and 14),
beside run r43. The inputs were the tree-stage and global-route databases
of run r40's build folder, whose global-route figures equal run r43's
(the same commits upstream; overflow 0, setup +0.027 ns at ss and hold
+0.079 ns at ff after repair in both). This is not a make run, and
nothing after the first detailed route was run: no repair round, no ECO,
no sign-off run and no own check. Its figures are the flow's own, by its
extraction and constraints.

The cause
---------

Run r43's clock report misses on one branch net: the 16 loads of
clock_branch_h1_east_3_net reach 0.797 ns of slew at ss against 0.75. Its
global-route guides run from the driver at the hub's centre on met4 for
20 um, then **200 um of met2** down the hub's centre (x 1,159.2 to
1,166.1 um, y 565.8 to 765.9 um), then 973 um of met3 east. The routed
net had 418 um of met2 in run r40.

The flow sets ``set_routing_layers -clock met3-met5``, and the database
holds met3 as the clock's lowest layer, but the global router does not
keep the clock nets to it. The guides of the clock nets above the leaves
(158 nets), summed along each guide's longer side, after the first full
route and after the clock-first route of flow/groute.tcl on run r40's
tree:

=========== ============ ==================
layer       full route   clock-first route
=========== ============ ==================
li1         5,868 um     5,868 um
met1        8,811 um     5,916 um
met2        8,747 um     9,101 um
met3        50,796 um    49,364 um
met4        28,878 um    25,377 um
met5        1,736 um     0 um
=========== ============ ==================

Most nets carry about 100 um each of met1 and met2, the stacks down to
their pins; after the clock-first route eleven carry from 195 to 542 um
of met2. In the stage's final guides (its last full route and clock-first
route), nine of the nets above the leaves have planar met1 or met2 guides
longer than two gcells: clock_branch_h1_east_3, clock_branch_corner_2,
clock_branch_corner_3, clock_hub_0, clock_hub_1 and four h1 west branches
(0, 1, 6 and 7). Leaf nets, which drive registers or macro clock pins,
also carry such runs; they are short and left as they are.

Setting the signal range to met3 to met5 as well, only for the
incremental route of the clock nets, changed nothing on met3 and met4
(met2 9,101 to 11,009 um): the router reads the ranges once.

The change
----------

After the stage's last route, each planar met1 or met2 guide of a clock
net above the leaves that spans more than two gcells is raised to met3 or
met4, the layer of the same direction. The gcells at its two ends keep
the old layer and get the layer between, so that the via stack still
joins whatever the segment joined. On run r40's global route, and on run
r43's, the procedure raised 32 segments on 9 nets, 1,945.8 um. The
clock guides that the committed procedure (flow/groute.tcl,
raise_clock_guides) writes on run r43's global route are the same, line
for line, as those of the experiment's script on run r40's.

The first detailed route
------------------------

flow/droute.tcl on the raised guides, three threads, 3,476 seconds:

.. code-block:: text

   violations by iteration: 47449 27986 26704 5166 618 106 34 12 12 0
   router violations left by detailed route: 0
   detailed route: setup ss worst -0.154 ns tns -0.188 ns, hold ff worst 0.059 ns tns 0.000 ns
   electrical violations after detailed route: 328 slew, 1 capacitance
   antenna nets after detailed route: 386

=============================================== ========== ==========
first detailed route (flow's count)             run r43    run r44
=============================================== ========== ==========
router violations left                          0          0
setup at ss (ns)                                -0.179     -0.154
hold at ff (ns)                                 +0.069     +0.059
slew pins over                                  340        328
capacitance pins over                           0          1
antenna nets                                    376        386
worst load slew of the nets above the leaves    0.787      0.748
  clock_branch_h1_east_3                        0.787      0.693
  clock_branch_h2_west_1                        0.752      0.748
loads of those nets over 0.75 ns                26         0
=============================================== ========== ==========

The last three rows come from a script of this run that reads the first
route's slow-corner parasitics (route_slow.spef) with the func SDC and
lists the worst load slew of each branch, hub and trunk net.

What is not known from this run
-------------------------------

The repair rounds, the closing ECO, the final extraction and sign-off
were not run on it, so the routed skew, insertion delay and the hold
margin after repair are not known. clock_branch_h2_west_1 stays within
2 ps of the limit (0.748 ns); its route has no long met1 or met2 run, and
its slew comes from the 1.4 mm of met3 from the hub. The change is in
flow/groute.tcl from the commit that adds this record; run r43 (release
1.0) was made without it.
