Silba-CCI interface
===================

This document gives everything that is seen at the ports of silba_cci: the
pins, the framed packets of the message link, the register map, and the
outcome wherever two requests meet on one register or resource. The
function behind the registers is in the specification (doc/plan.rst).

Ports
-----

================= === ========= ===== ==============================================
port              dir clock     edge  meaning
================= === ========= ===== ==============================================
adc_clk           in            west  sample clock, 80 MHz
adc_rst_n         in  async     west  reset of the adc_clk domain, active low
adc_data[9:0]     in  adc_clk   west  two's complement IF sample
adc_ovr           in  adc_clk   west  overrange flag of the same sample
out_data[11:0]    out adc_clk   east  cleaned sample, two's complement
out_lock          out adc_clk   east  line timing locked and cancellation applied
msg_clk           in            north link clock, 50 MHz, asynchronous to adc_clk
msg_rst_n         in  async     north reset of the msg_clk domain, active low
msg_in_data[7:0]  in  msg_clk   north byte from the control processor
msg_in_valid      in  msg_clk   north msg_in_data is valid
msg_in_ready      out msg_clk   north the block takes the byte at this edge
msg_out_data[7:0] out msg_clk   north byte to the control processor
msg_out_valid     out msg_clk   north msg_out_data is valid
msg_out_ready     in  msg_clk   north the processor takes the byte at this edge
scan_en           in            south scan shift enable, also opens every clock gate
test_mode         in            south reset pins drive the flops directly
scan_in[15:0]     in  per chain south scan chain inputs
scan_out[15:0]    out per chain south scan chain outputs, tied low until stitched
================= === ========= ===== ==============================================

A byte moves on a msg_clk rising edge where valid and ready are both high.
A valid byte stays on the pins, unchanged, until it is taken. ready may
change at any edge and never waits for valid.

out_data and out_lock change on the second adc_clk rising edge after the
edge that captured the sample. Counting both edges as the plan does, that
is a latency of 3 cycles. out_lock is high for a sample whose replica was
subtracted.

Packets
-------

Every packet starts with the start byte 0xA5 and ends with a check byte,
the XOR of every byte after the start byte and before the check byte.

Host to block:

====== ================================= ======
packet bytes                             length
====== ================================= ======
write  A5, 57, ADDR, D3, D2, D1, D0, CHK 8
read   A5, 52, ADDR, CHK                 4
====== ================================= ======

D3 is the most significant byte of the 32-bit data.

Block to host:

========== ================================= ======
packet     bytes                             length
========== ================================= ======
write done A5, 77, ADDR, CHK                 4
read data  A5, 72, ADDR, D3, D2, D1, D0, CHK 8
refusal    A5, 6E, CODE, INFO, CHK           5
========== ================================= ======

================ ==== ======= =================================================
case             CODE INFO    what the block does
================ ==== ======= =================================================
check byte wrong 01   command nothing is read or written, a refusal is sent,
                              frame_error sets
unknown command  02   command a refusal is sent at once, the rest of the packet
                              is hunted through as below, frame_error sets
no such register 03   ADDR    nothing is read or written
read-only write  04   ADDR    nothing is written
================ ==== ======= =================================================

The parser hunts for a start byte and drops every other byte. After a start
byte it takes the command byte and then the rest of a write or read packet
by its length, whatever the bytes are (a start byte inside a packet is
data). After a packet, a refusal with code 01 or 02, or a reset, it hunts
again. A byte dropped while hunting is not answered.

A packet is carried out in the adc_clk cycle in which its check byte is
found good. The check byte is judged first, then the address, then
whether the register can be written. Writes to STATUS and OVERRANGE are
answered with write done. Its answer is queued whole before the parser takes the next
byte, so answers come in packet order and the host may send packets back
to back. While the outbound FIFO is full the parser waits, and the inbound
FIFO fills and lowers msg_in_ready.

Registers
---------

Registers are 32 bits wide and addresses are given in hex. Unlisted bits
read 0 and ignore writes. Writes
to registers marked S reach the datapath at the next wrap of the line NCO
(specification, section Configuration timing). The line increment in use
never falls below 0x10000 (1/16 word a clock), whatever LINE_INC and the
timing loop ask for (specification, section Timing tracker). A line
therefore lasts at most ``ceil(LINE_LEN / 65536)`` samples, never more
than 8,192, and an S write is in effect at most that many samples plus
about 20 adc_clk cycles after the block carries it out.

==== ============= ==== ======== =================================================
addr name          kind default  fields
==== ============= ==== ======== =================================================
00   ID            RO   5C1A00A0 identification
01   CONTROL       RW S 0000001F 0 cancel_enable, 1 lms_enable, 2 update_enable,
                                 3 timing_loop_enable, 4 carrier_loop_enable
02   CARRIER_INC   RW S 92666666 carrier NCO increment (45.75 MHz at 80 MHz)
03   LINE_INC      RW S 0001999A [19:0] line NCO increment, 0.1 word per clock
04   LINE_LEN      RW S 1FC72464 [28:0] line length, 508.446 words
05   TEMPLATE      RW S 00000203 [3:0] LEAK, [11:8] USE_PASSES
06   LMS           RW S 00000010 [5:0] MU
07   TIMING        RW S 0018B408 [7:0] KP, [11:8] KI_SHIFT, [15:12] FINE_SHIFT,
                                 [26:16] E0 in quarter words
08   CARRIER       RW S 00000601 [4:0] CKP_SHIFT, [12:8] CKI_SHIFT
09   GAIN          RW S 00004189 [15:0] GI, [31:16] GQ; reads the gain in use
10   STATUS        W1C  00000300 see below
11   LINE          RO   00000000 [9:0] frame line number (0 while unknown),
                                 [31:16] line counter
12   OVERRANGE     WC   00000000 [15:0] overranged ADC samples, [31:16] overranged
                                 template samples, both saturating
13   PASSES        RO   00000000 pass count of class N in bits 4N+3 to 4N
14   TIMING_ERROR  RO   FFFF0000 [15:0] e_t of the last line, [31:16] last sync
                                 edge in quarter words (FFFF if none)
15   CARRIER_ERROR RO   00000000 e_c of the last line, 32-bit signed
16   LEVELS        RO   00000000 [15:0] sync tip level, [31:16] blanking level
==== ============= ==== ======== =================================================

STATUS:

=== =============== ==== ===============================================
bit name            kind meaning
=== =============== ==== ===============================================
0   locked          RO   line timing locked and frame found
1   timing_ok       RO   line timing locked
2   vertical_found  RO   frame line numbers known
3   field_2         RO   current line is in field 2 (lines 263 to 525)
6:4 line_class      RO   class of the current line (first half if split,
                         0 on a line without a class)
7   chroma_phase    RO   cp of the current line
8   adc_reset_seen  W1C  sets on adc_rst_n
9   link_reset_seen W1C  sets on either reset
10  frame_error     W1C  sets on refusals with code 01 or 02
11  lock_lost       W1C  sets when locked falls
=== =============== ==== ===============================================

Read values are taken in the cycle in which the read packet is carried
out. "Current line" is the NCO line in effect in that cycle. STATUS
fields, LINE, TIMING_ERROR, CARRIER_ERROR, LEVELS and PASSES change once a
line, between the end of the line's measurement (word 479) and about 40
samples after its wrap, so a read in mid-line returns the last completed
line's values. GAIN returns the gain that the replica uses in about the
cycle of the read, so it can miss the LMS updates of the last 64 samples.

Where requests meet
-------------------

==================================== ==================================================
requests                             outcome
==================================== ==================================================
host writes GAIN while the LMS       The write sets the gain from the sample after the
adapts it                            next wrap sample; an LMS update that takes effect
                                     at that same sample is lost, and later updates
                                     apply on top of the written value.
host reads GAIN while the LMS        The read returns the gain in use in that cycle.
adapts it
host writes OVERRANGE (any data)     Both counters clear. A count in the same cycle is
while a counter counts               lost, since the clear wins.
host reads a counter while it counts The read returns the value before that cycle's
                                     count.
host clears a STATUS bit in the      The bit stays set, since the event wins.
cycle in which its event recurs
host writes a S register twice       The last write before the wrap is used.
within one line
updater and canceller on one macro   The updater has priority and uses fixed offsets in
                                     its frame; a canceller read waits a cycle. The
                                     canceller reads a word before the line that it
                                     cancels rewrites it.
read of a word written in the same   Never happens: the updater reads and writes word
cycle                                k five cycles apart.
both resets in the same cycle        Same as each alone.
a reset during a packet              The packet is lost whole and is not answered.
a reset while an answer is sent      The rest of the answer is lost with the FIFO, so
                                     the host sees a cut answer and must drop it; the
                                     sticky bits say why.
==================================== ==================================================

Revision A1
-----------

Revision A1 keeps every port, packet, register address and default of A0.
What differs is listed below. The rules behind it are in the
specification, section Revision A1.

============== ===================================================================
item           in A1
============== ===================================================================
out_data[11:0] For a sample captured with adc_ovr asserted, the scaled raw sample
               {adc_data, 2'b00} in place of the cleaned sample, with the same
               latency of 3 cycles. Other samples are as in A0.
out_lock       As in A0, including for overranged samples.
OVERRANGE      As in A0. Bits 31 to 16 also count the overranged template
               samples whose write was suppressed.
PASSES         A line whose template writes were stopped by overrange does not
               count a pass, so a template whose first pass was cut short keeps
               a count of 0.
STATUS         As in A0.
ID             As in A0 (5C1A00A0), so the revision cannot be read from it.
============== ===================================================================

On a frame line that writes its template, the first template write whose
decimated sample is overranged is suppressed, and so is every later write
of that line. Writes resume with the next line. A suppressed write leaves
the macro's port free, so a waiting canceller read is served in that cycle
(compare the row "updater and canceller on one macro" above).
