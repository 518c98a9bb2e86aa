read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set top $::env(DESIGN_TOP)

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, so the chip routes
# over the block only on TopMetal2. Pins and supply straps keep their own shapes.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# NETLISTS
# Physical cells are found by their LEF class: fill and decap (spacer), antenna diodes,
# well taps and end caps. They carry no logic, so the logic netlist leaves them out.
set physical_masters {}
set physical_count 0
set instance_count 0
set open_pins 0
foreach inst [$block getInsts] {
    incr instance_count
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical_count
        dict incr physical_masters [$master getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
write_verilog $::env(VIEW_NETLIST)
write_verilog -remove_cells [dict keys $physical_masters] $::env(VIEW_LOGIC_NETLIST)

# PINS
# One line for each pin shape: name, direction, use, side, layer and box in microns. The
# read-back holds the abstract to this list.
proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc side_of {box die} {
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

set pins [open $::env(VIEW_PINS) w]
puts $pins "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set signal_ports 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    set use [string tolower [$bterm getSigType]]
    if {$use eq "signal"} {
        incr signal_ports
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {$use eq "signal" ? [side_of $box $die] : "grid"}]
            puts $pins [list pin $name [string tolower [$bterm getIoType]] $use $side \
                [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
close $pins

set figures [open $::env(VIEW_FIGURES) w]
puts $figures "instances $instance_count"
puts $figures "physical_cells $physical_count"
puts $figures "signal_ports $signal_ports"
puts $figures "open_signal_pins $open_pins"
dict for {name count} $physical_masters {
    puts $figures "physical $name $count"
}
close $figures
puts [format "VIEWS abstract, netlists and pin list of %s: %d instances, %d of them physical cells, %d signal ports" \
    $top $instance_count $physical_count $signal_ports]
