read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(VIEW_CHECK_NETLIST)
link_design $::env(DESIGN_TOP)

set kind $::env(VIEW_CHECK_KIND)
set failures 0
proc fail {message} {
    puts "VIEWS FAIL $::kind netlist: $message"
    incr ::failures
}

# COUNTS
# The counts of the session that wrote the netlists, from the routed database.
set file [open $::env(VIEW_FIGURES)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
        set figure([lindex $line 0]) [lindex $line 1]
    }
}
close $file

set block [ord::get_db_block]
set instances 0
set physical 0
set open 0
foreach inst [$block getInsts] {
    incr instances
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
set ports [llength [$block getBTerms]]

if {$kind eq "logic"} {
    set expected_instances [expr {$figure(instances) - $figure(physical_cells)}]
    set expected_physical 0
} else {
    set expected_instances $figure(instances)
    set expected_physical $figure(physical_cells)
}
if {$instances != $expected_instances} {
    fail "$instances instances, the routed block has $expected_instances"
}
if {$physical != $expected_physical} {
    fail "$physical physical cells, $expected_physical expected"
}
if {$ports != $figure(signal_ports)} {
    fail "$ports ports, the routed block has $figure(signal_ports)"
}
if {$open != $figure(open_signal_pins)} {
    fail "$open logic cell pins on no net, the routed block has $figure(open_signal_pins)"
}

set summary [format "%s linked, %d instances (%d physical), %d ports, %d logic cell pins on no net" \
    [file tail $::env(VIEW_CHECK_NETLIST)] $instances $physical $ports $open]
if {$failures} {
    puts "VIEWS FAIL $kind netlist: $summary, $failures failures"
    exit 1
}
puts "VIEWS PASS $kind netlist: $summary"
