source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SYNTHESIZED BUFFERS
# Synthesis chose its buffers before the cells had places. Without them the placer sees the
# real nets, and the repairs below buffer them by place.
remove_buffers

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS
# The setup repair once took out the buffer behind reg_req, which feeds gates rather than a
# flop, and sign-off wants a buffer at every port. The register port's request, address and
# data have a 9 ns budget, so their buffers are kept as inserted. The port's reset is not
# among them, since it is bounded to the core's registers too.
buffer_ports
set port_input_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^reg_(req|write|addr|wdata)} $name] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_input_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_input_buffers]

# SRAM TIE CELLS AND CAPTURE FLOPS
# Both are placed before the trees below, which group pins by location.
source [file join [file dirname [info script]] tie_pins.tcl]
source [file join [file dirname [info script]] capture.tcl]

# RESET AND SCAN ENABLE TREES
source [file join [file dirname [info script]] fanout_tree.tcl]
set_dont_touch [get_cells tree_*]
# The design repair took the SRAM tie groups apart into one tie cell a pin (4,000 cells).
set_dont_touch [get_cells tie_*]
set_dont_touch [get_nets tie_*]

# LAYER ADJUSTMENTS
# The placer judges congestion on global routes with the capacities that routing will have,
# and swells cells where those overflow, up to a density cap that keeps the rest from packing.
source [file join [file dirname [info script]] layers.tcl]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -routability_max_density $::env(ROUTABILITY_MAX_DENSITY) \
    -routability_target_rc_metric $::env(ROUTABILITY_TARGET)

# RESET SYNCHRONIZERS
# A reset synchronizer stays near the reset pin, and its output then crossed the die to its
# tree in a chain of 20 buffers, which left recovery 0.4 ns short. The driver of each reset
# tree and the synchronizer flops behind it are moved to the middle of the tree's pins and
# legalized there, so that the long wire is the raw reset's, which has a period of its own.
proc flop_behind {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            return $driver
        }
        if {![string match sg13g2_buf_* $master]} {
            return NULL
        }
        set iterm [$driver findITerm A]
    }
}
foreach tree $::reset_tree_drivers {
    lassign $tree driver x y
    set moved [list $driver]
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set flop [flop_behind $iterm]
        while {$flop ne "NULL" && [lsearch -exact $moved $flop] < 0 && [llength $moved] < 4} {
            lappend moved $flop
            set flop [flop_behind [$flop findITerm D]]
        }
    }
    foreach inst $moved {
        $inst setLocation $x $y
    }
    puts [format "PLACE reset driver %s and %d flops moved to (%.0f, %.0f) um" [$driver getName] \
        [expr {[llength $moved] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# CLOCK GATES
# The placer takes no pull from clock nets, so a clock gate landed up to 1 mm from its
# registers, and its branch of the tree grew to match. Each gate is moved to the median of
# its clock pins' places and legalized there. Gates that drive other gates come last, so they
# follow their banks' gates.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
set bank_gates {}
set unit_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set drives_gate 0
    foreach sink [gate_sinks $inst] {
        if {[[$sink getMaster] getName] eq "sg13g2_slgcp_1"} {
            set drives_gate 1
        }
    }
    if {$drives_gate} {
        lappend unit_gates $inst
    } else {
        lappend bank_gates $inst
    }
}
set moved_distance 0.0
foreach gate [concat $bank_gates $unit_gates] {
    set xs {}
    set ys {}
    foreach sink [gate_sinks $gate] {
        set box [$sink getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [$gate getLocation] x y
    set x_new [median $xs]
    set y_new [median $ys]
    set moved_distance [expr {$moved_distance + hypot($x_new - $x, $y_new - $y) / 1000.0}]
    $gate setLocation $x_new $y_new
}
puts [format "PLACE %d bank gates and %d unit gates moved to their registers, %.0f um in all" \
    [llength $bank_gates] [llength $unit_gates] $moved_distance]

# CANDIDATE PORT BUFFERS
# The buffer of each candidate port stands in the stub strip along the north edge, above the
# cell on its far side (the output register's flop that feeds it, or the first cell that
# cand_ready reaches), so that the wire between buffer and pin runs in the strip: east to
# revision A's pins, and, after revision B's ECO, west to B's pins. The output buffers take
# CAND_PORT_BUFFER to drive that wire, and the buffer of cand_ready CAND_INPUT_BUFFER to drive
# its few loads under the strip. They are packed into the strip's rows by this script, and
# their nets are kept out of the repairs' reach, whose buffers would join the strip's group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set strip NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMax] == [$core yMax] && [$box dx] > [$die dx] / 3} {
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set strip_blockage $blockage
    }
}
if {$strip eq "NULL"} {
    error "place: no stub strip along the north edge"
}
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1} {
        lappend strip_rows [list [$box yMin] [$row getOrient] [$row getSpacing] [$box xMin]]
    }
}
set strip_rows [lsort -integer -decreasing -index 0 $strip_rows]
if {[llength $strip_rows] < 4} {
    error "place: only [llength $strip_rows] rows in the stub strip"
}
set port_master [[ord::get_db] findMaster $::env(CAND_PORT_BUFFER)]
set input_master [[ord::get_db] findMaster $::env(CAND_INPUT_BUFFER)]
if {$port_master eq "NULL" || $input_master eq "NULL"} {
    error "place: no cell $::env(CAND_PORT_BUFFER) or $::env(CAND_INPUT_BUFFER)"
}
set wanted {}
set kept_nets {}
foreach bterm [$block getBTerms] {
    if {![string match cand_* [$bterm getName]]} {
        continue
    }
    set pin_net [$bterm getNet]
    set buffer NULL
    foreach iterm [$pin_net getITerms] {
        set buffer [$iterm getInst]
    }
    if {[llength [$pin_net getITerms]] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "place: candidate port [$bterm getName] has no port buffer of its own"
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set far_x NULL
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $pin_net} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $buffer && $far_x eq "NULL"} {
                set far_x [lindex [[$other getInst] getLocation] 0]
            }
        }
        lappend kept_nets [[$iterm getNet] getName]
    }
    if {$far_x eq "NULL"} {
        error "place: the buffer of [$bterm getName] reaches no other cell"
    }
    set master [expr {$output ? $port_master : $input_master}]
    if {[$buffer getMaster] ne $master} {
        $buffer swapMaster $master
    }
    lappend kept_nets [$pin_net getName]
    lappend wanted [list $buffer $far_x]
}
# From the east end, since the register stands under the strip's east end: each buffer goes
# to the row where it lands nearest to its far cell, at or west of it.
set next_free [lrepeat [llength $strip_rows] $strip_x1]
foreach entry [lsort -integer -decreasing -index 1 $wanted] {
    lassign $entry buffer far_x
    set width [[$buffer getMaster] getWidth]
    set best NULL
    set index 0
    foreach row $strip_rows free $next_free {
        lassign $row row_y orient site row_x
        set x [expr {min($far_x, $free - $width)}]
        set x [expr {$row_x + int(floor(double($x - $row_x) / $site)) * $site}]
        if {$x >= $strip_x0 && ($best eq "NULL" || $far_x - $x < $far_x - [lindex $best 1])} {
            set best [list $index $x]
        }
        incr index
    }
    if {$best eq "NULL"} {
        error "place: no room in the stub strip for [$buffer getName]"
    }
    lassign $best index x
    lassign [lindex $strip_rows $index] row_y orient
    $buffer setOrient $orient
    $buffer setLocation $x $row_y
    lset next_free $index $x
}
# The legalizer refuses cells under a placement blockage, so the strip's blockage gives way
# to an exclusive region of the same box, whose group is the port buffers: no other cell may
# stand in it.
odb::dbBlockage_destroy $strip_blockage
set strip_region [odb::dbRegion_create $block stub_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region {*}$strip
set strip_group [odb::dbGroup_create $strip_region stub_strip]
foreach entry $wanted {
    $strip_group addInst [lindex $entry 0]
}
set_dont_touch [get_cells [lmap entry $wanted { [lindex $entry 0] getName }]]
set_dont_touch [get_nets [lsort -unique $kept_nets]]
puts [format "PLACE %d candidate port buffers in the stub strip's %d rows, %d nets kept" \
    [llength $wanted] [llength $strip_rows] [llength [lsort -unique $kept_nets]]]

detailed_placement

# REPAIR
# Other wide nets get buffer trees here, against the kit's fanout limit of 8.
estimate_parasitics -placement
repair_design
detailed_placement

# The late paths before timing repair show what the RTL leaves to the repair.
estimate_parasitics -placement
write_report 3_place_before_repair.rpt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
