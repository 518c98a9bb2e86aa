# The SRAMs' pins have tight limits (64 fF on an output, 0.38 to 0.6 ns of slew on an input),
# which the design repair leaves broken on some of them, behind weak or distant drivers. Each
# such pin gets a driver or a load of its own right in front of it, and the short net between
# them is held. Buffers on every pin crowded the pin edges past what global routing could take.
set block [ord::get_db_block]
set sram_buffer $::env(SRAM_PIN_BUFFER)
set pin_offset [ord::microns_to_dbu $::env(SRAM_PIN_OFFSET)]
set inserted 0

# A point SRAM_PIN_OFFSET from the macro's edge, in front of the pin.
proc front_of {macro iterm} {
    global pin_offset
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [pin_edge_y $macro $pin_offset]
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# PINS OVER THEIR LIMITS
set limited {}
foreach check {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$check -violators }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
            lappend limited $pin
        }
    }
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $limited $pin_name] < 0} {
            continue
        }
        if {[$net isDoNotTouch]} {
            puts "CTS SRAM pin $pin_name is on a held net [$net getName]"
            continue
        }
        if {[$iterm isOutputSignal]} {
            insert_buffer -buffer_cell $sram_buffer -net [get_nets [$net getName]] \
                -location [front_of $macro $iterm] -buffer_name sram_pin
        } else {
            insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $pin_name] \
                -location [front_of $macro $iterm] -buffer_name sram_pin
        }
        set_dont_touch [get_nets -of_objects [get_pins $pin_name]]
        incr inserted
    }
}
puts "CTS SRAM pin buffers: $inserted of [llength $limited] pins over their limits"
