# Each corner is timed in a session of its own, so that no figure mixes the two corners.
set_thread_count $::env(THREADS)
set corner $::env(ARRIVAL_CORNER)
if {$corner ni {slow fast}} {
    error "clock arrival: unknown corner $corner"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

# The early and late arrival of the rising edge that clocks each pin.
set block [ord::get_db_block]
set output [open $::env(ARRIVAL_OUT) w]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock arrival: no rising clock edge reaches [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    puts $output [format "%s %s %s %s %s" [get_full_name $pin] $kind $clock $early $late]
    incr count
}
close $output
puts "ARRIVAL $corner: $count register clock pins written to $::env(ARRIVAL_OUT)"
