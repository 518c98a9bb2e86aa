# Every flop that an SRAM output drives directly is moved in front of its pin, CAPTURE_BAND
# from the SRAM's edge, and held there once legal, so the read path's wire stays short. The
# placer left some of them near the logic that they feed, up to 1 mm from the pin. Legal and
# held, they are fixed for the timing-driven placement that follows.
set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(CAPTURE_BAND)]
set capture_flops {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set moves {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} {
                continue
            }
            lappend moves [$load getInst] $iterm
        }
    }
    if {![llength $moves]} {
        continue
    }

    set y [pin_edge_y $macro $band]
    foreach {flop pin} $moves {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        $flop setLocation $x $y
        lappend capture_flops $flop
    }
    puts [format "PLACE capture flops of %s: %d" [$macro getName] [expr {[llength $moves] / 2}]]
}

detailed_placement
foreach flop $capture_flops {
    $flop setPlacementStatus FIRM
}
