Integration notes
=================

silba_cci is one flat block on sky130hd. It is placed between the IF ADC
and the demodulator's downconverter, and it is clocked by the ADC. This
note gives what chip integration needs beyond the interface specification
(doc/interface.rst).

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
In the reference model's cases lock comes 17 lines after the interferer is
present, and each class is then cancelled once its template has had
USE_PASSES passes.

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
and every output drives 20 fF.

Programming
-----------

The block runs at its register defaults without any write: the 45.75 MHz
visual carrier at 80 MS/s, the NTSC line, and every loop enabled. A host
that uses another IF writes CARRIER_INC. Writes to the registers that steer
the datapath reach it at the next line of the line NCO, so a write sent in
mid-line acts from the next line. Read STATUS after start-up and after any
reset: adc_reset_seen and link_reset_seen tell the host that its earlier
writes or its last packet were lost.

Power and layout
----------------

The core is fed only at its ring on met4 and met5, as the chip's grid will
feed it; the feed points used in the block's IR-drop analysis lie on the
ring at a 200 um pitch (signoff/silba_cci.toml). The block's supplies are
VDD and VSS, and the macros' vccd1 and vssd1 join them inside the block.
Signals route on met1 to met5, so the chip's grid above the block must
leave met5 tracks over it or route around it.
