source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The slow corner takes the extracted capacitance at 112% and the fast corner at 88%, for
# maximum and minimum RC.
if {[info exists ::env(STAGE_SPEF)]} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [file join $::env(REPORT_DIR) ${stage}_${::env(SIGNOFF_MODE)}_${corner}.spef]
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(STAGE_SPEF) > $spef
        read_spef -corner $corner $spef
        file delete $spef
    }
} else {
    estimate_parasitics -placement
}
set mode $::env(SIGNOFF_MODE)
set corners {slow fast}

# PATHS
foreach corner $corners {
    write_report ${stage}_${mode}_${corner}_setup.rpt {
        report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout}
    }
    write_report ${stage}_${mode}_${corner}_hold.rpt {
        report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout}
    }
}
write_report ${stage}_${mode}_limits.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report ${stage}_${mode}_clocks.rpt {
    report_clock_latency
    report_clock_skew -setup
    report_clock_skew -hold
}

# NEAR PATHS BY UNIT
set near_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
write_unit_report ${stage}_${mode}_units.rpt $near_paths
set near_paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1]
write_unit_report ${stage}_${mode}_hold_units.rpt $near_paths

# SLACK BY CORNER
# The worst slack and the sum of the misses, one path for each endpoint.
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    list $worst $total [llength $paths]
}

set figures [open $::env(REPORT_DIR)/${stage}_${mode}.figures w]
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        lassign [corner_slack $corner $side] worst total count
        puts $figures [format "%s_slack_%s_ns %.3f" $check $corner $worst]
        puts $figures [format "%s_tns_%s_ns %.3f" $check $corner $total]
        puts $figures "${check}_late_endpoints_$corner $count"
        puts [format "REPORT %s %s %s %.3f ns, TNS %.2f ns over %d endpoints" $mode $corner $check $worst $total $count]
    }
}

# SCAN ENABLE
# Shift mode times scan_en into every scan flop and clock gate, at the shift period.
if {$mode eq "shift"} {
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner -sort_by_slack] 0]
            if {$path eq ""} {
                error "report_stage: no timed path from scan_en at the $corner corner"
            }
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $figures [format "scan_en_%s_slack_%s_ns %.3f" $check $corner $slack]
            puts [format "REPORT %s %s scan_en %s %.3f ns at %s" $mode $corner $check $slack $endpoint]
        }
    }
}

# CLOCK LATENCY
# Insertion delay at each register clock pin, midway between its early and late arrival so
# that the derates cancel. Clock gates are no sinks, and the SRAMs are counted apart from the
# flops.
proc sink_latencies {clock corner} {
    set flops {}
    set memories {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match *lgcp* [get_property $cell ref_name]]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
        if {[$master isBlock]} {
            lappend memories [expr {($early + $late) / 2}]
        } else {
            lappend flops [expr {($early + $late) / 2}]
        }
    }
    list $flops $memories
}

proc spread {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    set values [lsort -real $values]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

foreach clock {clk reg_clk} {
    foreach corner $corners {
        lassign [sink_latencies $clock $corner] flops memories
        lassign [spread $flops] least mean most
        puts $figures [format "%s_%s_latency_ns %.3f %.3f %.3f" $clock $corner $least $mean $most]
        puts $figures [format "%s_%s_skew_ns %.3f" $clock $corner [expr {$most - $least}]]
        puts $figures "${clock}_${corner}_flops [llength $flops]"
        puts [format "REPORT %s %s %s latency %.3f / %.3f / %.3f ns over %d flops, skew %.3f ns" \
            $mode $clock $corner $least $mean $most [llength $flops] [expr {$most - $least}]]
        if {[llength $memories]} {
            lassign [spread $memories] least mean most
            puts $figures [format "%s_%s_sram_latency_ns %.3f %.3f %.3f" $clock $corner $least $mean $most]
            puts $figures "${clock}_${corner}_sram_pins [llength $memories]"
            puts [format "REPORT %s %s %s SRAM latency %.3f / %.3f / %.3f ns over %d pins" \
                $mode $clock $corner $least $mean $most [llength $memories]]
        }
    }
}

# UNCONSTRAINED ENDPOINTS
# An input port that nothing reads (reg_wdata[31]) is listed too, and is not counted.
with_output_to_variable checks { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [lrange [split $checks "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        continue
    }
    incr unconstrained
}
write_report ${stage}_${mode}_unconstrained.rpt { puts $checks }
puts $figures "unconstrained_endpoints $unconstrained"

# AREA AND CELLS
# Cells are counted by the names that the tree, the repairs and synthesis give them. Fill
# cells are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
array set kinds {tree 0 hold 0 repair 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- [$inst getName] {
        {^clkbuf_|^clkload} { incr kinds(tree) }
        {^hold} { incr kinds(hold) }
        {^(rebuffer|split|gate|place|wire|max_length|max_cap|input|output|load_slew|fanout)\d+} { incr kinds(repair) }
        default { incr kinds(other) }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach kind {tree hold repair other} {
    puts $figures "${kind}_cells $kinds($kind)"
}
close $figures
puts [format "REPORT %s cells %.0f um2, %.1f%% of the core; %d tree, %d hold, %d repair and %d other cells" \
    $mode $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    $kinds(tree) $kinds(hold) $kinds(repair) $kinds(other)]
