R13: a clean rebuild of run r12's flow
======================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
27cb3ae, whose flow is run r12's (commit 1deff97), with an empty build
folder: synthesis, placement on 8 threads, the stages after it on 12,
both repair rounds, GDS, views, the sign-off command and the own checks.
As in run r11, no locked limits stood beside that clone, so the lock
check did not apply there.

Each stage repeated runs r11 and r12 to the figure:

.. code-block:: text

   global route after repair: setup ss worst -0.547 ns tns -4.447 ns, hold ff worst -0.149 ns tns -2.043 ns
   antenna nets after detailed route: 448
   routing round 1: router violations left 0, antenna nets 149
   after repair: setup ss worst -0.769 ns tns -8.295 ns, hold ff worst 0.016 ns tns 0.000 ns
   routing round 1: router violations left 0, antenna nets 45
   after repair: setup ss worst -0.817 ns tns -5.633 ns, hold ff worst 0.080 ns tns 0.000 ns
   electrical violations after repair: 149 slew, 7 capacitance

The sign-off command ended SIGNOFF OPEN with the same result as run
r12's: 24 checks pass (run r12's 25 less lock, which did not apply), and
antenna (45 nets), slack (setup -0.652 ns at ss on 12 endpoints),
electrical (149 slew and 7 capacitance pins) and clocks (383.41 ps at tt
on 33 pins) stay open with the same first items. Its 16 recorded figures
equal run r12's in runs/signoff.csv to the last digit. Of the own checks,
those that had ended when this record was written gave run r12's
figures: spares with 44 strip cells beyond 75 um (and its bad input
rejected), scan shift and the reset simulation passing (each rejecting
its bad input), and the func clock report with insertion 4.592 ns, skew
1.148 ns and clock slew 0.776 ns at ss. The rest (the shift clock report,
the clock report's bad inputs and the floorplan check) were still
running; their figures are not in this file.

So ``make signoff`` rebuilds run r12's design and sign-off from a clean
checkout.
