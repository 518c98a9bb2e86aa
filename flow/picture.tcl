read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# LAYOUT
save_image -width 1600 -display_option {{Layers/TopMetal1} false} $::env(PICTURE_DIR)/place.png
save_image -width 900 -display_option {{Layers/TopMetal1} false} $::env(PICTURE_DIR)/place_small.png

# CONGESTION
# The estimate (RUDY) needs no routes. Its bins are also written out, so that the clusterer
# core between the memory columns can be read as figures.
save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE_DIR)/congestion.png
gui::dump_heatmap RUDY $::env(PICTURE_DIR)/congestion.csv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_column [[$block findInst u_clusterer.u_row0.u_macro] getBBox]
set east_column [[$block findInst u_clusterer.u_row4.u_macro] getBBox]
set strip_left [expr {double([$west_column xMax]) / $dbu}]
set strip_right [expr {double([$east_column xMin]) / $dbu}]
set strip_bottom [expr {double([[[$block findInst u_clusterer.u_row3.u_macro] getBBox] yMin]) / $dbu}]
set strip_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]

set total 0.0
set bins 0
set worst 0.0
set over 0
set heatmap [open $::env(PICTURE_DIR)/congestion.csv]
gets $heatmap
while {[gets $heatmap line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < $strip_left || $x > $strip_right || $y < $strip_bottom || $y > $strip_top} {
        continue
    }
    set total [expr {$total + $value}]
    incr bins
    set worst [expr {max($worst, $value)}]
    if {$value > 100.0} {
        incr over
    }
}
close $heatmap
puts [format "PICTURE clusterer core %.0f..%.0f x %.0f..%.0f um: RUDY mean %.0f%%, worst %.0f%%, %d of %d bins over 100%%" \
    $strip_left $strip_right $strip_bottom $strip_top [expr {$bins ? $total / $bins : 0}] $worst $over $bins]
