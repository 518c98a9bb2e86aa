# The antenna check of every net that ends on an SRAM input, with the worst ratio against its
# limit at an SRAM pin. The router's check writes only the nets that break a rule, so each net
# is checked alone and in full.
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set folder $::env(ANTENNA_DIR)
file mkdir $folder

# NETS INTO SRAM INPUTS
set nets {}
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] 1
        incr pins
    }
}

# CHECK AND PARSE
set worst {0 "" "" "" 0 0}
set seen 0
set index 0
foreach name [dict keys $nets] {
    set report [file join $folder net[incr index].rpt]
    check_antennas -net $name -verbose -report_file $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set layer ""
    set ratio ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} {
            set on_sram [string match RM_IHPSG13_* $master]
            incr seen $on_sram
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} {
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(([^)]+)\)} $line -> limit what] && $ratio ne ""} {
            if {$on_sram && $limit > 0 && ![string match *side* $what]} {
                set share [expr {$ratio / $limit}]
                if {$share > [lindex $worst 0]} {
                    set worst [list $share $name $pin $layer $ratio $limit]
                }
            }
            set ratio ""
        }
    }
}
if {$seen < $pins} {
    error "SRAM antenna: $seen SRAM pins reported of $pins"
}
lassign $worst share name pin layer ratio limit
puts [format "SRAM ANTENNA %d nets, %d SRAM input pins checked; worst %s on %s at %s: %.2f of %.2f (%.1f%%)" \
    [dict size $nets] $seen $name $pin $layer $ratio $limit [expr {100 * $share}]]
