Design review
=============

The architecture plan was reviewed from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added three cases (DR-15 to DR-17). Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their +test argument. The results
of those runs are in runs/ and the README.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A fixed decimation grid slides 0.44 sample a line against the line,
       so a template word averages the waveform over a whole sample and
       chroma is cancelled by only about 10 dB.
     - Frames restart at the sample nearest line phase 0 (specification,
       section Decimation grid), error at most 0.05 word.
     - workload, checked against the model on every cycle. The model
       gives 1.5 dB of chroma cancellation (specification, section
       Expected performance): the grid loss is gone, but the decimation
       filter's droop at 3.58 MHz remains, and chroma cancellation stays
       open as a limitation of the architecture.
   * - DR-2
     - high
     - A loop that aligns the sync edge to a template written with the same
       phase has no restoring force and drifts with any write bias.
     - The slow term from the slicer's half-amplitude edge holds the edge
       at word E0 (section Timing tracker).
     - workload: the edge position of every line (TIMING_ERROR) stays
       within one word over the run.
   * - DR-3
     - high
     - With an open-loop carrier NCO, a carrier offset of 1 Hz lags the
       slowly updated vertical-sync templates by 53 degrees.
     - The carrier tracker steers the NCO from the sync tip's baseband
       phase on every line (section Carrier tracker).
     - carrier_offset: a 50 Hz offset, every usable class cancelled.
   * - DR-4
     - medium
     - A centred window at the line ends reads words 508 to 511, which are
       never written, so power-up contents reach out_data.
     - Line phase 0 lies in the front porch, the window repeats the edge
       words, addresses above 507 are never issued.
     - Assertion in the template store and in the bench's macro model, on
       every run; gate-level runs from random memory contents.
   * - DR-5
     - medium
     - 508 writes in 5,084.4 clocks average 10.009 clocks, so a figure over
       a whole line misses the goal of 10.
     - update_interval_clocks is the longest gap within one line.
     - workload prints FIGURE update_interval_clocks.
   * - DR-6
     - high
     - With two columns of four macros, north-south traffic needed about
       420 signals through a 114 um gap of about 277 tracks.
     - Three by three grid around a central hub, port 0 only, every data
       edge facing a channel that meets the hub.
     - Congestion map of the first placement; crossing table in the
       specification, section Floorplan.
   * - DR-7
     - high
     - About 32,700 cells in three middle channels of 0.50 mm2 (80%).
     - Units assigned to hub, h1, h2, v1 and v2 by area, each region at
       most about 60%.
     - The floorplan check in CI reports each region's density.
   * - DR-8
     - medium
     - Eight adder levels and a partial-product gate take 10.3 ns against
       10.0 ns available.
     - Seven levels a stage, products reduced to two rows before the taps
       are summed.
     - Placed timing at ss_100C_1v60 within 5% of the period.
   * - DR-9
     - medium
     - Clusters 100 um apart on the centre line of a 112 um channel leave a
       cell 75.1 um from the nearest one.
     - The rule is measured centre to centre in a straight line, and the
       pitch follows each region's width.
     - Spare-distance script on the placed design, seen to fail once on a
       bad input (with the spare cells, not built yet).
   * - DR-10
     - high
     - Clearing one FIFO pointer under a running reader lets the reader
       commit a stale write, and an asynchronous parser reset can cut a
       register write.
     - The link reset clears both sides of each FIFO at once, and the
       parser is cleared synchronously (section Resets).
     - reset_sweep, reset_msg, reset_adc.
   * - DR-11
     - high
     - In A1, a first pass cut short by overrange still marks its template
       filled.
     - The pass count counts the write strobes downstream of the A1 gate,
       and a pass counts only when all 508 words were written.
     - a1_first_pass, with revision A1 (table below).
   * - DR-12
     - medium
     - adc_rst_n in the middle of a write leaves the host sending the
       rest, which the parser takes as a new header.
     - Start byte, fixed lengths and a check byte; hunting after a
       refusal; sticky reset bits.
     - reset_adc, reset_sweep.
   * - DR-13
     - medium
     - After a lock loss and an odd line slip the two chroma-phase
       templates are swapped while out_lock stays high.
     - The pass counts of classes 0 to 3 clear when lock rises.
     - lock_slip.
   * - DR-14
     - low
     - Lesser points: the LMS residual ahead of the A1 multiplexer, rounded
       leaky average, use only after a set number of passes, SRAM delay
       0.58 ns with derate, ADC budget 3.3 ns, insertion delay 3 ns, spare
       flops on ungated leaves, spare cells in the unit table.
     - Each is in the specification.
     - workload (LMS, averaging, passes); timing runs (budgets).
   * - DR-15
     - high
     - The decimated overrange flag that A1 needs had no load in A0, so
       synthesis would remove it. A1 would then have only the raw flag,
       which leads the template writes by the decimator's and updater's
       latency, so a whole clipped line would still be written.
     - In A0 the flag travels with the template write and counts
       overranged template samples (OVERRANGE bits 31 to 16).
     - overrange reads the counter back. The flag's register
       (u_template_updater read_ovr) is in the synthesized netlist of
       commit df4e699.
   * - DR-16
     - high
     - Lines 263, 266, 269 and 272 of field 2 change type at mid-line, so
       averaging them into a whole-line class spoils that class's pure
       lines every frame.
     - On those lines each half is read from its own class's template and
       no template is written (section Line classes).
     - workload: lines 269 and 272 of field 2 with usable templates.
   * - DR-17
     - high
     - A link reset that reaches the msg_clk side only through a
       synchronizer lets msg_in_ready stay high for two or three msg_clk
       edges while the parser is already in reset.
     - Either reset pin asserts the link reset asynchronously in both
       domains at once, so msg_in_ready falls as the logic behind it
       enters reset.
     - reset_sweep (the bench fails on any byte taken during reset),
       reset_adc.

Three findings name the behaviour of revision A1. Each is covered by a
bench run of the A1 design as well, named by its +test argument.

.. list-table::
   :header-rows: 1
   :widths: 7 58 35

   * - id
     - A1 behaviour
     - covered by
   * - DR-11
     - A line whose template writes were stopped by overrange does not
       count a pass, and a template whose first pass was cut short is not
       filled.
     - a1_first_pass (first passes of classes 6, 4 and 2 cut short over
       random macro contents, each written again as a first pass),
       a1_write_stop
   * - DR-14
     - The LMS residual is taken ahead of the A1 output select, so the
       gain adapts as in A0.
     - a1_overrange_output, a1_workload
   * - DR-15
     - The decimated overrange flag that travels with the template write
       gates the writes, so they stop at the first overranged template
       sample of the line and resume on the next line.
     - a1_write_stop (every macro write against the model), with
       OVERRANGE counting the stopped writes in a1_write_stop and
       a1_overrange_output
