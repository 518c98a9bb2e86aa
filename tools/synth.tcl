# Synthesis with gatesyn. The Makefile passes every path and setting through the environment.
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner's cells come first, since the first library sets the units.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The technology LEF gives wires their real values, in place of the library's wire load model.
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# DESIGN RULES
# Registers keep their polarity and names, and none is dropped for being constant or equal
# to another, so that equivalence and the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every SRAM enters through its wrapper, so each array of the RTL is built of flip-flops;
# the hit queue alone holds 936 bits.
set_memory_limit 8192

# SOURCES
set sources {}
set include_dirs {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
        foreach dir [split [string trimright $dirs +] +] {
            lappend include_dirs -include $dir
        }
        continue
    }
    lappend sources $line
}
close $list
set parameters {}
if {[info exists ::env(WIDTH_COUNT)] && $::env(WIDTH_COUNT) ne ""} {
    lappend parameters -parameter WIDTH_COUNT=$::env(WIDTH_COUNT)
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$include_dirs {*}$sources

# The SDC keeps its layout-only settings out of synthesis when FLOW_STAGE says so.
set ::env(FLOW_STAGE) synthesis
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Clock gates of the source stay as written, even where an enable is constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
# The inner stages guide the equivalence checker from the RTL to the netlists of the flow.
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat > $::env(SYNTH_STAT)
report_design_area >> $::env(SYNTH_STAT)
write_netlist -flat $::env(SYNTH_NETLIST)
