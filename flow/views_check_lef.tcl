read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set top $::env(DESIGN_TOP)
set failures 0
proc fail {message} {
    puts "VIEWS FAIL lef: $message"
    incr ::failures
}

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "no macro $top in $::env(VIEW_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}

# PIN LIST
# Every shape of the routed block's pins, from the session that wrote the abstract.
set directions {}
set uses {}
set expected {}
set file [open $::env(VIEW_PINS)]
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        die {
            lassign [lrange $line 1 end] die_x0 die_y0 die_x1 die_y1
        }
        pin {
            lassign [lrange $line 1 end] name direction use side layer x0 y0 x1 y1
            dict set directions $name $direction
            dict set uses $name $use
            dict lappend expected $name [list $layer $x0 $y0 $x1 $y1]
        }
    }
}
close $file

# OUTLINE
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
    fail [format "outline %.3f x %.3f um, the routed die is %.3f x %.3f um" $width $height \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}

# PINS
# Each shape of a block pin must lie inside a shape of the abstract's pin on its layer.
proc covered {shapes box} {
    lassign $box layer x0 y0 x1 y1
    foreach shape $shapes {
        lassign $shape shape_layer sx0 sy0 sx1 sy1
        if {$shape_layer eq $layer && $sx0 <= $x0 + 0.001 && $sy0 <= $y0 + 0.001 &&
            $sx1 >= $x1 - 0.001 && $sy1 >= $y1 - 0.001} {
            return 1
        }
    }
    return 0
}

set pin_layers {}
set supply_shapes 0
dict for {name boxes} $expected {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "pin $name is missing"
        continue
    }
    set direction [dict get $directions $name]
    set use [dict get $uses $name]
    if {[string tolower [$mterm getIoType]] ne $direction} {
        fail "pin $name is [string tolower [$mterm getIoType]], the block's is $direction"
    }
    if {[string tolower [$mterm getSigType]] ne $use} {
        fail "pin $name is used as [string tolower [$mterm getSigType]], the block's as $use"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend shapes [list $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            dict set pin_layers $layer 1
        }
    }
    foreach box $boxes {
        if {![covered $shapes $box]} {
            fail "pin $name has no shape over [lindex $box 0] ([join [lrange $box 1 end] { }])"
        }
        if {$use ne "signal"} {
            incr supply_shapes
        }
    }
}
foreach mterm [$master getMTerms] {
    if {![dict exists $expected [$mterm getName]]} {
        fail "pin [$mterm getName] is not a pin of the block"
    }
}

# OBSTRUCTIONS
# Every routing layer up to the highest pin layer is closed, and the layers above it are
# left to the chip.
set closed {}
foreach box [$master getObstructions] {
    dict set closed [[$box getTechLayer] getName] 1
}
set highest 0
foreach layer [dict keys $pin_layers] {
    set highest [expr {max($highest, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}]
}
set free {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $highest && ![dict exists $closed $name]} {
        fail "no obstruction on $name"
    }
    if {[$layer getRoutingLevel] > $highest} {
        if {[dict exists $closed $name]} {
            fail "an obstruction on $name, which is left to the chip"
        }
        lappend free $name
    }
}

set summary [format "%s is %.3f x %.3f um with %d pins (%d supply shapes), obstructions on %s, %s free" \
    $top $width $height [dict size $expected] $supply_shapes [join [lsort [dict keys $closed]] {, }] [join $free {, }]]
if {$failures} {
    puts "VIEWS FAIL lef: $summary, $failures failures"
    exit 1
}
puts "VIEWS PASS lef: $summary"
