source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

read_def $::env(REVB_HELD_DEF)
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] .. flow layers.tcl]
set block [ord::get_db_block]
set start [clock seconds]

proc clock_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set wire [$net getWire]
            dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
        }
    }
    return $wires
}

# Signal nets that touch a clock wire, from a check of the routed layout
proc crossing_nets {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {all sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name]} {
                continue
            }
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [lsearch -exact $nets $name] < 0} {
                lappend nets $name
            }
        }
    }
    return $nets
}

# ROUTE WHAT THE CLOCK WIRES CROSS
set held [clock_wires]
global_route -allow_congestion
for {set round 1} {$round <= 3} {incr round} {
    set nets [crossing_nets [file join $::env(REPORT_DIR) 7_eco_held_drc_$round.rpt]]
    puts "ECO round $round: [llength $nets] signal nets cross the clock wires"
    if {![llength $nets]} {
        break
    }
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 0 \
        -output_drc [file join $::env(REPORT_DIR) 7_eco_reroute_drc_$round.rpt]
}

# The clock wires must be those of revision A.
set moved 0
dict for {name count} [clock_wires] {
    if {![dict exists $held $name] || [dict get $held $name] != $count} {
        incr moved
        puts "ECO clock net $name was routed again"
    }
}
if {$moved} {
    error "eco: $moved clock nets were routed again"
}
puts "ECO clock wires kept as in revision A"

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
write_db $::env(REVB_DB)
write_def $::env(REVB_DEF)
write_verilog $::env(REVB_NETLIST)

lef_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REVB_SPEF)
read_extracted $::env(REVB_SPEF)
foreach line [port_slack_lines "ECO routed"] {
    puts $line
}
puts [format "ECO done in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
