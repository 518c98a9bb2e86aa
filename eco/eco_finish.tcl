source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] .. flow layers.tcl]
set block [ord::get_db_block]
set start [clock seconds]

# FILL
# A layout read from DEF carries no rules of global connection, and without them the fill
# cells' supply pins stay on no net.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "eco: $unpowered supply pins are on no net"
}
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file [file join $::env(REPORT_DIR) 7_final_antenna.rpt]]
set drc_file [file join $::env(REPORT_DIR) 7_final_drc.rpt]
drt::check_drc -output_file $drc_file
set drc [open $drc_file]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts [format "ECO %d DRC violations, %s antenna violations" $violations $antennas]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)

lef_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_extracted $::env(ECO_SPEF)
foreach line [port_slack_lines "ECO routed"] {
    puts $line
}
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "ECO routed %s %s worst %+.3f ns at %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "ECO finished in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
