source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

read_db $::env(PORTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extracted $::env(PORTS_SPEF)

set lines [port_slack_lines "PORTS $::env(SIGNOFF_MODE)"]
set file [open $::env(PORTS_REPORT) w]
puts $file [join $lines "\n"]
foreach {group ports direction} [port_groups] {
    puts $file ""
    with_output_to_variable text {
        report_checks -$direction $ports -path_delay max -corner slow -fields {slew cap fanout} -digits 3
    }
    puts $file $text
}
close $file
puts [join $lines "\n"]
