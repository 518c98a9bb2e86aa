source [file join [file dirname [info script]] views_port_slack.tcl]

# One corner a session: with several corners loaded, the model of the fast corner takes
# the clock-to-output of the slow one.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(VIEW_LIB)

# PORT TIMING OF THE BLOCK
# The resets are bounded by a maximum delay that ignores clock latency, which no Liberty
# arc can hold, so their arcs are left out of the comparison.
set ports [timed_ports $::env(VIEW_RESET_PORTS)]
write_zero_port_delays $ports $::env(VIEW_PORT_DELAYS)
read_sdc $::env(VIEW_PORT_DELAYS)
write_port_slacks $ports $::env(VIEW_BLOCK_SLACK)
puts [format "VIEWS %s timing model written, %d ports timed on the routed block" $corner [llength $ports]]
