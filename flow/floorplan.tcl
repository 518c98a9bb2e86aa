source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops replace the plain ones right after the floorplan. A flop's scan twin is the
# cell of the same name with sdf in place of df (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1).
proc scan_twin {master} {
    if {![regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# AREA
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
    }
}

# OUTLINE
# The outline is fixed at the die that 66% utilization gives for the frozen design, with the
# core 40 um in from the die's edge on the site and row grid (specification, Floorplan).
set die_width 3215.04
set die_height 2143.26
set margin_x 40.32
set margin_y 41.58
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Signal layers share the cells' grid: 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal2 to Metal5; TopMetal1 carries the supply and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

puts [format "FLOORPLAN cells %.0f um2, scan flops %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% used by the scan netlist" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Each macro is found by its master and told apart by the index in its instance path:
# u_row0 to u_row9, u_ct0 to u_ct3, u_fifo0 to u_fifo3, and u_stats.
proc macros_of {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {[regexp -nocase -- $pattern $name -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $name $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: found [llength $found] instances of $master_name matching $pattern, expected $count"
    }
    lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] { lindex $entry 2 }
}

set rows [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist {u_row_?(\d+)} 10]
set tables [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist {u_ct_?(\d+)} 4]
set fifos [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist {u_fifo_?(\d+)} 4]
set stats [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist {u_stats()} 1]

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Places a macro with its lower left corner on the site grid next to x, y, rounded
# towards the free side (up or down in y, east or west in x) so that no gap shrinks below
# its setting, fixes it, and gives back the corner.
proc put_macro {inst x y orient {x_side east} {y_side up}} {
    global core_x core_y site_width row_height dbu
    set sites [expr {($x - $core_x) / $site_width}]
    set rows [expr {($y - $core_y) / $row_height}]
    set sites [expr {$x_side eq "east" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    set rows [expr {$y_side eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    set x [expr {$core_x + $sites * $site_width}]
    set y [expr {$core_y + $rows * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set apart [expr {2 * $halo}]

# The output FIFO lies along the south edge, pins up, flush with the east end. The
# register port's pins come in through the gap left at the west end.
set fifo_width [width_of [lindex $fifos 0]]
set fifo_height [height_of [lindex $fifos 0]]
set fifo_x $core_right
foreach fifo [lreverse $fifos] {
    set fifo_x [lindex [put_macro $fifo [expr {$fifo_x - $fifo_width}] $core_y MX west up] 0]
    set fifo_x [expr {$fifo_x - $apart}]
}
set port_gap [expr {$fifo_x + $apart - $core_x}]

# Two memory columns stand either side of the clusterer's strip. From the bottom up each
# holds a ROW pair, a CT pair, a ROW pair and one ROW facing the north band. A pair is R0
# over MX, pins facing across a channel, and every channel opens onto the strip at the
# column's inner edge. The east column stands off the core's east edge by a corridor of
# placeable rows, which carries the FIFO's read data north to the output register and
# takes the east ends of that column's channels.
set row_width [width_of [lindex $rows 0]]
set column_bottom [expr {$core_y + $fifo_height + $::env(FIFO_CHANNEL)}]
set east_inner [expr {$core_right - $::env(EAST_CORRIDOR) - $row_width}]
set west_inner [expr {$east_inner - $::env(CLUSTER_STRIP)}]

set channels {}
proc stack_column {macros inner side} {
    global column_bottom channel apart
    set y $column_bottom
    foreach {lower upper} $macros {
        set x [expr {$side eq "west" ? $inner - [width_of $lower] : $inner}]
        set y [expr {[lindex [put_macro $lower $x $y MX west] 1] + [height_of $lower]}]
        if {$upper eq ""} {
            break
        }
        set x [expr {$side eq "west" ? $inner - [width_of $upper] : $inner}]
        set channel_bottom $y
        set y [lindex [put_macro $upper $x [expr {$y + $channel}] R0 west] 1]
        lappend ::channels [list $inner $channel_bottom $y $side [expr {max([width_of $lower], [width_of $upper])}]]
        set y [expr {$y + [height_of $upper] + $apart}]
    }
    return $y
}
set west_top [stack_column [list [lindex $rows 3] [lindex $rows 2] [lindex $tables 1] [lindex $tables 0] \
    [lindex $rows 1] [lindex $rows 0] [lindex $rows 8]] $west_inner west]
set east_top [stack_column [list [lindex $rows 7] [lindex $rows 6] [lindex $tables 3] [lindex $tables 2] \
    [lindex $rows 5] [lindex $rows 4] [lindex $rows 9]] $east_inner east]
set column_top [expr {max($west_top, $east_top) - $apart}]

# STATS sits in the north-west corner, pins down towards the normalizer.
set stats [lindex $stats 0]
put_macro $stats $core_x [expr {$core_top - [height_of $stats]}] R0 east down

set west_left [expr {$west_inner - $row_width}]
set stats_right [expr {$core_x + [width_of $stats]}]
puts [format "FLOORPLAN DSP region %.0f um wide, north band %.0f um, register port gap %.0f um" \
    [expr {$west_left - $core_x}] [expr {$core_top - $column_top}] $port_gap]
if {$stats_right + $apart > $west_left} {
    error "floorplan: the core is too narrow to keep STATS clear of the west memory column"
}
# The north band keeps room for the output register and revision B's corridor.
if {$core_top - $column_top < 440} {
    error "floorplan: the north band is [expr {round($core_top - $column_top)}] um, under 440 um"
}

# HALOS
# Rows are cut round each macro, so that no cell sits against its pins or its supply straps.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# The SRAM channels carry every pin's wire out to the clusterer's strip, so the global routes
# overflow at their mouths once cells crowd in. A soft blockage over each channel and a
# stretch of the core beyond both ends keeps the global placer out, while the capture flops,
# tie cells and pin buffers are placed there by hand and legalized. A partial blockage kept
# every cell out, capture flops too, which then stood on the far side of their SRAM.
set mouth $::env(CHANNEL_MOUTH)
foreach channel $channels {
    lassign $channel inner bottom top side width
    if {$side eq "west"} {
        set x0 [expr {max($core_x, $inner - $width - $mouth)}]
        set x1 [expr {$inner + $mouth}]
    } else {
        set x0 [expr {$inner - $mouth}]
        set x1 [expr {min($core_right, $inner + $width + $mouth)}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# EAST CORRIDOR
# The corridor carries the output FIFO's 128 data wires north to the cand_* pins. Cells that
# the placer spread into it left those wires too few tracks, so a soft blockage keeps the
# global placer out, while the legalizer may still put port buffers and capture flops there.
set corridor [odb::dbBlockage_create $block [expr {round(($east_inner + $row_width) * $dbu)}] \
    [expr {round($column_bottom * $dbu)}] [expr {round($core_right * $dbu)}] [expr {round($column_top * $dbu)}]]
$corridor setSoft

# NORTH BAND EAST OF THE REGISTER
# Spread over the whole north band, the label map put some hundreds of wires from its east
# part west over the east column's inner corner into the strip, the worst overflow of global
# routing in the first layouts of v1.2. A soft blockage keeps the global placer out of the
# band east of the output register, so the label map stands west of it, over the strip and
# the west column, and the band there carries the FIFO's read data and the candidate wires.
set band_east [expr {2 * $die_width / 3 + $::env(OUTPUT_REGISTER_WIDTH) / 2}]
set band_blockage [odb::dbBlockage_create $block [expr {round($band_east * $dbu)}] [expr {round($column_top * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($core_top - $::env(STUB_STRIP_EAST)) * $dbu)}]]
$band_blockage setSoft

# STUB STRIP
# A strip along the north edge, from the middle third's west end to the output register,
# holds no cells but the candidate port buffers (placement), so that revision B's wires from
# the register to its pins there pass no cell and no clock leaf. East of the register the
# strip runs on to the core's east edge, deeper, and holds revision A's candidate pins, so
# that A's wires from the port buffers to its pins run in it too. Revision A's candidate
# wires crossed the label map's clock nets in the north band before: each trunk net lost up
# to 8 fF of crossing capacitance when revision B took them away, and the label map's
# clocks arrived up to 17 ps earlier.
set register_east [expr {2 * $die_width / 3 + $::env(OUTPUT_REGISTER_WIDTH) / 2}]
set strip_box [list [expr {round($die_width / 3 * $dbu)}] [expr {round(($core_top - $::env(STUB_STRIP)) * $dbu)}] \
    [expr {round($register_east * $dbu)}] [expr {round($core_top * $dbu)}]]
odb::dbBlockage_create $block {*}$strip_box
set strip_east_box [list [expr {round($register_east * $dbu)}] [expr {round(($core_top - $::env(STUB_STRIP_EAST)) * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
odb::dbBlockage_create $block {*}$strip_east_box

# PINS
# Dedisperser input over the middle of the west edge, candidates over the north band's
# stretch of the east edge, and register port, clock, reset and test through the gap at
# the west end of the south edge.
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
set west_pins [ports_like {dd_*}]
set east_pins [ports_like {cand_*}]
set south_pins [ports_like {reg_* clk rst_n test_mode scan_en scan_in* scan_out*}]

set west_low [expr {$die_height / 3}]
set west_high [expr {2 * $die_height / 3}]
set east_low [expr {$column_top + $halo}]
set east_high [expr {$die_height - $margin_y}]
set south_low $margin_x
set south_high [expr {$margin_x + $port_gap}]
if {$south_high - $south_low < [llength $south_pins] * 1.0} {
    error "floorplan: the register port gap of $port_gap um is too narrow for [llength $south_pins] pins"
}

set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high
# Packed at two tracks, the candidate pins overflowed the Metal3 tracks in front of them.
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $margin_x -min_distance $::env(PIN_SPACING)

# The candidate pins then move into the east part of the stub strip: from its top down in
# name order, on Metal3 and Metal5 by turns, one track apart, so that each layer has a pin
# every second track, in front of a strip that no cell uses. Each pin takes the size of the
# Metal3 pins that the pin placer made.
set pin_size {}
set metal3 [[ord::get_db_tech] findLayer Metal3]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $metal3 && ![llength $pin_size]} {
                set pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
            }
        }
    }
}
if {![llength $pin_size]} {
    error "floorplan: no pin on Metal3 to take the candidate pins' size from"
}
lassign [[$block findTrackGrid $metal3] getGridPatternY 0] track_origin track_count track_step
set pin_x [expr {$die_width - [lindex $pin_size 0] / 2}]
set first_track [expr {int(floor((($core_top - 2.0) * $dbu - $track_origin) / $track_step))}]
set slot 0
foreach name $east_pins {
    set y [expr {double($track_origin + ($first_track - $slot) * $track_step) / $dbu}]
    set layer [expr {$slot % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $pin_x $y] -pin_size $pin_size
    incr slot
}
set lowest_pin [expr {double($track_origin + ($first_track - $slot + 1) * $track_step) / $dbu}]
if {$lowest_pin < $core_top - $::env(STUB_STRIP_EAST) + 2.0} {
    error "floorplan: the candidate pins reach down to $lowest_pin um, below the stub strip"
}
puts [format "FLOORPLAN %d candidate pins on the east edge from y = %.2f to %.2f um" $slot $lowest_pin \
    [expr {double($track_origin + $first_track * $track_step) / $dbu}]]

# SCAN AND POWER
source [file join [file dirname [info script]] scan.tcl]

# OUTPUT REGISTER
# The output stage of the candidate FIFO (output register, skid buffer and the flop that
# takes cand_ready) is kept in the north band at the east end of the north edge's middle
# third. Revision A reaches its east pins through the band from there, and revision B's
# pins on the middle third lie right above it. The FIFO's read data comes up the east
# corridor in one cycle. The group is made after the scan swap, which makes each flop anew.
set third_east [expr {2 * $die_width / 3}]
set register_box [list [expr {$third_east - $::env(OUTPUT_REGISTER_WIDTH) / 2}] \
    [expr {$core_top - $::env(STUB_STRIP) - $::env(OUTPUT_REGISTER_HEIGHT)}] \
    [expr {$third_east + $::env(OUTPUT_REGISTER_WIDTH) / 2}] [expr {$core_top - $::env(STUB_STRIP)}]]
set register_region [odb::dbRegion_create $block output_register]
odb::dbBox_create $register_region {*}[lmap value $register_box { expr {round($value * $dbu)} }]
set register_group [odb::dbGroup_create $register_region output_register]
set register_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^u_output_fifo\.(out_data|out_valid|skid_data|skid_valid|sent)\\?[\[$]} [$inst getName]]} {
        $register_group addInst $inst
        incr register_flops
    }
}
if {$register_flops != 259} {
    error "floorplan: found $register_flops flops of the output stage, expected 259"
}
puts [format "FLOORPLAN output register: %d flops in (%.0f, %.0f) to (%.0f, %.0f) um" $register_flops {*}$register_box]

source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(FLOORPLAN_DB)
write_def $::env(FLOORPLAN_DEF)

# The settings that the layout check holds the floorplan to.
set settings [open $::env(FLOORPLAN_SETTINGS) w]
puts $settings "set core_utilization $::env(CORE_UTILIZATION)"
puts $settings "set core_margin $::env(CORE_MARGIN)"
puts $settings "set max_signal_layer Metal5"
puts $settings "set macro_halo $halo"
puts $settings "set macro_channel $channel"
close $settings
