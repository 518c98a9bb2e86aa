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
