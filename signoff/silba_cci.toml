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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become their scan twins after the floorplan, with scan enables on scan_en, and are stitched into chains in layout"

[power]
sources.VDD = [["met5", 106.240, 1575.500], ["met5", 306.240, 1575.500], ["met5", 506.240, 1575.500], ["met5", 706.240, 1575.500], ["met5", 906.240, 1575.500], ["met5", 1106.240, 1575.500], ["met5", 1306.240, 1575.500], ["met5", 1506.240, 1575.500], ["met5", 1706.240, 1575.500], ["met5", 1906.240, 1575.500], ["met5", 2106.240, 1575.500], ["met5", 2306.240, 1575.500], ["met5", 106.240, 10.260], ["met5", 306.240, 10.260], ["met5", 506.240, 10.260], ["met5", 706.240, 10.260], ["met5", 906.240, 10.260], ["met5", 1106.240, 10.260], ["met5", 1306.240, 10.260], ["met5", 1506.240, 10.260], ["met5", 1706.240, 10.260], ["met5", 1906.240, 10.260], ["met5", 2106.240, 10.260], ["met5", 2306.240, 10.260], ["met4", 2347.840, 107.760], ["met4", 2347.840, 307.760], ["met4", 2347.840, 507.760], ["met4", 2347.840, 707.760], ["met4", 2347.840, 907.760], ["met4", 2347.840, 1107.760], ["met4", 2347.840, 1307.760], ["met4", 2347.840, 1507.760], ["met4", 8.740, 107.760], ["met4", 8.740, 307.760], ["met4", 8.740, 507.760], ["met4", 8.740, 707.760], ["met4", 8.740, 907.760], ["met4", 8.740, 1107.760], ["met4", 8.740, 1307.760], ["met4", 8.740, 1507.760]]
sources.VSS = [["met5", 113.240, 1568.500], ["met5", 313.240, 1568.500], ["met5", 513.240, 1568.500], ["met5", 713.240, 1568.500], ["met5", 913.240, 1568.500], ["met5", 1113.240, 1568.500], ["met5", 1313.240, 1568.500], ["met5", 1513.240, 1568.500], ["met5", 1713.240, 1568.500], ["met5", 1913.240, 1568.500], ["met5", 2113.240, 1568.500], ["met5", 2313.240, 1568.500], ["met5", 113.240, 17.260], ["met5", 313.240, 17.260], ["met5", 513.240, 17.260], ["met5", 713.240, 17.260], ["met5", 913.240, 17.260], ["met5", 1113.240, 17.260], ["met5", 1313.240, 17.260], ["met5", 1513.240, 17.260], ["met5", 1713.240, 17.260], ["met5", 1913.240, 17.260], ["met5", 2113.240, 17.260], ["met5", 2313.240, 17.260], ["met4", 2340.840, 114.760], ["met4", 2340.840, 314.760], ["met4", 2340.840, 514.760], ["met4", 2340.840, 714.760], ["met4", 2340.840, 914.760], ["met4", 2340.840, 1114.760], ["met4", 2340.840, 1314.760], ["met4", 2340.840, 1514.760], ["met4", 15.740, 114.760], ["met4", 15.740, 314.760], ["met4", 15.740, 514.760], ["met4", 15.740, 714.760], ["met4", 15.740, 914.760], ["met4", 15.740, 1114.760], ["met4", 15.740, 1314.760], ["met4", 15.740, 1514.760]]
