source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives 8 pins at most. The
# gated branches of the normalizer and the clusterer are balanced against the free ones, and
# every SRAM clock pin is a sink of its register tree.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
set cells_tree [llength [$block getInsts]]

# CLOCK SPACING
# Revision B's ECO adds wires from the output register to the north edge, so the register's
# clock nets are routed at twice the spacing, and a new neighbour moves their arrival by
# little. The label map's clock nets keep the default rule: with them at double spacing
# too, the routed repair put in 2,900 more hold buffers (runs/area-congestion.rst), and the
# strip along the north edge keeps revision B's wires away from the label map instead.
create_ndr -name clock_space -spacing *2
set spaced_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[regexp {^u_output_fifo\.(out_data|out_valid|skid_data|skid_valid|sent)} [[$iterm getInst] getName]]} {
            assign_ndr -ndr clock_space -net [$net getName]
            incr spaced_nets
            break
        }
    }
}
puts "CTS $spaced_nets clock nets of the output register at double spacing"

# The candidate port nets keep the default rule: their wires run in the stub strip, where no
# clock net lies (flow/place.tcl). At three times the spacing in the north band, among the
# label map's clock nets, they moved those clocks' arrival by about 2 ps less when revision B
# took them away (runs/revb-eco.rst).

# PORT BUDGETS
# The SDC is read again with the tree in place, so that port delays count from the mean
# clock arrival at the registers rather than from the clock ports.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

write_report 5_cts_before_repair.rpt {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 -format end
}

# DESIGN RULES
# Slew and load are repaired again with the tree in place. The margins cover the extracted
# wires of the slow corner, whose capacitance came out 12 to 14% above the estimates.
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
source [file join [file dirname [info script]] sram_pins.tcl]
detailed_placement
estimate_parasitics -placement
set cells_design [llength [$block getInsts]]

# SETUP AND HOLD REPAIR
# Setup is repaired at the slow corner and hold at both. The setup margin is what routing
# took from the first trial tree (0.19 ns). The hold margin covers the SRAMs' inputs, whose
# hold times at the fast corner are the least sure part of their models.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set cells_hold [llength [$block getInsts]]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "CTS %d tree cells, %d design repair cells, %d setup repair cells, %d hold cells; setup %.3f ns, hold %.3f ns" \
    [expr {$cells_tree - $cells_before}] [expr {$cells_design - $cells_tree}] [expr {$cells_setup - $cells_design}] [expr {$cells_hold - $cells_setup}] \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

write_db $::env(CTS_DB)
write_def $::env(CTS_DEF)
