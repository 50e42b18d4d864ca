source flow/load.tcl
source flow/backend_settings.tcl
