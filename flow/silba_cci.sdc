source constraints/silba_cci_func.sdc

# placement and repair see the shift and test paths too, since sign-off holds scan_en and test_mode only per mode
unset_case_analysis [get_ports {scan_en test_mode}]
