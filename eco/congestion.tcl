# CONGESTION BY REGION
# The north band lies above the memory columns, and the east corridor between the east
# column and the core's east edge, above the FIFO row. Column macros stand more than a row
# away from the core's top and bottom edges.
proc eco_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    set column_top 0
    set column_right 0
    set bottom_row_top [$core yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] - [$core yMin] < $row_height} {
            set bottom_row_top [expr {max($bottom_row_top, [$box yMax])}]
        } elseif {[$core yMax] - [$box yMax] >= $row_height} {
            set column_top [expr {max($column_top, [$box yMax])}]
            set column_right [expr {max($column_right, [$box xMax])}]
        }
    }
    if {!$column_top} {
        error "congestion: no macro stands in a memory column"
    }
    dict create \
        "north band" [lmap value [list [$core xMin] $column_top [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
        "east corridor" [lmap value [list $column_right $bottom_row_top [$core xMax] $column_top] { expr {double($value) / $dbu} }]
}

# Overflowing gcell edges and tracks over capacity in each region, from a congestion report
# of the router, with the count of edges that carry one of the given nets.
proc region_overflow {report regions nets} {
    set file [open $report]
    set text [read $file]
    close $file
    set marked [dict create]
    foreach net $nets {
        dict set marked $net 1
    }
    set counts [dict create]
    dict for {name box} $regions {
        dict set counts $name {0 0 0}
    }
    set pattern {srcs: ([^\n]*)\n\s*comment: capacity:\d+ usage:\d+ congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
    foreach {match sources over x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set carries 0
        foreach source $sources {
            if {[dict exists $marked [string map {\\ {}} [string range $source 4 end]]]} {
                set carries 1
                break
            }
        }
        dict for {name box} $regions {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                lassign [dict get $counts $name] edges tracks with_nets
                dict set counts $name [list [incr edges] [incr tracks $over] [incr with_nets $carries]]
            }
        }
    }
    return $counts
}
