source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# REPAIR
# The reset, scan enable and other wide nets get buffer trees here, against the kit's
# fanout limit of 8.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
