# rpu_slice layout picture

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(REPORT_STAGE).odb

# Cells, macros and pins; the grid would hide the cells
save_image -resolution 0.25 -display_option {Nets/* false} $::env(IMAGE)
