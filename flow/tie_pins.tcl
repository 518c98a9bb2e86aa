# The constant SRAM pins (bit masks, BIST inputs, delay selects) get tie cells of their own in
# front of them, one for each group of up to eight neighbouring pins. On the shared constant
# nets, slews of up to 0.74 ns reached the bit masks, whose limit is 0.38 ns.
set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(CAPTURE_BAND)]
set tie_cells 0

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    array unset tied
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set box [$iterm getBBox]
                set key "[[[$other getInst] getMaster] getName] [[$other getMTerm] getName]"
                lappend tied($key) [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }

    # Pins of one value are taken in order along the edge, eight to a tie cell.
    foreach key [array names tied] {
        lassign $key master_name port
        set master [[ord::get_db] findMaster $master_name]
        set pins [lsort -integer -index 1 $tied($key)]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set x [lindex $group [expr {[llength $group] / 2}] 1]
            set y [pin_edge_y $macro $band]
            set name "tie_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_$tie_cells"
            set tie [odb::dbInst_create $block $master $name]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${name}_net"]
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $tie_net
            }
            [$tie findITerm $port] connect $tie_net
            incr tie_cells
        }
    }
}
puts "PLACE SRAM tie cells: $tie_cells"
