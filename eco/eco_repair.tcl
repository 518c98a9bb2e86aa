source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] net_record.tcl]
source [file join [file dirname [info script]] pin_access.tcl]

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_extracted $::env(ECO_SPEF)
set block [ord::get_db_block]
set start [clock seconds]
set round $::env(ECO_ROUND)

# MARGINS
# Setup and hold are held to the final stage's margins on the extracted wires, in the flow's
# timing mode, which covers the shift paths' hold too.
set setup_margin $::env(FINAL_SETUP_MARGIN)
set hold_margin $::env(FINAL_HOLD_MARGIN)
proc worst_slack {side} {
    set worst {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        lappend worst [get_property $path slack]
    }
    tcl::mathfunc::min {*}$worst
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "ECO repair round %s: worst setup %+.3f ns, hold %+.3f ns, margins %.3f and %.3f ns" \
    $round $setup_before $hold_before $setup_margin $hold_margin]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    puts "ECO repair round $round: nothing to repair"
    exit
}

set states_before [instance_states]
set nets_before [net_states]
remove_fillers

# FROZEN
# Registers, SRAMs and the clock tree keep their cells, sizes and places, and the clock nets
# their wires. Tie cells are held too, since the setup repair otherwise carries them off
# towards their loads. The marks go on the database objects, and the cells are locked as
# well, because the hold repair otherwise shifts registers by a site to make room for its
# buffers.
set frozen_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set frozen [expr {[$master isSequential] || [$master isBlock]}]
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set frozen 1
        }
        incr inputs [$iterm isInputSignal]
    }
    if {!$inputs} {
        set frozen 1
    }
    if {$frozen} {
        lappend frozen_cells [list $inst [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}

# The repair destroys the wires of every net it changes. They are taken off the nets while
# it runs and put back afterwards, because a net that keeps its pins, on a cell that was only
# resized or moved, routes far shorter from its old wires than anew among the held ones.
set wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        dict set wires [$net getName] $wire
        $wire detach
    }
}

# REPAIR
# Logic is kept as it is, and no buffer is taken out, so that every change is a new or sized
# cell. Hold is padded only where it misses the margin.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp -skip_cell_moves
    -skip_placing_again}
if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
}
if {[worst_slack min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_options
}

# The repair shifts neighbours to make room for the cells it sizes up. They go back, and only
# new and resized cells are legalized, so that no other cell of revision A moves.
dict for {name state} $states_before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [lindex $state 0]} {
        $inst setLocation {*}[lrange $state 1 2]
        $inst setOrient [lindex $state 3]
    }
}
foreach entry $frozen_cells {
    lassign $entry inst status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbWire_destroy $wire
    } else {
        $wire attach $net
    }
}

# No new or sized cell stands under a clock wire within 100 um of it (pin_access.tcl). A new
# cell whose pin lies under held wires moves in the first two rounds of pin opening, and from
# the third on the nets over the pin give way.
set ::clock_keepout_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set ::clock_keepout_margin 0
legalize [changed_instances $states_before]
set ::eco_new_cells_stay_from 3
set giving_way [open_closed_pins $states_before $nets_before]

# CHANGED NETS
# A new net, or one whose pins changed, is routed anew. The others keep their wires as the
# start of their route, and with them the nets that give way to a pin.
set changed [changed_nets $states_before $nets_before repair]
foreach name $giving_way {
    if {![dict exists $changed $name]} {
        dict set changed $name "pin access"
    }
}
if {![dict size $changed]} {
    puts "ECO repair round $round: the repair changed nothing"
    exit
}
set record [read_net_record $::env(ECO_NET_RECORD)]
set anew 0
dict for {name reason} $changed {
    if {![dict exists $record $name]} {
        dict set record $name $reason
    }
    set net [$block findNet $name]
    if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr anew
    }
}
write_net_record $::env(ECO_NET_RECORD) $record
write_net_record $::env(ECO_ROUTE_LIST) $changed
puts [format "ECO repair round %s: %d cells added, resized or moved, %d nets to route, %d of them anew" $round \
    [dict size [changed_instances $states_before]] [dict size $changed] $anew]

write_def $::env(ECO_PATCHED_DEF)
puts [format "ECO repair done in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
