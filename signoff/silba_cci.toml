include = "signoff/silba_cci.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/silba_cci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/silba_cci_shift.sdc"]

[[timing.macro_pin]]
name = ["u_store/u_bank_*.u_macro/addr0*", "u_store/u_bank_*.u_macro/wmask0*", "u_store/u_bank_*.u_macro/addr1*"]
reason = "the macro's Liberty limits address and mask transitions to 0.04 ns, which no standard cell meets; the SDC's 0.75 ns limit holds these pins"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "adc_rst_n is asserted without a clock and released through the two-stage reset synchronizer of the adc_clk domain, and through the link reset synchronizers of both domains, which it reaches through an and gate with msg_rst_n"

[[crossing]]
scheme = "reset"
from = ["msg_rst_n"]
modes = ["func"]
reason = "msg_rst_n is asserted without a clock and reaches only the two link reset synchronizers, one per clock, through an and gate with adc_rst_n, so either pin resets the link in both domains and each side is released on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_inbound.write_gray", "u_packet_port.u_inbound.write_binary[3]", "u_packet_port.u_inbound.read_gray", "u_packet_port.u_inbound.read_binary[3]"]
reason = "the inbound fifo's gray pointers pass through a two-stage synchronizer into the other clock. synthesis merges the top bit of each gray pointer with the same bit of its binary count, so that bit leaves the binary register"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_outbound.write_gray", "u_packet_port.u_outbound.write_binary[3]", "u_packet_port.u_outbound.read_gray", "u_packet_port.u_outbound.read_binary[3]"]
reason = "the outbound fifo's gray pointers pass through a two-stage synchronizer into the other clock. synthesis merges the top bit of each gray pointer with the same bit of its binary count, so that bit leaves the binary register"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_parser_run_sync.stage_2"]
to = ["u_packet_port.u_link_open_sync.stage_1"]
reason = "the parser's run flag is a single level that changes only at a link reset, and the msg_clk side takes it through a two-stage synchronizer before it raises msg_in_ready"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_inbound.storage"]
reason = "the parser reads an inbound word only when the fifo is not empty, and empty comes from the synchronized write pointer, so the word was written at least two adc_clk cycles before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_outbound.storage"]
to = ["u_packet_port.msg_out_data"]
reason = "msg_out_data loads an outbound word only when the fifo is not empty, and empty comes from the synchronized write pointer, so the word was written at least two msg_clk cycles before it is loaded"

[[crossing]]
scheme = "other"
from = ["adc_rst_n", "msg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode puts both reset pins straight onto the flops, bypassing the synchronizers, and the tester holds them still while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become their scan twins after the floorplan, with scan enables on scan_en, and are stitched into chains in layout"

[power]
# generated: the feed points that flow/pdn.tcl writes to build/flow/reports/power_sources.toml, copied here
# whenever the outline changes (run r14: the outline inside the die-area goal)
sources.VDD = [["met5", 106.240, 1567.340], ["met5", 306.240, 1567.340], ["met5", 506.240, 1567.340], ["met5", 706.240, 1567.340], ["met5", 906.240, 1567.340], ["met5", 1106.240, 1567.340], ["met5", 1306.240, 1567.340], ["met5", 1506.240, 1567.340], ["met5", 1706.240, 1567.340], ["met5", 1906.240, 1567.340], ["met5", 2106.240, 1567.340], ["met5", 2306.240, 1567.340], ["met5", 106.240, 10.260], ["met5", 306.240, 10.260], ["met5", 506.240, 10.260], ["met5", 706.240, 10.260], ["met5", 906.240, 10.260], ["met5", 1106.240, 10.260], ["met5", 1306.240, 10.260], ["met5", 1506.240, 10.260], ["met5", 1706.240, 10.260], ["met5", 1906.240, 10.260], ["met5", 2106.240, 10.260], ["met5", 2306.240, 10.260], ["met4", 2331.280, 107.760], ["met4", 2331.280, 307.760], ["met4", 2331.280, 507.760], ["met4", 2331.280, 707.760], ["met4", 2331.280, 907.760], ["met4", 2331.280, 1107.760], ["met4", 2331.280, 1307.760], ["met4", 2331.280, 1507.760], ["met4", 8.740, 107.760], ["met4", 8.740, 307.760], ["met4", 8.740, 507.760], ["met4", 8.740, 707.760], ["met4", 8.740, 907.760], ["met4", 8.740, 1107.760], ["met4", 8.740, 1307.760], ["met4", 8.740, 1507.760]]
sources.VSS = [["met5", 113.240, 1560.340], ["met5", 313.240, 1560.340], ["met5", 513.240, 1560.340], ["met5", 713.240, 1560.340], ["met5", 913.240, 1560.340], ["met5", 1113.240, 1560.340], ["met5", 1313.240, 1560.340], ["met5", 1513.240, 1560.340], ["met5", 1713.240, 1560.340], ["met5", 1913.240, 1560.340], ["met5", 2113.240, 1560.340], ["met5", 2313.240, 1560.340], ["met5", 113.240, 17.260], ["met5", 313.240, 17.260], ["met5", 513.240, 17.260], ["met5", 713.240, 17.260], ["met5", 913.240, 17.260], ["met5", 1113.240, 17.260], ["met5", 1313.240, 17.260], ["met5", 1513.240, 17.260], ["met5", 1713.240, 17.260], ["met5", 1913.240, 17.260], ["met5", 2113.240, 17.260], ["met5", 2313.240, 17.260], ["met4", 2324.280, 114.760], ["met4", 2324.280, 314.760], ["met4", 2324.280, 514.760], ["met4", 2324.280, 714.760], ["met4", 2324.280, 914.760], ["met4", 2324.280, 1114.760], ["met4", 2324.280, 1314.760], ["met4", 2324.280, 1514.760], ["met4", 15.740, 114.760], ["met4", 15.740, 314.760], ["met4", 15.740, 514.760], ["met4", 15.740, 714.760], ["met4", 15.740, 914.760], ["met4", 15.740, 1114.760], ["met4", 15.740, 1314.760], ["met4", 15.740, 1514.760]]
