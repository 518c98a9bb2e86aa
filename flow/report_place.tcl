source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set mode $::env(SIGNOFF_MODE)

# PATHS
write_report 3_place_${mode}_setup.rpt {
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout}
}
write_report 3_place_${mode}_hold.rpt {
    report_checks -path_delay min -corner fast -group_path_count 10
}
write_report 3_place_${mode}_limits.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# NEAR PATHS BY UNIT
# Paths within 0.5 ns of their limit are counted, so that a placement that meets timing
# still shows where it is tight.
set near_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
set late_paths {}
foreach path $near_paths {
    if {[get_property $path slack] < 0} {
        lappend late_paths $path
    }
}
write_unit_report 3_place_${mode}_units.rpt $near_paths

# FIGURES
set setup_slack [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
with_output_to_variable checks { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $checks -> unconstrained
write_report 3_place_${mode}_unconstrained.rpt { puts $checks }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set plain_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
        incr plain_cells
    }
}

set figures [open $::env(REPORT_DIR)/3_place_${mode}.figures w]
puts $figures [format "setup_slack_ns %.3f" [expr {$setup_slack * 1e9}]]
puts $figures [format "setup_tns_ns %.3f" [expr {$setup_tns * 1e9}]]
puts $figures [format "hold_slack_ns %.3f" [expr {$hold_slack * 1e9}]]
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "late_endpoints [llength $late_paths]"
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures "cells $cells"
puts $figures "cells_without_buffers_and_ties $plain_cells"
close $figures
puts [format "REPORT %s setup %.3f ns, TNS %.1f ns over %d endpoints, hold %.3f ns, %d unconstrained endpoints" \
    $mode [expr {$setup_slack * 1e9}] [expr {$setup_tns * 1e9}] [llength $late_paths] [expr {$hold_slack * 1e9}] $unconstrained]
