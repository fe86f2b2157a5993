# rpu_slice routed layout picture

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(REPORT_STAGE).odb

# Signal and clock wiring over the cells; the grid and fill would hide them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
