source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] congestion.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Each instance's master, place and orientation, to find what the ECO changed.
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}
set states_before [instance_states]

# FILL
remove_fillers

# LAYER ADJUSTMENTS
source [file join [file dirname [info script]] .. flow layers.tcl]

# PINS
# The candidate port moves to the middle third of the north edge, on the layer that the
# floorplan gives pins on the north and south edges. The pins are spread evenly in name
# order, data bits from west to east and the handshake pins at the east end. Each pin
# takes the size of the floorplan's pins on that layer.
set pin_layer [[ord::get_db_tech] findLayer Metal2]
set pin_size {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer && ![llength $pin_size]} {
                set pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
            }
        }
    }
}
if {![llength $pin_size]} {
    error "eco: no pin on [$pin_layer getName] to take the pin size from"
}
lassign $pin_size pin_width pin_height
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step

set die [$block getDieArea]
set third [expr {double([$die dx]) / 3}]
set candidate_ports [lsort -dictionary [lmap port [get_ports cand_*] { get_full_name $port }]]
set pitch [expr {$third / [llength $candidate_ports]}]
set pin_y [expr {double([$die yMax]) / $dbu - $pin_height / 2}]

global_route -start_incremental
set slot 0
foreach name $candidate_ports {
    set x [expr {[$die xMin] + $third + ($slot + 0.5) * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list [expr {double($x) / $dbu}] $pin_y] \
        -pin_size $pin_size -placed_status
    incr slot
}
global_route -end_incremental -congestion_iterations 0
puts [format "ECO %d candidate pins on %s from x = %.2f to %.2f um, %.2f um apart" [llength $candidate_ports] \
    [$pin_layer getName] [expr {($third + 0.5 * $pitch) / $dbu}] [expr {($third + ($slot - 0.5) * $pitch) / $dbu}] \
    [expr {$pitch / $dbu}]]

estimate_parasitics -global_routing
foreach line [port_slack_lines "ECO moved"] {
    puts $line
}

# PORT BUFFERS
# Each moved output gets a buffer of its own beside the cell that drove the pin. That cell
# keeps its pins, so the net behind it keeps its wires, and only the pin's net is routed
# anew. A moved input keeps the cell that takes it.
set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "eco: no cell $::env(ECO_PORT_BUFFER)"
}
foreach mterm [$buffer_master getMTerms] {
    switch [$mterm getSigType]/[$mterm getIoType] {
        SIGNAL/INPUT { set buffer_input [$mterm getName] }
        SIGNAL/OUTPUT { set buffer_output [$mterm getName] }
    }
}

global_route -start_incremental
set port_buffers [dict create]
set port_nets [dict create]
foreach name $candidate_ports {
    set bterm [$block findBTerm $name]
    set pin_net [$bterm getNet]
    dict set port_nets [$pin_net getName] $pin_net
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set index [dict size $port_buffers]
    set inner_net [odb::dbNet_create $block eco_port_net_$index]
    set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$index]
    set driver [lindex [$pin_net getITerms] 0]
    $driver disconnect
    $driver connect $inner_net
    [$buffer findITerm $buffer_input] connect $inner_net
    [$buffer findITerm $buffer_output] connect $pin_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set port_buffers [$buffer getName] $buffer
    dict set port_nets [$inner_net getName] $inner_net
}
global_connect

# PORT NET REPAIR
# Only the port buffers and the nets of the moved pins may change. Every other cell and net
# is dont_touch and locked in place, and with them every register and the clock tree.
set frozen_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $port_buffers [$inst getName]]} {
        continue
    }
    lappend frozen_cells [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $port_nets [$net getName]]} {
        lappend frozen_nets [$net getName]
    }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]

estimate_parasitics -placement
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Every net on a cell that was added, resized or moved, and the net of every moved pin,
# loses its wires before the session ends, which routes it again from its pins.
set touched $port_nets
dict for {name state} [instance_states] {
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO [dict size $port_buffers] port buffers ($::env(ECO_PORT_BUFFER)), [dict size $touched] touched nets,\
    $destroyed of them with wires"

set congestion_report [file join $::env(REPORT_DIR) 7_eco_congestion.rpt]
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $congestion_report

estimate_parasitics -global_routing
foreach line [port_slack_lines "ECO buffered"] {
    puts $line
}

# Overflow of the start's global route and of this session, in the regions that the moved
# pins' nets cross.
set regions [eco_regions]
dict for {report label} [list $::env(ECO_START_CONGESTION) start $congestion_report eco] {
    dict for {name figures} [region_overflow $report $regions [dict keys $touched]] {
        lassign $figures edges tracks with_nets
        puts [format "ECO congestion %s %s: %d gcell edges over by %d tracks, %d of them with a touched net" \
            $label $name $edges $tracks $with_nets]
    }
}

# DETAILED ROUTE
set route_start [clock seconds]
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
    -output_drc [file join $::env(REPORT_DIR) 7_eco_route_drc.rpt]
puts [format "ECO detailed routing %.1f min" [expr {([clock seconds] - $route_start) / 60.0}]]

# The marks come off before the layout is written, so that they bind no later step.
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]

# The router also moved wires of the clock tree, which shifted clock arrivals by up to 18 ps.
# The routed layout goes out as DEF, the clock wires of revision A are put back into it, and
# eco/revb_finish.tcl routes again what they cross.
write_def $::env(REVB_ROUTED_DEF)
puts [format "ECO routed in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
