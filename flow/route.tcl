source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# LAYER ADJUSTMENTS
source [file join [file dirname [info script]] layers.tcl]

# GLOBAL ROUTE
# Congestion is not allowed here, so the run stops if a gcell edge is left without a free
# track. Overflow against the reduced capacities above alone lets it go on.
global_route -verbose -congestion_report_file [file join $::env(REPORT_DIR) 6_groute_congestion.rpt]

# Sign-off wants a buffer between every input port and the logic. A load that a repair has
# put on an input port's net beside that port's buffer moves behind the buffer.
proc keep_input_buffers {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set buffer NULL
        set others {}
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            } else {
                lappend others $iterm
            }
        }
        if {$buffer eq "NULL" || ![llength $others]} {
            continue
        }
        set behind [[$buffer findITerm X] getNet]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $behind
        }
        puts "PORT [llength $others] loads of [$bterm getName] moved behind [$buffer getName]"
    }
}

# REPAIR ON GLOBAL ROUTES
# Routes round crowded gcells put up to four times the placed estimate on some nets of the
# label map, which the repair after the tree could not see. They are repaired here, and the
# design is routed again.
estimate_parasitics -global_routing
write_report 6_groute_timing.rpt {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
}
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
keep_input_buffers
detailed_placement
check_placement -verbose
global_route -verbose -guide_file $::env(ROUTE_GUIDES) \
    -congestion_report_file [file join $::env(REPORT_DIR) 6_groute_congestion.rpt]

# ANTENNAS
# The SRAM LEF gives every input pin its gate area and the metal inside the macro, so the nets
# into the SRAMs are judged at the macro pins like any other gate.
repair_antennas sg13g2_antennanp
check_placement -verbose

# DETAILED ROUTE
set start [clock seconds]
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
    -output_drc [file join $::env(REPORT_DIR) 6_route_drc.rpt]
set minutes [expr {([clock seconds] - $start) / 60.0}]

set antennas [check_antennas -report_file [file join $::env(REPORT_DIR) 6_route_antenna.rpt]]
set violations 0
if {[file exists [file join $::env(REPORT_DIR) 6_route_drc.rpt]]} {
    set drc [open [file join $::env(REPORT_DIR) 6_route_drc.rpt]]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts [format "ROUTE detailed routing %.1f min, %d DRC violations, %s antenna violations" $minutes $violations $antennas]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(ROUTE_DB)
write_def $::env(ROUTE_DEF)

# PARASITICS
lef_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_SPEF)
