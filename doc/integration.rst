Integration notes
=================

silba_cci is one flat block on sky130hd. It is placed between the IF ADC
and the demodulator's downconverter, and it is clocked by the ADC. It is
delivered in two revisions: A0, and A1, a metal-only change of A0 with the
same outline, pins and supplies. This note gives what chip integration
needs beyond the interface specification, which defines the ports, the
packets and the registers.

Outline and pins
----------------

The block is 2,340.02 by 1,577.60 um. The signal pins touch the die edge,
as 0.8 by 0.3 um rectangles on met3 at the west and east and 0.14 by
0.485 um on met2 at the north and south. The positions below are pin centres in um from
the lower left corner of the die, taken from the final database of run r43,
and the abstract LEF gives every pin exactly.

================= ===== ===== ========== ========================
pin               dir   edge  layer      position (um)
================= ===== ===== ========== ========================
adc_clk           in    west  met3       y 1119.62
adc_data[9:0]     in    west  met3       y 998.58 to 1013.54
adc_ovr           in    west  met3       y 1010.82
adc_rst_n         in    west  met3       y 1012.18
out_data[11:0]    out   east  met3       y 998.58 to 1014.90
out_lock          out   east  met3       y 1002.66
msg_clk           in    north met2       x 798.79
msg_rst_n         in    north met2       x 802.47
msg_in_data[7:0]  in    north met2       x 800.63 to 815.35
msg_in_valid      in    north met2       x 816.27
msg_in_ready      out   north met2       x 814.43
msg_out_data[7:0] out   north met2       x 799.71 to 817.19
msg_out_valid     out   north met2       x 818.11
msg_out_ready     in    north met2       x 809.83
scan_en           in    south met2       x 809.83
test_mode         in    south met2       x 810.75
scan_in[15:0]     in    south met2       x 724.27 to 1535.71
scan_out[15:0]    out   south met2       x 811.67 to 1528.35
VDD, VSS          inout ring  met4, met5 the ring and every strap
================= ===== ===== ========== ========================

The abstract obstructs every layer from the wells to met5 over the whole
block, so chip signals route around it, and the chip's grid joins the
block only through the VDD and VSS pins.

Clocks and resets
-----------------

======== ======== ==================================================
pin      period   notes
======== ======== ==================================================
adc_clk  12.5 ns  from the ADC, enters on the west edge level with h2
msg_clk  20 ns    from the control processor, asynchronous to adc_clk
======== ======== ==================================================

Both clocks must run through every reset. Each reset pin is active low,
asserted asynchronously and released through a two-stage synchronizer in
its own domain. A reset pin must stay low for at least 80 ns. After
adc_rst_n rises, the third adc_clk edge takes sample 0, and out_data
carries four times the raw sample until the first templates are usable.
Line timing locks 9 to 98 lines after the interferer is present, depending
on its phase (specification, section Expected performance), and each class
is then cancelled once its template has had USE_PASSES passes.

The clock tree of adc_clk is inside the block. As routed in run r43 its
insertion delay at ss_100C_1v60 is 2.795 ns on average and at most
2.961 ns (1.572 and 1.669 ns at tt, 1.044 and 1.107 ns at ff). The Liberty views include it in every arc that starts or ends
at a register, so the chip needs no clock latency of its own for the
block.

In the shift mode scan_en and test_mode are both high and the tester drives
both clocks at 25 MHz. In the functional mode both must be tied low.

Ports and budgets
-----------------

The block's timing budgets count from the mean clock arrival at its
registers:

================================ ========================================
interface                        budget
================================ ========================================
adc_data, adc_ovr                arrive at most 8.1 ns after adc_clk
out_data, out_lock               required at most 5.6 ns before the next
                                 adc_clk edge
message link, both directions    9 ns of msg_clk
scan ports (shift mode)          16 ns of the 40 ns shift clock
================================ ========================================

Every input is driven in the block's budgets by a sky130_fd_sc_hd__buf_4
and every output drives 20 fF. In the hand-off SDC each port delay names
the register clock pin that stands nearest the mean arrival
(``-reference_pin``), which is how the budgets above are applied.

Programming
-----------

The block runs at its register defaults without any write: the 45.75 MHz
visual carrier at 80 MS/s, the NTSC line, and every loop enabled. A host
that uses another IF writes CARRIER_INC. Writes to the registers that steer
the datapath reach it at the next line of the line NCO, so a write sent in
mid-line acts from the next line. Read STATUS after start-up and after any
reset: adc_reset_seen and link_reset_seen tell the host that its earlier
writes or its last packet were lost.

Power
-----

The block's supplies are VDD and VSS at 1.8 V, and the macros' vccd1 and
vssd1 join them inside the block. The grid has met1 rails, met4 straps in
the channels and the hub, met5 straps across the core and a ring on met4
and met5, with VDD outside VSS. The block is fed only at its ring, as the
chip's grid will feed it. Its IR-drop analysis places 40 feed points on
each rail, on met5 at a 200 um pitch along the north and south sides of
the ring and on met4 along the east and west sides (the power sources in
signoff/silba_cci.toml). The chip's grid must reach the ring at least at
those points.

The static drop limit is the specification's 3% per rail, for the chip's
grid and the block together, since their drops add. In sign-off run r43
the block alone, with ideal supplies at its feed points, drops 0.386% on
VDD and 0.378% on VSS at the workload's power (139.9 mW at tt), with 4 mW
added for each macro. The chip's grid may therefore drop at most 2.61% on
VDD and 2.62% on VSS up to the ring.

Revisions A0 and A1
-------------------

A1 is a metal-only change of the routed A0 database, made from the spare
cells. No cell is added, moved, resized or removed, so diffusion, tap,
wells, implants, poly, li1 and licon are those of A0, and only mcon, met1
to met5 and the vias differ. The outline, pins, supplies, clocks, resets
and constraints are the same. Two behaviours differ:

============================== ======================== =================================
case                           A0                       A1
============================== ======================== =================================
ADC sample captured with       out_data carries the     out_data carries the scaled raw
adc_ovr high                   cancelled sample         sample {adc_data, 2'b00}, the
                                                        value that A0 gives with
                                                        cancellation off, at the same
                                                        latency of 3 cycles
template write due for a       the write and every      the write is suppressed, and so
decimated sample with its      later write of the line  is every later template write of
overrange flag set             go ahead                 that frame line
============================== ======================== =================================

The LMS takes its residual ahead of the output multiplexer, so the raw
samples that A1 passes on overrange change neither out_lock nor the gain
adaptation. In A1 the line overrange flag that stops the writes is cleared
when word 0 of the next frame line arrives, so the next line writes
normally, and it is reset by adc_rst_n. A pass completes only on the write
of word 507, so a line whose writes were stopped does not count as a pass.
A template whose first pass was cut short stays unfilled, and its next
written line is again a first pass.

OVERRANGE keeps its meaning in A1. Bits [15:0] count overranged ADC
samples, and bits [31:16] count overranged template samples, including
those whose write was suppressed. STATUS is unchanged.

Hand-off views
--------------

The Makefile builds every view from the final database of a build folder:
build/flow for A0, and build/flow_a1 for A1 once the A1 ECO has written
its final.odb and final.def there.

.. code-block:: text

   make views                                # A0, into build/flow/handoff
   make views BACKEND_DIR=build/flow_a1      # A1, into build/flow_a1/handoff
   make compare-base-layers                  # base layers of A0 against A1
   make compare-base-layers-bad              # the comparison fails on a moved cell
   make check-landings                       # li1 of A1's via landings against A0's
   make check-landings-bad                   # the check fails on a landing moved past its pin

``make views`` builds the GDS first, and rebuilds every view when the
database, the view scripts or the constraints change. Each folder's
handoff/ then holds:

============================== ============================== ============================================
view                           file                           written by
============================== ============================== ============================================
layout                         silba_cci.gds                  KLayout from final.def, with the kit's cell
                                                              and SRAM layouts
abstract                       silba_cci.lef                  write_abstract_lef -bloat_occupied_layers
timing, ss, tt and ff          silba_cci_ss_100C_1v60.lib,    write_timing_model, one session a corner
                               silba_cci_tt_025C_1v80.lib,
                               silba_cci_ff_n40C_1v95.lib
netlist                        silba_cci.v                    write_verilog
netlist with supply pins       silba_cci_pg.v                 write_verilog -include_pwr_gnd, with VDD and
                                                              VSS as ports
parasitics, ss, tt and ff      silba_cci_ss_100C_1v60.spef,   OpenRCX with the kit's max, nominal and min
                               silba_cci_tt_025C_1v80.spef,   rules
                               silba_cci_ff_n40C_1v95.spef
constraints, func and shift    silba_cci_func.sdc,            write_sdc, one session a mode
                               silba_cci_shift.sdc
============================== ============================== ============================================

Each timing view is written in a session that holds only its own corner,
since with several corners loaded every view would get the slow corner's
clock-to-output and hide hold misses at the chip. The timing views model
the func mode, from its constraints without set_driving_cell, because the
timing model would otherwise count the buffer that drives each input into
every arc. The chip supplies its own drivers. The SRAM macro has a typical
model only, which the ss and ff views use with a 10% derate, so their
figures on paths through the macros are estimates.

The constraint files are the block's own SDC as the timer resolves it, so
they need none of the project's helper procedures. The ``-reference_pin``
of each port delay is chosen with all three corners loaded.

For flat timing at the chip, read silba_cci.v and the SPEF of each corner
(read_spef -path with the instance name) in place of the Liberty view, with
the SDC of the mode.

Base-layer comparison
---------------------

``make compare-base-layers`` compares build/flow/final.gds (A0) with
build/flow_a1/final.gds (A1), or any two files named by COMPARE_A0_GDS and
COMPARE_A1_GDS. scripts/compare_base_layers.py reads both, flattens them in
KLayout's deep mode, and for every layer in either file prints one line
with the polygon count of each file, the XOR's shape count and area, and
the label count of each file with the number of labels that moved. Labels
are compared by position, not by their text.

Layers are named from the kit's KLayout layer table. mcon, met1 to met5
and via to via4 are routing layers, whose changes are reported. Every
other layer is a base layer and must be identical. This includes layer
14/0, where the flow streams the DEF's placement blockages, since the kit's
table does not name it. A layer that the script cannot name, a missing
file, a file without exactly one top cell, or a difference on a base layer
fails the comparison.

``make compare-base-layers-bad`` moves the first logic cell of the lowest
row in a copy of the A1 GDS by one site and requires the comparison to
fail on diffusion.
