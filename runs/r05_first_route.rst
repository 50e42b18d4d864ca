R05: first pass after placement (spares, scan, clock tree, routing)
===================================================================

Run: the stages of flow/backend.mk with 6 threads, started on a copy of
the placed database of commit f54161b (build/backend, from 09:43). At the
end of this record's session detailed routing was still running, so no
final database, GDS, hand-off views or sign-off run exist yet.

Spares and scan
---------------

.. code-block:: text

   spare grid: reach 68 um, 156 clusters (h1 34 h2 34 v1 16 v2 16 hub 32 strip 24)
   spare clusters: 160
   spare area 19218 um2 of 543498 um2 cell area (3.54%)

Four extra clusters sit beside the output stage and the template write
strobe. Sixteen chains were stitched by location: chains 0 to 14 on
adc_clk with 455 or 456 flops each, chain 15 on msg_clk with 109.

Clock tree
----------

.. code-block:: text

   adc_clk: mean arrival 3.955 ns at the slow corner, 522 branches, worst branch +0.433 ns off, 6 moved
   adc_clk port registers: mean arrival 4.112 ns at the slow corner, worst 0.190 ns off, 0 moved

The insertion delay misses the plan's 3 ns, and one branch lies 0.433 ns
from the mean against the 0.3 ns skew target. The port registers are
within 0.3 ns of their mean.

Timing after the tree and after global route
--------------------------------------------

====================================== =============== ==============
stage                                  setup ss worst  hold ff worst
====================================== =============== ==============
after the tree, before repair          +0.021 ns       -1.647 ns
after repair                           +0.081 ns       +0.081 ns
global route, after repair             -0.668 ns       -0.087 ns
====================================== =============== ==============

The worst setup path after global route is inside u_gain_lms, from the
LMS engine's step counter (u_lms.phase) into its shared multiplier rows.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68076.
   [INFO DRT-0199]   Number of violations = 47536.
   [INFO DRT-0199]   Number of violations = 45100.
   [INFO DRT-0199]   Number of violations = 10832.
   [INFO DRT-0199]   Number of violations = 408.
   [INFO DRT-0199]   Number of violations = 188.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 45.

The router took about 30 minutes for its first pass and 10 minutes for
each repair iteration, and it stood at 45 violations when this record was
written. Their places were not read yet.

Not run: the finishing stage, GDS, hand-off views, the own checks on the
final database, and the sign-off run. Open: insertion delay, one branch's
skew, setup after global route in u_gain_lms, and the last routing
violations.
