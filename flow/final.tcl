source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# TIMING REPAIR ON EXTRACTED WIRES
# The last setup and hold misses are repaired on the routed design, and each round is routed
# and extracted again before it is kept.
lef_via_resistance
source $::env(ROUTE_REPAIR_HOOK)
set cells_repair [llength [$block getInsts]]

# FILL
# Decap cells break rule M1.b next to some cells, so the rows get plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file [file join $::env(REPORT_DIR) 7_final_antenna.rpt]]
set drc_file [file join $::env(REPORT_DIR) 7_final_drc.rpt]
drt::check_drc -output_file $drc_file
set drc [open $drc_file]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts [format "FINAL %d repair cells, %d DRC violations, %s antenna violations" \
    [expr {$cells_repair - $cells_before}] $violations $antennas]

# PORT NETS
# A port whose net has another name comes out of the netlist as an assign, which sign-off
# reads as a second driver. Such a net, with no other port on it, takes the port's name.
# Synthesis can have given that name to a constant net that the scan stitching left behind
# on a tie cell, and that net is renamed first.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} {
        continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL" && [llength [$other getBTerms]] == 0} {
        $other rename "[regsub -all {[][]} $name _]constant"
        set other NULL
    }
    if {$other eq "NULL"} {
        puts "FINAL net [$net getName] renamed after its port $name"
        $net rename $name
    }
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
