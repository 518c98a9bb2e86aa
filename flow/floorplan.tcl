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
# The core holds the routed cells of the closing run and the SRAMs at 66%, the die is 3:2
# and the core stands 40 um in from its edge (specification, Floorplan). Core width and
# height are whole sites and rows, and the margins too.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_goal [expr {($::env(ROUTED_CELL_AREA) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# (1.5 h - 2 margin_x) (h - 2 margin_y) = core area, for the die's height h
set quad_b [expr {-(1.5 * 2 * $margin_y + 2 * $margin_x)}]
set quad_c [expr {4 * $margin_x * $margin_y - $core_goal}]
set die_goal_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4 * 1.5 * $quad_c)) / (2 * 1.5)}]
set core_rows [expr {round(($die_goal_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_goal / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width / $die_height - 1.5) > 0.01} {
    error "floorplan: the die of $die_width x $die_height um is not 3:2"
}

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
set apart [expr {2 * $halo}]

# Two memory columns stand either side of the clusterer's strip, from the core's south edge
# up. A pair is one macro MX under one R0, pins facing across a channel that opens onto the
# strip at the column's inner edge. The west column holds the ROW pairs 3 and 2, the CT pair
# 1 and 0, and the ROW pairs 1 and 0, 8 and 9. The east column stands flush with the core's
# east edge and holds the ROW pairs 7 and 6, the CT pair 3 and 2 and the ROW pair 5 and 4,
# and above them the output FIFO in two pairs, 3 and 2, 1 and 0, east-aligned, whose
# channels open west towards the output register at the east end of the north edge's
# middle third.
set row_width [width_of [lindex $rows 0]]
set east_inner [expr {$core_right - $row_width}]
set west_inner [expr {$east_inner - $::env(CLUSTER_STRIP)}]

set channels {}
# Each pair stands on its column's outer edge, so that the two-port macros' 81 um of shorter
# width opens onto the strip in both columns, and the wires out of their channels turn there
# before they meet the strip's own north-south wires.
proc stack_pairs {macros inner side y channel} {
    global apart core_right row_width
    foreach {lower upper} $macros {
        set width [expr {max([width_of $lower], [width_of $upper])}]
        set x [expr {$side eq "west" ? $inner - $row_width : $core_right - $width}]
        set channel_bottom [expr {[lindex [put_macro $lower $x $y MX west] 1] + [height_of $lower]}]
        set channel_top [lindex [put_macro $upper $x [expr {$channel_bottom + $channel}] R0 west] 1]
        lappend ::channels [list [expr {$side eq "west" ? $x + $width : $x}] $channel_bottom $channel_top $side $width]
        set y [expr {$channel_top + [height_of $upper] + $apart}]
    }
    return $y
}
proc pair_height {macro channel} {
    global row_height
    # the upper macro's corner goes up to the next row, and the next pair's too
    expr {2 * [height_of $macro] + $channel + 2 * $row_height}
}
set row_channel $::env(MACRO_CHANNEL)
set table_channel $::env(TABLE_CHANNEL)
set fifo_channel $::env(FIFO_CHANNEL)

set y [stack_pairs [list [lindex $rows 3] [lindex $rows 2]] $west_inner west $core_y $row_channel]
set y [stack_pairs [list [lindex $tables 1] [lindex $tables 0]] $west_inner west $y $table_channel]
set west_top [stack_pairs [list [lindex $rows 1] [lindex $rows 0] [lindex $rows 8] [lindex $rows 9]] $west_inner west $y $row_channel]

# The east column hangs from the strip along the north edge, so that no placeable rows lie
# east of the output register above the FIFO, and the room that the column leaves lies on
# the south edge, at the strip's south end.
set east_height [expr {2 * [pair_height [lindex $rows 0] $row_channel] + [pair_height [lindex $tables 0] $table_channel] \
    + 2 * [pair_height [lindex $fifos 0] $fifo_channel] + 4 * $apart}]
set east_bottom [expr {$core_top - $::env(STUB_STRIP_EAST) - $halo - $east_height}]
set east_bottom [expr {$core_y + floor(($east_bottom - $core_y) / $row_height) * $row_height}]
if {$east_bottom < $core_y} {
    error "floorplan: the east column is taller than the core"
}
set y [stack_pairs [list [lindex $rows 7] [lindex $rows 6]] $east_inner east $east_bottom $row_channel]
set y [stack_pairs [list [lindex $tables 3] [lindex $tables 2]] $east_inner east $y $table_channel]
set y [stack_pairs [list [lindex $rows 5] [lindex $rows 4]] $east_inner east $y $row_channel]
set east_top [stack_pairs [list [lindex $fifos 3] [lindex $fifos 2] [lindex $fifos 1] [lindex $fifos 0]] $east_inner east $y $fifo_channel]

# The rounding left the column short of the strip. It moves up by the whole rows between
# FIFO0's halo and the strip, so that no row is left east of the output register.
set lift [expr {floor(($core_top - $::env(STUB_STRIP_EAST) - $halo - ($east_top - $apart)) / $row_height + 1e-6) * $row_height}]
set lift_dbu [expr {round($lift * $dbu)}]
foreach inst [concat [lrange $rows 4 7] [lrange $tables 2 3] $fifos] {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $lift_dbu}]
    $inst setPlacementStatus FIRM
}
set east_top [expr {$east_top + $lift}]
set channels [lmap channel $channels {
    lassign $channel inner bottom top side width
    if {$side eq "east"} {
        list $inner [expr {$bottom + $lift}] [expr {$top + $lift}] $side $width
    } else {
        set channel
    }
}]
set fifo_inner [expr {$core_right - [width_of [lindex $fifos 0]]}]
set west_top [expr {$west_top - $apart}]
set east_top [expr {$east_top - $apart}]

# STATS sits in the north-west corner, pins down towards the normalizer.
set stats [lindex $stats 0]
put_macro $stats $core_x [expr {$core_top - [height_of $stats]}] R0 east down

set west_left [expr {$west_inner - $row_width}]
set stats_right [expr {$core_x + [width_of $stats]}]
puts [format "FLOORPLAN DSP region %.0f um wide, north band %.0f um over the west column, %.0f um over the east column" \
    [expr {$west_left - $core_x}] [expr {$core_top - $west_top}] [expr {$core_top - $east_top}]]
if {$stats_right + $apart > $west_left} {
    error "floorplan: the core is too narrow to keep STATS clear of the west memory column"
}
# The north band keeps room for the output register and revision B's corridor.
if {$core_top - $west_top < 440} {
    error "floorplan: the north band is [expr {round($core_top - $west_top)}] um, under 440 um"
}
if {$core_top - $east_top < $::env(STUB_STRIP_EAST) + $halo} {
    error "floorplan: the output FIFO reaches into the strip along the north edge"
}
if {$fifo_inner < 2 * $die_width / 3 + $::env(OUTPUT_REGISTER_WIDTH) / 2} {
    error "floorplan: the output FIFO reaches west of the output register's east end"
}

# HALOS
# Rows are cut round each macro, so that no cell sits against its pins or its supply straps.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# The SRAM channels carry every pin's wire out to the strip between the columns, so the
# global routes overflow at their mouths once cells crowd in. A soft blockage over each
# channel and CHANNEL_MOUTH of the core beyond its inner end keeps the global placer out,
# while the capture flops, tie cells and pin buffers are placed there by hand and legalized.
# The outer ends open onto no logic of the SRAMs, so they get no mouth. A partial blockage
# kept every cell out, capture flops too, which then stood on the far side of their SRAM.
set mouth $::env(CHANNEL_MOUTH)
set blocked_area 0.0
foreach channel $channels {
    lassign $channel inner bottom top side width
    if {$side eq "west"} {
        set x0 [expr {$inner - $width}]
        set x1 [expr {$inner + $mouth}]
    } else {
        set x0 [expr {$inner - $mouth}]
        set x1 [expr {min($core_right, $inner + $width)}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
    set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($top - $bottom)}]
    puts [format "FLOORPLAN channel (%.0f, %.0f) to (%.0f, %.0f) um, %.0f um high" $x0 $bottom $x1 $top [expr {$top - $bottom}]]
}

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
set blocked_area [expr {$blocked_area + double([lindex $strip_box 2] - [lindex $strip_box 0]) * ([lindex $strip_box 3] - [lindex $strip_box 1]) / $dbu / $dbu}]
set strip_east_box [list [expr {round($register_east * $dbu)}] [expr {round(($core_top - $::env(STUB_STRIP_EAST)) * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
odb::dbBlockage_create $block {*}$strip_east_box
set blocked_area [expr {$blocked_area + double([lindex $strip_east_box 2] - [lindex $strip_east_box 0]) * ([lindex $strip_east_box 3] - [lindex $strip_east_box 1]) / $dbu / $dbu}]
puts [format "FLOORPLAN placement blockages %.0f um2, %.1f%% of the core" $blocked_area [expr {100 * $blocked_area / ($core_width * $core_height)}]]

# PINS
# Dedisperser input over the middle of the west edge, candidates over the north band's
# stretch of the east edge, and register port, clock, reset and test over the west end of
# the south edge, under the register port's logic.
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
# The candidate pins take this stretch only until they move into the stub strip below.
set east_low [expr {$core_top - 440}]
set east_high [expr {$die_height - $margin_y}]
set south_low $margin_x
set south_high [expr {$margin_x + $::env(SOUTH_PIN_STRETCH)}]
if {$south_high - $south_low < [llength $south_pins] * 1.0} {
    error "floorplan: the south pin stretch of $::env(SOUTH_PIN_STRETCH) um is too narrow for [llength $south_pins] pins"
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
# pins on the middle third lie right above it. The FIFO's read data comes west from the
# capture flops in its channels in one cycle. The group is made after the scan swap, which
# makes each flop anew.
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

# S/N DIVIDER OUTPUT
# The divider's output buffer drives the hit stream into the clusterer's own logic at the
# strip's south end. It is kept in the south-east corner of the DSP region, which fixes the
# chain's direction: without it the placer may turn the chain round, with the divider under
# STATS, and then pulls the clusterer north, away from its memories.
set divider_right [expr {$west_left - $halo}]
set divider_box [list [expr {$divider_right - $::env(DIVIDER_OUTPUT_WIDTH)}] $core_y $divider_right \
    [expr {$core_y + $::env(DIVIDER_OUTPUT_HEIGHT)}]]
set divider_region [odb::dbRegion_create $block snr_output]
odb::dbBox_create $divider_region {*}[lmap value $divider_box { expr {round($value * $dbu)} }]
set divider_group [odb::dbGroup_create $divider_region snr_output]
set divider_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^u_dsp\.u_snr_divide\.(head|spare)\\?[\[$]} [$inst getName]]} {
        $divider_group addInst $inst
        incr divider_flops
    }
}
if {$divider_flops != 158} {
    error "floorplan: found $divider_flops flops of the S/N divider's output buffer, expected 158"
}
puts [format "FLOORPLAN S/N divider output: %d flops in (%.0f, %.0f) to (%.0f, %.0f) um" $divider_flops {*}$divider_box]

source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(FLOORPLAN_DB)
write_def $::env(FLOORPLAN_DEF)

# The settings that the layout check holds the floorplan to.
set settings [open $::env(FLOORPLAN_SETTINGS) w]
puts $settings "set core_utilization $::env(CORE_UTILIZATION)"
puts $settings "set core_margin $::env(CORE_MARGIN)"
puts $settings "set max_signal_layer Metal5"
puts $settings "set macro_halo $halo"
puts $settings "set macro_channel $row_channel"
close $settings
