set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set_dont_use $::env(PNR_DONT_USE)

# WIRES
source $::env(RC_FILE)

# Write a report to the stage's report folder.
proc write_report {name command} {
    file mkdir $::env(REPORT_DIR)
    uplevel 1 [list with_output_to_variable ::report_text $command]
    set text $::report_text
    set file [open [file join $::env(REPORT_DIR) $name] w]
    puts $file $text
    close $file
    return $text
}
