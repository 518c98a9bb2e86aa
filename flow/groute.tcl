source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# LAYER ADJUSTMENTS
source [file join [file dirname [info script]] layers.tcl]

# GLOBAL ROUTE
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORT_DIR) 4_groute_congestion.rpt]
write_guides $::env(GROUTE_GUIDES)

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_report 4_groute_timing.rpt {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
}

write_db $::env(GROUTE_DB)
