source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] net_record.tcl]
source [file join [file dirname [info script]] pin_access.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

set states_before [instance_states]
set nets_before [net_states]

# FILL
remove_fillers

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

set slot 0
foreach name $candidate_ports {
    set x [expr {[$die xMin] + $third + ($slot + 0.5) * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list [expr {double($x) / $dbu}] $pin_y] \
        -pin_size $pin_size -placed_status
    incr slot
}
puts [format "ECO %d candidate pins on %s from x = %.2f to %.2f um, %.2f um apart" [llength $candidate_ports] \
    [$pin_layer getName] [expr {($third + 0.5 * $pitch) / $dbu}] [expr {($third + ($slot - 0.5) * $pitch) / $dbu}] \
    [expr {$pitch / $dbu}]]

# PORT BUFFERS
# Revision A's buffer of each candidate port stands in the strip along the north edge above
# the output register's flop that feeds it (flow/place.tcl), and stays. A buffer found
# elsewhere moves there. An output's buffer takes the size of ECO_PORT_BUFFER to drive the
# wire to its pin, which runs in the strip. Nets whose pins moved are routed anew. A port
# without such a buffer gets a new one beside the cell that drove the pin.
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

# The one other cell on a buffer's far net, the flop or gate that feeds or takes it.
proc far_cell {buffer side} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {($side eq "input" && [$iterm isInputSignal]) || ($side eq "output" && [$iterm isOutputSignal])} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $buffer} {
                    return [$other getInst]
                }
            }
        }
    }
    return NULL
}

# Revision A keeps a strip along the north edge free of cells but these buffers: an
# exclusive region named stub_strip, whose group they are. A buffer moved there joins it.
set strip_region [$block findRegion stub_strip]
if {$strip_region eq "NULL"} {
    error "eco: revision A has no stub_strip region along the north edge"
}
set strip_box [lindex [$strip_region getBoundaries] 0]
set strip [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]
set strip_group [$block findGroup stub_strip]
set ::eco_relocated [dict create]

set port_buffers [dict create]
set port_nets [dict create]
set moved_buffers 0
foreach name $candidate_ports {
    set bterm [$block findBTerm $name]
    set pin_net [$bterm getNet]
    dict set port_nets [$pin_net getName] $pin_net
    set cells [lmap iterm [$pin_net getITerms] { $iterm getInst }]
    set buffer [lindex $cells 0]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set side [expr {[$bterm getIoType] eq "OUTPUT" ? "input" : "output"}]
        set far [far_cell $buffer $side]
        if {$far ne "NULL"} {
            set box [$buffer getBBox]
            set in_strip [expr {[$box xMin] >= [lindex $strip 0] && [$box xMax] <= [lindex $strip 2] \
                && [$box yMin] >= [lindex $strip 1] && [$box yMax] <= [lindex $strip 3]}]
            if {!$in_strip} {
                lassign [$far getLocation] far_x
                set x [expr {max([lindex $strip 0], min([lindex $strip 2] - [$buffer_master getWidth], $far_x))}]
                $buffer setLocation $x [expr {([lindex $strip 1] + [lindex $strip 3]) / 2}]
                dict set ::eco_relocated [$buffer getName] 1
                if {[$buffer getGroup] eq "NULL"} {
                    $strip_group addInst $buffer
                }
                incr moved_buffers
            }
            if {$side eq "input" && [$buffer getMaster] ne $buffer_master} {
                $buffer swapMaster $buffer_master
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set port_nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
            dict set port_buffers [$buffer getName] $buffer
            continue
        }
    }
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
puts "ECO [dict size $port_buffers] port buffers, $moved_buffers of them revision A's moved into the strip"

# PORT NET REPAIR
# Only the port buffers and the nets of the moved pins may change. Every other cell and net
# is dont_touch, and with them every register and the clock tree.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $port_buffers [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend frozen_cells $inst
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $port_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
foreach object [concat $frozen_cells $frozen_nets] {
    $object setDoNotTouch 0
}

legalize [changed_instances $states_before]
set giving_way [open_closed_pins $states_before $nets_before]

estimate_parasitics -placement
foreach line [port_slack_lines "ECO placed"] {
    puts $line
}

# CHANGED NETS
# Every net that is new, or whose pins changed or moved, loses its wires and is listed with
# the reason. A net that gives way to a pin keeps its wires as the start of its route. The
# other nets keep theirs, and the routing session holds them.
set changed [changed_nets $states_before $nets_before "changed pins"]
foreach name $giving_way {
    if {![dict exists $changed $name]} {
        dict set changed $name "pin access"
    }
}
write_net_record $::env(ECO_NET_RECORD) $changed
write_net_record $::env(ECO_ROUTE_LIST) $changed
dict for {name reason} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $reason ne "pin access"} {
        odb::dbWire_destroy $wire
    }
}
set reasons [dict create]
dict for {name reason} $changed {
    dict incr reasons $reason
}
puts "ECO [dict size $changed] nets to route: [join [lmap {reason count} $reasons { string cat $count " " $reason }] {, }]"

write_def $::env(ECO_PATCHED_DEF)
puts [format "ECO edits done in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
