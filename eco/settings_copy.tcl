source [file join [file dirname [info script]] .. flow setup.tcl]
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
remove_fillers

# INGRESS REGISTERS
# The ingress's flops by register and bit, from their names in the routed netlist, where a
# bit's brackets are escaped.
set ingress u_dsp.u_ingress
set flops [dict create]
set pattern "^[string map [list . {\.}] $ingress]\\.(\\w+)\\\\\\\[(\\d+)\\\\\\\]\\\$_DFF_\\w+_\$"

proc bit_name {name bit} {
    return "$name\\\[$bit\\\]"
}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> register bit]} {
        dict set flops $register $bit $inst
    }
}
foreach {register bits} {input_link 10 skid_link_0 10 skid_link_1 10 skid_count 2 beat_info_q 54} {
    if {![dict exists $flops $register] || [dict size [dict get $flops $register]] != $bits} {
        error "eco: the ingress has no $bits flops of $register"
    }
}

proc flop {register bit} {
    dict get $::flops $register $bit
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    $iterm getNet
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Tie and scan enable nets are dont_touch; the mark is lifted while a pin joins them.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# A new cell starts on its neighbour's place; the legalizer then moves it to a free site.
proc add_cell {master_name name place connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        attach [$inst findITerm $pin] $net
    }
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
    }
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# CLOCK TREE
# A new bank takes its clock from the tree of the bank that it sits beside, the free clock's
# or a skid entry's gated one: a tap, a small buffer beside the driver of that tree's leaf
# nearest to the bank with room below the fanout limit. The leaf keeps its wires, and only a
# branch from its driver to the tap is routed (route_changed.tcl), so that its registers move
# by the delay of the tap's input and the branch alone, and no other net of the tree gains a
# pin. A gate of the bank's own with the same enable would leave the equivalence checker a
# clock gate with no partner. Each group of four registers has a buffer among them.
# A bank spreads over some 400 um, and eight flops to a buffer left 590 ps of clock slew at
# the typical corner, against sign-off's 150 ps, so a buffer drives four.
set fanout_limit 8
set group_size 4
set group_reach [expr {100 * $dbu}]
set clock_buffer $::env(ECO_CLOCK_BUFFER)
set clock_tap $::env(ECO_CLOCK_TAP)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }
}

proc is_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

# The net at the top of a register's tree: a clock gate's output, or the clock port's net.
proc clock_root {net} {
    if {[dict exists $::roots [$net getName]]} {
        return [dict get $::roots [$net getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_gate $driver]} {
        set root [$net getName]
    } else {
        set root NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set root [clock_root [$iterm getNet]]
            }
        }
    }
    dict set ::roots [$net getName] $root
    return $root
}
set ::roots [dict create]

# Whether a tree net has the phase of the registers below it: an even count of inverters
# down to the first flip-flop.
proc in_phase {net} {
    set inverted 0
    for {set depth 0} {$depth < 20} {incr depth} {
        set load [lindex [net_loads $net] 0]
        if {$load eq "" || [is_gate $load]} {
            return 0
        }
        set master [[$load getMaster] getName]
        if {[[$load getMaster] isSequential]} {
            return [expr {!$inverted}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net $load [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
    }
    return 0
}

# Tap places: leaves of each clock's tree below the fanout limit, whose every load is a
# flip-flop's clock pin, by the net at the top of their tree. A net higher in the tree has a
# stronger driver, but its long wires gather more of the new wires' crossings, which moved
# its registers by more in the trials.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    set net [lindex $outputs 0]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [net_loads $net]
    set flop_loads [lmap load $loads { expr {[[$load getMaster] isSequential] && ![is_gate $load] ? $load : [continue]} }]
    if {[llength $loads] && [llength $flop_loads] == [llength $loads] && [llength $loads] < $fanout_limit
            && [in_phase $net]} {
        dict lappend leaves [clock_root $net] $net
    }
}
set tapped_leaves [dict create]

proc pick_leaf {root place} {
    set best {}
    if {![dict exists $::leaves $root]} {
        error "eco: the tree of $root has no leaf with room below the fanout limit"
    }
    foreach net [dict get $::leaves $root] {
        if {[dict exists $::tapped_leaves [$net getName]]} {
            continue
        }
        lassign [[net_driver $net] getLocation] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {![llength $best]} {
        error "eco: every leaf of the tree of $root with room has a tap"
    }
    dict set ::tapped_leaves [[lindex $best 0] getName] 1
    return $best
}

# The bank's registers, already placed, go to buffers in groups of up to four near each other:
# the flop farthest from the bank's middle and its three nearest within group_reach, and so
# on. A flop that the legalizer set far from its bank gets a buffer of its own, unless the tap
# would then drive more buffers than the fanout limit.
proc clock_bank {bank neighbour} {
    set block [ord::get_db_block]
    set members [lmap bit [lsort -integer [dict keys [dict get $::new_banks $bank]]] { dict get $::new_banks $bank $bit }]
    set root [clock_root [pin_net $neighbour CLK]]
    lassign [pick_leaf $root [middle $members]] leaf distance
    set source [add_net ${::ingress}.${bank}_clock_tap_net]
    $source setSigType CLOCK
    set tap [add_cell $::clock_tap ${::ingress}.${bank}_clock_tap [[net_driver $leaf] getLocation] \
        [list A $leaf X $source]]
    dict set ::tap_leaves [$tap getName] $leaf
    set cells [list $tap]
    puts [format "ECO clock of %s: %s on leaf %s of %s, whose driver is %.1f um from the bank" $bank $::clock_tap \
        [$leaf getName] $root [expr {double($distance) / $::dbu}]]

    set groups {}
    set left $members
    set middle_place [middle $members]
    while {[llength $left]} {
        set seed [lindex [lsort -integer -decreasing -command [list apply {{place a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {(abs($ax - [lindex $place 0]) + abs($ay - [lindex $place 1]))
                - (abs($bx - [lindex $place 0]) + abs($by - [lindex $place 1]))}
        }} $middle_place] $left] 0]
        set nearest [lsort -integer -command [list apply {{seed a b} {
            expr {[distance $seed $a] - [distance $seed $b]}
        }} $seed] $left]
        set group [lmap inst [lrange $nearest 0 [expr {$::group_size - 1}]] {
            expr {[distance $seed $inst] <= $::group_reach ? $inst : [continue]}
        }]
        lappend groups $group
        set left [lmap inst $left { expr {$inst in $group ? [continue] : $inst} }]
    }
    # The tap drives at most fanout_limit buffers: the smallest group joins the group whose
    # middle is nearest, up to the buffer's own fanout limit.
    while {[llength $groups] > $::fanout_limit} {
        set groups [lsort -command [list apply {{a b} { expr {[llength $a] - [llength $b]} }}] $groups]
        set small [lindex $groups 0]
        set best {}
        for {set other 1} {$other < [llength $groups]} {incr other} {
            set group [lindex $groups $other]
            if {[llength $group] + [llength $small] > $::fanout_limit} {
                continue
            }
            lassign [middle $small] x1 y1
            lassign [middle $group] x2 y2
            set gap [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
            if {![llength $best] || $gap < [lindex $best 1]} {
                set best [list $other $gap]
            }
        }
        if {![llength $best]} {
            error "eco: the groups of $bank cannot be merged within the fanout limit"
        }
        set merged [concat [lindex $groups [lindex $best 0]] $small]
        set groups [lreplace [lreplace $groups [lindex $best 0] [lindex $best 0] $merged] 0 0]
    }
    set index 0
    foreach group $groups {
        set net [add_net ${::ingress}.${bank}_clock_$index]
        $net setSigType CLOCK
        lappend cells [add_cell $::clock_buffer ${::ingress}.${bank}_clock_buffer_$index [middle $group] \
            [list A $source X $net]]
        set tie_net [add_net ${::ingress}.${bank}_tie_${index}_net]
        lappend cells [add_cell sg13g2_tiehi ${::ingress}.${bank}_tie_$index [middle $group] [list L_HI $tie_net]]
        foreach inst $group {
            attach [$inst findITerm CLK] $net
            attach [$inst findITerm RESET_B] $tie_net
        }
        incr index
    }
    return $cells
}

# SETTINGS COPIES
# THRESH and STEPS are copied into the input flops as each beat is taken, and travel with the
# beat through the skid buffer beside its LINK copy. Bit k of the copy is bit 38 + k of the
# beat register's info field.
set bits 16
set info_bit 38
set flop_master [[[flop input_link 0] getMaster] getName]
set setting_nets {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set beat_flop [flop beat_info_q [expr {$info_bit + $bit}]]
    lappend setting_nets [pin_net $beat_flop D]
    detach [$beat_flop findITerm D]
}

# One bank of sixteen copy flops beside the bank of LINK copies whose place it takes. Their
# clocks join once they are placed.
set new_banks [dict create]
proc add_bank {bank neighbour_register data_nets} {
    set neighbours [lmap bit [dict keys [dict get $::flops $neighbour_register]] { flop $neighbour_register $bit }]
    set outputs {}
    for {set bit 0} {$bit < $::bits} {incr bit} {
        set neighbour [lindex $neighbours [expr {$bit % [llength $neighbours]}]]
        set output [add_net [bit_name ${::ingress}.${bank} $bit]]
        dict set ::new_banks $bank $bit [add_cell $::flop_master "[bit_name ${::ingress}.${bank} $bit]\$_DFF_P_" \
            [$neighbour getLocation] [list D [lindex $data_nets $bit] Q $output]]
        lappend outputs $output
    }
    return $outputs
}

set input_copy [add_bank input_settings input_link $setting_nets]
set skid_copy_1 [add_bank skid_settings_1 skid_link_1 $input_copy]

# A select drives sixteen muxes through two buffers of eight, within the fanout limit.
proc select_halves {name place} {
    set nets {}
    foreach half {0 1} {
        set net [add_net ${::ingress}.${name}_$half]
        add_cell sg13g2_buf_2 ${::ingress}.${name}_buffer_$half $place [list A [$::block findNet ${::ingress}.$name] X $net]
        lappend nets $net
    }
    return $nets
}

# The first skid entry loads from the second when two are held (skid_count of 2).
set count_0 [pin_net [flop skid_count 0] Q]
set count_1 [pin_net [flop skid_count 1] Q]
set skid_place [middle [lmap bit {0 1} { flop skid_count $bit }]]
set from_second [add_net ${ingress}.settings_from_second]
add_cell sg13g2_nor2b_1 ${ingress}.settings_from_second_gate $skid_place [list A $count_0 B_N $count_1 Y $from_second]
set from_second_halves [select_halves settings_from_second $skid_place]
set skid_loads {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set load [add_net [bit_name ${ingress}.skid_settings_0_next $bit]]
    add_cell sg13g2_mux2_1 ${ingress}.skid_settings_0_mux_$bit [[flop skid_link_0 [expr {$bit % 10}]] getLocation] \
        [list A0 [lindex $input_copy $bit] A1 [lindex $skid_copy_1 $bit] S [lindex $from_second_halves [expr {$bit / 8}]] \
            X $load]
    lappend skid_loads $load
}
set skid_copy_0 [add_bank skid_settings_0 skid_link_0 $skid_loads]

# The beat register takes the first skid entry's copy while the skid buffer holds a beat,
# else the input flops' copy (skid_count not 0).
set held [add_net ${ingress}.settings_held]
add_cell sg13g2_or2_1 ${ingress}.settings_held_gate $skid_place [list A $count_0 B $count_1 X $held]
set held_halves [select_halves settings_held $skid_place]
for {set bit 0} {$bit < $bits} {incr bit} {
    set beat_flop [flop beat_info_q [expr {$info_bit + $bit}]]
    set head [add_net [bit_name ${ingress}.head_settings $bit]]
    add_cell sg13g2_mux2_1 ${ingress}.head_settings_mux_$bit [$beat_flop getLocation] \
        [list A0 [lindex $input_copy $bit] A1 [lindex $skid_copy_0 $bit] S [lindex $held_halves [expr {$bit / 8}]] \
            X $head]
    attach [$beat_flop findITerm D] $head
}
global_connect


# PLACEMENT
# The new cells take the free sites nearest to their start, and every other cell stays. A
# scan flop needs a gap of 16.8 um, which is rare among the placed cells, so the banks spread
# over the free sites around their neighbours. Their clock cells follow. No new cell stands
# under a clock wire within 100 um of it (pin_access.tcl).
set ::clock_keepout_reach [expr {100 * $dbu}]
set ::clock_keepout_margin 0
legalize [changed_instances $states_before]

# Each new flop takes the scan enable of the nearest scan flop of the start, and each group of
# four its own tie cell for the reset pins, so that no old net reaches far for them.
set old_scan_flops [lmap inst [scan_flops] { expr {[dict exists $states_before [$inst getName]] ? $inst : [continue]} }]
dict for {bank bits_of_bank} $new_banks {
    dict for {bit inst} $bits_of_bank {
        set nearest {}
        foreach other $old_scan_flops {
            set gap [distance $inst $other]
            if {![llength $nearest] || $gap < [lindex $nearest 1]} {
                set nearest [list $other $gap]
            }
        }
        attach [$inst findITerm SCE] [pin_net [lindex $nearest 0] SCE]
    }
}

set tap_leaves [dict create]
set taps [dict create]
set clock_buffers [dict create]
foreach {bank neighbour_register} {input_settings input_link skid_settings_1 skid_link_1 skid_settings_0 skid_link_0} {
    foreach cell [clock_bank $bank [flop $neighbour_register 0]] {
        if {[dict exists $tap_leaves [$cell getName]]} {
            dict set taps [$cell getName] 1
        } else {
            dict set clock_buffers [$cell getName] 1
        }
    }
}
global_connect
legalize $clock_buffers

# TAP PLACE
# The tap takes the free place nearest to the driver of its net, within two rows, where its
# input can be reached with no clock wire in the way. The signal nets over that pin give way.
# It then stays there, so that the branch to it is short.
proc tap_place {tap driver} {
    set block [ord::get_db_block]
    set width [[$tap getMaster] getWidth]
    lassign [$driver getLocation] driver_x driver_y
    set reach [expr {40 * $::dbu}]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $driver_y) > 2 * [$box dy]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            if {$inst eq $tap || [[$inst getMaster] isFiller]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]
                    || [$cell xMax] < $driver_x - $reach || [$cell xMin] > $driver_x + $reach} {
                continue
            }
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
        set from [expr {max([$box xMin], $driver_x - $reach)}]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span left right
            for {set x [expr {[$box xMin] + (($from - [$box xMin] + $site - 1) / $site) * $site}]} \
                    {$x + $width <= $left} {incr x $site} {
                lappend candidates [list $x [$box yMin] [expr {abs($x - $driver_x) + abs([$box yMin] - $driver_y)}] \
                    [$row getOrient]]
            }
            set from [expr {max($from, $right)}]
        }
    }
    set own [dict create]
    foreach iterm [$tap getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set own [[$iterm getNet] getName] 1
        }
    }
    foreach candidate [lsort -integer -index 2 $candidates] {
        lassign $candidate x y distance orient
        $tap setLocation $x $y
        $tap setOrient $orient
        set closed [closed_pins [list $tap] $own]
        if {![llength $closed] || [llength [lindex $closed 0 1]]} {
            $tap setPlacementStatus PLACED
            return [expr {[llength $closed] ? [lindex $closed 0 1] : {}}]
        }
    }
    error "eco: no free place near [$driver getName] gives the tap an open input"
}

set tap_giving_way {}
set ::eco_fixed_cells [dict create]
dict for {name leaf} $tap_leaves {
    set tap [$block findInst $name]
    set driver [net_driver $leaf]
    lappend tap_giving_way {*}[tap_place $tap $driver]
    dict set ::eco_fixed_cells $name 1
    lassign [$tap getLocation] tap_x tap_y
    lassign [$driver getLocation] driver_x driver_y
    puts [format "ECO clock tap %s placed %.1f um from its driver" $name \
        [expr {(abs($tap_x - $driver_x) + abs($tap_y - $driver_y)) / double($dbu)}]]
}
puts "ECO [dict size [changed_instances $states_before]] cells added: [expr {3 * $bits}] copy flops,\
    [expr {2 * $bits + 6}] gates and select buffers, [dict size $taps] clock taps, and [dict size $clock_buffers]\
    clock buffers and tie cells"

# SCAN
# Each new bank joins the chain whose link passes nearest to it: the link's scan input is cut,
# and the bank's flops take its place, nearest first. A link is a scan flop's scan input and
# the flop or buffer that drives it.

# Each scan flop's chain, found by walking every chain back from its scan output port to its
# scan input, through the buffers, delay cells and inverters that repairs put on scan paths.
proc chains_by_flop {} {
    set block [ord::get_db_block]
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        for {set step 0} {$step < 100000} {incr step} {
            if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                error "eco: scan chain $chain stops at net [$net getName]"
            }
            if {[$driver findITerm SCD] ne "NULL"} {
                dict set chains [$driver getName] $chain
                set net [pin_net $driver SCD]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
                set net [pin_net $driver A]
            } else {
                error "eco: scan chain $chain passes through [$driver getName]"
            }
        }
    }
    return $chains
}
set chain_of [chains_by_flop]
puts "ECO scan: [dict size $chain_of] flops on [llength [lsort -unique [dict values $chain_of]]] chains"

set new_flops [dict create]
set inserted [dict create]
foreach bank {input_settings skid_settings_1 skid_settings_0} {
    set members {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend members [$block findInst "[bit_name ${ingress}.${bank} $bit]\$_DFF_P_"]
    }
    lassign [middle $members] middle_x middle_y
    set nearest {}
    foreach inst [scan_flops] {
        if {[lsearch -exact $members $inst] >= 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
        }
    }
    set link [lindex $nearest 0]
    set chain [dict get $chain_of [$link getName]]

    # Nearest-neighbour order from the flop nearest the link
    set order {}
    set left $members
    set at $link
    while {[llength $left]} {
        set best [lindex $left 0]
        foreach inst $left {
            if {[distance $inst $at] < [distance $best $at]} {
                set best $inst
            }
        }
        set order [linsert $order 0 $best]
        set left [lsearch -all -inline -not -exact $left $best]
        set at $best
    }

    set scan_input [pin_net $link SCD]
    detach [$link findITerm SCD]
    foreach inst $order {
        attach [$inst findITerm SCD] $scan_input
        set scan_input [pin_net $inst Q]
    }
    attach [$link findITerm SCD] $scan_input
    foreach inst $order {
        dict set chain_of [$inst getName] $chain
    }
    dict incr inserted $chain [llength $order]
    puts "ECO scan: $bank joins chain $chain ahead of [$link getName]"
}

# Chain lengths of the start, with the new flops added
set lengths_in [open $::env(ECO_START_CHAINS)]
set lengths_out [open $::env(ECO_CHAINS) w]
foreach line [split [string trim [read $lengths_in]] "\n"] {
    lassign $line chain length
    if {[dict exists $inserted $chain]} {
        incr length [dict get $inserted $chain]
    }
    puts $lengths_out "$chain $length"
    puts "ECO scan chain $chain: $length flops"
}
close $lengths_in
close $lengths_out

set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match ${ingress}.*_clock_* [$net getName]]} {
        dict set clock_nets [$net getName] 1
    }
}
set ::eco_clock_nets [dict merge $clock_nets $tapped_leaves]

# A new cell whose pin lies under held wires moves in the first four rounds; from the fifth
# on it stays, and the signal nets over the pin give way and are routed again. Every rerouted
# net may pass by clock wires, so few give way. The router's access to a pin needs more room
# than a via's landing among these new cells: a window of half a via's landing and spacing
# left a scan input with no access point.
set ::eco_new_cells_stay_from 5
set ::access_reach 720
set giving_way [concat [open_closed_pins $states_before $nets_before] $tap_giving_way]

foreach inst [dict keys [changed_instances $states_before]] {
    set cell [$block findInst $inst]
    lassign [$cell getLocation] x y
    puts [format "ECO placed %s %s at %.2f %.2f" $inst [[$cell getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CHANGED NETS
# Every net that is new, or whose pins changed or moved, loses its wires. A net that gives way
# to a pin keeps its wires as the start of its route, and so does each tree net that gained a
# buffer, which a route anew would change for every register below it.
set changed [changed_nets $states_before $nets_before "changed pins"]
foreach name $giving_way {
    if {![dict exists $changed $name]} {
        dict set changed $name "pin access"
    }
}
set branches [open $::env(ECO_BRANCHES) w]
foreach name [dict keys $tapped_leaves] {
    dict set changed $name "clock branch"
    set leaf [$block findNet $name]
    set tap [lindex [lmap load [net_loads $leaf] { expr {[dict exists $states_before [$load getName]] ? [continue] : $load} }] 0]
    puts $branches [list $name "[[net_driver $leaf] getName]" [$tap getName]]
}
close $branches
write_net_record $::env(ECO_NET_RECORD) $changed
write_net_record $::env(ECO_ROUTE_LIST) $changed
dict for {name reason} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $reason ni {"pin access" "clock branch"}} {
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
