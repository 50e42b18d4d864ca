# outline
# the outline is fixed at RTL freeze: 0.557 mm2 of placed cells at 45% of the core less the macros, an aspect near
# 1.5 and a die of at most 3.70 mm2. the strips round the macro grid carry only routing (the tie and clock nets of
# the macros' unused port 1), so they hold no rows. the south strip is what is left below the lowest macro row
# once its top edge sits on the pin pitch
set core_margin 20.0
set strip_west 10.0
set strip_east 10.0
set strip_south 4.0
set strip_north 8.0
set channel_v1 115.0
set channel_v2 115.0
# h2 is two macro pin pitches taller than h1, since it carries the data edges of four banks and the sample path
# from the west pins to the east pins
set channel_h1 128.5
set channel_h2 142.3
set macro_halo 6.0

# sram tops sit this far above a multiple of the pitch, where their pin rows routed clean
set sram_top_pitch 6.9
set sram_top_offset 0.8

# macro slots
# bank {row column orientation}, rows counted from the south and columns from the west
set bank_slots {
    0 {3 1 MY}
    1 {3 2 R0}
    2 {3 3 R0}
    3 {2 1 MY}
    4 {2 3 MX}
    5 {1 1 R180}
    6 {1 2 MX}
    7 {1 3 MX}
}

# pins
set pin_inset 10.0
set west_pins {adc_clk adc_rst_n adc_data[*] adc_ovr}
set east_pins {out_data[*] out_lock}
set north_pins {msg_clk msg_rst_n msg_in_data[*] msg_in_valid msg_in_ready msg_out_data[*] msg_out_valid msg_out_ready}
set south_v1_pins {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set south_v2_pins {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 2.0
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set source_pitch 200.0

# placement
set place_density 0.58
set tap_distance 14

# routing
set min_routing_layer met1
set max_routing_layer met5

# unit fences during global placement: {zones} {units}
# the placer takes a fence as the bounding box of its zones and sees no fixed cell or macro inside it, so every
# fence is one rectangle free of macros and mouths. the downconverter, the largest unit that fits no single
# zone, has no fence and takes the zones left free, h1W and v1S, beside its neighbours in h2W and v1M
set unit_fences {
    {h1C hub h2C} {u_gain_lms u_line_sequencer u_template_updater u_timing_tracker}
    {v1M} {u_sync_slicer}
    {v2M} {u_registers}
    {h1E} {u_interpolator}
    {h2E} {u_remodulator}
    {h2W} {u_carrier_nco u_carrier_tracker}
    {v1N} {u_packet_port}
}
# zones kept empty of logic during global placement, once there are fences
set empty_zones {v2S v2N}
