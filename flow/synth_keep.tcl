# units of the plan stay whole modules, whatever their estimated size, so that their cells keep the unit's name
foreach unit {
    cci_sample_path cci_carrier_nco cci_carrier_tracker cci_downconverter cci_sync_slicer cci_line_sequencer
    cci_timing_tracker cci_template_store cci_template_updater cci_interpolator cci_gain_lms cci_remodulator
    cci_packet_port cci_registers
} {
    setattr -mod -set keep_hierarchy 1 *$unit*
}
