R04: first synthesis, TAPS, and the first placements
=====================================================

Runs: ``make place place-report check-floorplan`` with 8 threads, ORFS
synthesis with the plan's units kept (ABC_AREA 1, SYNTH_ARGS -noabc, an
empty adder map), then the project's stages through timing-driven global
placement.

Cell count and TAPS
-------------------

The first synthesis of the full RTL at TAPS 4 gave 77,629 cells (482,997
um2 of standard cells), 19,582 of them in the interpolator. The plan asks
for the TAPS that brings the count nearest 38,000, so TAPS became 2, the
smallest accepted size. The reference model loses 0.15 dB of cancellation
with it. At TAPS 2 (commit a500123):

=================== ======= ======== ============
unit                cells   flops    area (um2)
=================== ======= ======== ============
u_gain_lms          18,379  1,254    110,951
u_downconverter      8,005  1,267     56,245
u_interpolator       6,214    --      39,615
u_remodulator        5,793    460     32,805
u_line_sequencer     5,567    341     32,092
u_timing_tracker     4,066    403     26,970
u_carrier_tracker    3,280    264     20,816
u_carrier_nco        3,178    424     23,047
u_sync_slicer        3,178    206     18,046
u_template_updater   2,314    193     14,539
u_registers          1,511    376     15,051
u_packet_port        1,479    345     14,545
u_store                778    272      7,848
u_sample_path          352     54      2,806
total               64,118  6,447    415,570
=================== ======= ======== ============

The area is the plan's 0.46 mm2 or less, but the count is 1.7 times the
plan's 38,000, because adders mapped without ABC come out as many small
cells (6.5 um2 on average against the plan's 12.1). This stays open in
signoff/pending.

Placement
---------

The first placement at TAPS 4 put 0.60 mm2 of cells in a core sized for
0.46 mm2, and every region was above 60%. The channels widened to 115 um
(v1, v2) and 128.6 um (h1, h2), which gives a core of 2316.1 by 1542.2 um
at an aspect of 1.502. At TAPS 2 utilization is 41.7% and every region is
under 60% (hub 57.4%).

Run r04a (commit a500123) missed the setup goal in one unit:

.. code-block:: text

   u_gain_lms -> u_gain_lms      -0.872 ns (placement), -2.203 ns (global route)

The path ran from the LMS step queue's read index through its six-way
select and the accumulator add. The due step is now read a cycle ahead
into a register (cci_lms_update), and in run r04b (commit df4e699) the
unit has +0.615 ns. The worst path moved to the line sequencer:

.. code-block:: text

   Startpoint: u_line_sequencer/increment[20]$_DFFE_PN0P_
   Endpoint: u_line_sequencer/start_early_due$_DFF_PN0_
                                    -1.746   slack (VIOLATED)

about 30 levels that add multiples of the line increment to the phase and
compare with the line length. The sequencer now loads the four limits
(the line length less three, four, five and seven increments) together
with the increment, so each test is one compare. A side-by-side unit bench
against the previous sequencer matched every port on every cycle over
nine runs of 400,000 cycles, and the top-level bench passes. Run r04c is on
commit f54161b, which carries this change:

=============================== ============= =============
setup at ss_100C_1v60            r04b          r04c
=============================== ============= =============
placement parasitics, worst      -1.746 ns     +0.859 ns
placement parasitics, total      -2.214 ns     0
global-route estimate, worst     -3.310 ns     -0.472 ns
global-route estimate, total     -14.81 ns     -1.344 ns
global-route overflow            691           334
=============================== ============= =============

The global-route estimate still fails in u_gain_lms (-0.472 ns, six
endpoints), which the clock tree and repair stages must close. The
synthesized count at r04c is 65,685 cells and 426,145 um2.

Not run: hold, clock tree, routing, IR drop and DRC.
