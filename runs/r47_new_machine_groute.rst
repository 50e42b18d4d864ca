R47: make signoff of commit b2f06f1 on a new machine, stopped after the first detailed route
=============================================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
b2f06f1, with its own empty build folder, on a machine that had been
replaced since run r46 (the build cache was empty, so every stage ran
from the committed files). Synthesis and the placements ran on their
own thread counts (eight, and four for the second placement), the
backend stages on twelve (cores 2 to 13). The run was stopped by hand at
the start of the first repair round, 1 hour 25 minutes in, to give its
cores to run r48 (below); it has no sign-off figures.

The flow does not repeat on this machine
----------------------------------------

The placements differ from run r43's, the clean-checkout run of release
1.0, although no file that synthesis or placement reads changed between
commit a4daadd and commit b2f06f1 and the tools print the same versions
(Yosys 0.69+post, OpenROAD 26Q2). Sign-off counts 67,856 synthesized
cells on this machine (run r48, the same synthesis), as in run r43; the
flow's own synthesis report counts 67,864 here, and run r43's own report
was not kept, so the synthesized netlists were not compared.

============================== ================== ==================
figure                         run r43            this run
============================== ================== ==================
fenced placement, wirelength   2,245,956 um       2,277,431 um
after legalization             (run r18)
second placement, wirelength   2,279,370 um       2,303,182 um
after legalization             (run r37)
tree stage, adc_clk sinks      2.517 to 2.762 ns  2.459 to 2.705 ns
at ss
global route stage             909 s              1,987 s
first detailed route           1,057 s            1,416 s
============================== ================== ==================

The cause of the placement difference was not looked for in this run.

Gates at the global route
-------------------------

``scripts/check_groute.tcl`` and ``scripts/check_floorplan.tcl`` on the
global-route database (run by hand with the flow's commands):

.. code-block:: text

   ok    global route overflow 0
   MISS  setup at ss -2.152 ns after repair, at least -0.1
   ok    hold at ff 0.082 ns after repair, at least 0.0
   MISS  12 nets routed over 3 times their pins' half-perimeter plus 200 um
   MISS  region v1  density 60.3% of 130010 um2, limit 60%
   (hub 55.5%, h1 51.7%, h2 50.5%, v2 54.0%; strips, fences and units pass)

The setup miss is a detour: the repair's last estimate gave +0.076 ns,
and the full global route that follows it, whose guides detailed
routing takes, routed u_gain_lms/net13420 (driven by place13421, a
buf_2, six pins 241 um apart) over 2,534 um of guides, 0.454 pF, with
3.44 ns of slew at ss, on the path from u_gain_lms/u_lms.multiplier_held[9]
to u_gain_lms/u_lms.rows_carry[25]. The database held 36 nets over
twice their pins' half-perimeter plus 100 um (the bound that the closing
ECO straightens at), 13 of them over three times plus 200 um (by the
guides' length along each gcell; check_groute counts 12); run r43's
global route had one net over the gate.

First detailed route
--------------------

0 router violations; setup -2.854 ns at ss (tns -10.631 ns) and hold
+0.072 ns at ff, both with the flow's constraints; 520 slew and 3
capacitance pins over the limits (run r43: 340 slew), the worst the
loads of u_gain_lms/net13420 at 4.39 ns; 423 antenna nets by the
router's checker.

What it decided
---------------

The global-route stage of commit 1b7cb2d straightens every net over
twice its pins' half-perimeter plus 100 um in the channels, the
treatment that run r46 tried in the closing ECO; on this placement 36
nets qualify, net13420 among them. Run r48 runs that commit from the
global route on, in a copy of this run's folder, whose stages up to the
tree are this run's (their inputs unchanged).
