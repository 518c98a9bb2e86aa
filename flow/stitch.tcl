# Scan flops are stitched by their globally placed locations. Sixteen chains run on clk and
# the last one on reg_clk. A flop belongs to the clock port that its clock pin reaches through
# clock gates, buffers and inverters.
set block [ord::get_db_block]
set core_chains 16

proc clock_port_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# FLOPS BY CLOCK
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port_of $clock_net]}]
    set location [$inst getLocation]
    set entry [list $inst [lindex $location 0] [lindex $location 1]]
    switch -- $port {
        clk { lappend core_flops $entry }
        reg_clk { lappend port_flops $entry }
        default { error "stitch: [$inst getName] is clocked by no clock port" }
    }
}

# CHAIN ORDER
# The clk flops are cut into sixteen strips of equal count from west to east. Each chain goes
# north through the west half of its strip and comes back south through the east half, so
# both of its ends lie near the scan ports on the south edge.
proc u_turn {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [u_turn [lrange $core_flops $first $last]]
}
lappend chains [u_turn $port_flops]

# STITCH
# A chain must not end on a synchronizer's first stage, which would then drive a scan output
# straight from a crossing, nor on a flop that already drives a port. The last flop that is
# neither moves to the end of the chain.
proc may_end_chain {flop} {
    set net [[$flop findITerm Q] getNet]
    expr {![string match *first_stage* [$flop getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}
}

set index 0
foreach chain $chains {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {[may_end_chain [lindex $chain $last]]} {
            break
        }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set input_port [$block findBTerm "scan_in\[$index\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input_port connect $net
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm Q] connect $net
        }
    }

    # The scan output leaves the tie that held it low, and the tie's buffer goes with it.
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output_port getNet]
    $output_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set driver [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tie_net
    }
    $output_port connect $net

    puts "PLACE scan chain $index: [llength $chain] flops"
    incr index
}
