source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS
buffer_ports

# SRAM TIE CELLS AND CAPTURE FLOPS
# Both are placed before the trees below, which group pins by location.
source [file join [file dirname [info script]] tie_pins.tcl]
source [file join [file dirname [info script]] capture.tcl]

# RESET AND SCAN ENABLE TREES
source [file join [file dirname [info script]] fanout_tree.tcl]
set_dont_touch [get_cells tree_*]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# REPAIR
# Other wide nets get buffer trees here, against the kit's fanout limit of 8.
estimate_parasitics -placement
repair_design
detailed_placement

# The late paths before timing repair show what the RTL leaves to the repair.
estimate_parasitics -placement
write_report 3_place_before_repair.rpt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
