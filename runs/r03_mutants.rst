R03: mutants
============

Run: ``signoff run signoff/silba_cci.toml --only design,bench,mutants``
with 4 threads, on commit 6e2560b (TAPS 4), 322 s for the mutants.

The first mutation run, on the round-4 RTL and cases, caught 25 of the 30
mutants drawn over all modules, one short of the bar of 26, and passed
the control bar. Its survivors pointed at gaps in the cases, which then
gained a slow drain of a full outbound FIFO, a locked run at the default
USE_PASSES, a STATUS read after a reset in field 2 and a locked run with
the fine timing term active.

============================ ========= ==============
draw                         first run commit 6e2560b
============================ ========= ==============
all modules (bar 26 of 30)   25 caught 29 caught
control logic (bar 14 of 20) passed    16 caught
verdict                      FAIL      PASS
============================ ========= ==============

The mutants that survive on commit 6e2560b:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why no test catches it yet
   * - all 13
     - clock of the CARRIER_INC register's gate inverted
     - the register takes the same value half a cycle apart, long before
       the shadow copy at the next wrap, so no port can see it
   * - control 92
     - 'step >= 3' stuck at 1 in the serial edge correction of
       cci_timing_tracker
     - open, not analysed in the RTL yet; a case with KP 7 and the fine
       term active was added for it and did not catch it
   * - control 95
     - 'measured' inverted in the update of previous_envelope in
       cci_sync_slicer
     - open, not analysed in the RTL yet
   * - control 96
     - the update instant of status_vertical_found
     - the interface lets STATUS fields change anywhere between word 479
       and 40 samples after the wrap, so a read there is not predicted
   * - control 102
     - dec_valid in cci_downconverter not reset
     - shows only when adc_rst_n falls in the one cycle in ten where the
       flag is 1; reset_adc tries one phase
