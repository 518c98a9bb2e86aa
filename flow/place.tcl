source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)

# REPORTS
# Setup is reported at the slow corner and hold at the fast one.
estimate_parasitics -placement
write_report 3_place_setup.rpt {
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout}
}
write_report 3_place_hold.rpt {
    report_checks -path_delay min -corner fast -group_path_count 5
}
write_report 3_place_summary.rpt {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
}
puts "PLACE [join [split [string trim [write_report 3_place_slack.rpt { report_worst_slack -max; report_tns; report_worst_slack -min }]] \n] {, }]"
puts "PLACE [string trim [with_output_to_variable area { report_design_area }; set area]]"
