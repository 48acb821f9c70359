# Checks that stop the flow; each one raises an error on the first fault class it finds

# Every warning while the constraints are read means an object that matched nothing.
proc read_constraints {file} {
    with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    set faults [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
    if {[llength $faults]} {
        error "constraints $file: [llength $faults] warnings, first: [lindex $faults 0]"
    }
}

# Reserved input bits that the RTL never reads, so synthesis leaves their ports
# without a load. They keep their input delays like the rest of their bus. Once the
# delays carry a -reference_pin after the tree, the layout tool's check_setup lists
# such ports as unconstrained endpoints (OpenROAD's does not), so they are accepted
# there, by name and only while they have no load.
set ::unread_inputs {csr_tag[30] csr_tag[31]}

# check_setup is silent only when every endpoint is constrained and every clock reaches its registers.
proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    puts -nonewline $text
    set block [ord::get_db_block]
    set faults {}
    set unread {}
    set lines [split [string trim $text] "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
            if {$line ne ""} {
                lappend faults $line
            }
            continue
        }
        while {[regexp {^\s+(\S+)$} [lindex $lines $index+1] -> name]} {
            incr index
            set bterm [$block findBTerm $name]
            if {$name in $::unread_inputs && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
                lappend unread $name
            } else {
                lappend faults "unconstrained endpoint $name"
            }
        }
    }
    if {[llength $unread]} {
        puts "check_setup: unread reserved inputs [join $unread { }] have no load"
    }
    if {[llength $faults]} {
        error "check_setup reports faults, first: [lindex $faults 0]"
    }
}

# Signal pins of a placed macro as {layer x y}, with the centre in database units
proc macro_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set box [$iterm getBBox]
        lappend pins [list [$shape getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $pins
}

# track grids of a pin's own layer and of the next routing layer above it
proc pin_grids {layer} {
    set block [ord::get_db_block]
    set next [[$layer getUpperLayer] getUpperLayer]
    return [list [$block findTrackGrid $layer] [$block findTrackGrid $next]]
}

proc on_track {grid axis value} {
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lassign [$grid getGridPattern$axis $index] origin lines step
        if {$value >= $origin && ($value - $origin) % $step == 0 && ($value - $origin) / $step < $lines} {
            return 1
        }
    }
    return 0
}

# Pins whose centre misses a track of their own layer across its direction, or a
# track of the next layer along it
proc pins_off_tracks {inst} {
    set missed 0
    foreach pin [macro_pins $inst] {
        lassign $pin layer x y
        lassign [pin_grids $layer] own next
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set hit [expr {[on_track $own Y $y] && [on_track $next X $x]}]
        } else {
            set hit [expr {[on_track $own X $x] && [on_track $next Y $y]}]
        }
        if {!$hit} {
            incr missed
        }
    }
    return $missed
}

# Shapes of a supply via on one layer, as {x0 y0 x1 y1} in the design
proc via_shapes {box layer} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    lassign [$box getViaXY] x y
    set shapes {}
    foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
            lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
    }
    return $shapes
}

proc macro_faults {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach {master count} {fakeram_256x128 4 fakeregfile_64x64 4} {
        set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
        if {$found != $count} {
            lappend faults "$found instances of $master, $count expected"
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set missed [pins_off_tracks $inst]
        if {$missed} {
            lappend faults "$name has $missed pins off the routing tracks"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

proc check_macros {} {
    set faults [macro_faults]
    foreach fault $faults {
        puts "macro: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults"
    }
}

# Every supply pin of every instance must sit on a net of its own kind, and each
# supply net must be one piece. Before legal placement only the grid is checked.
proc check_supplies {{legal 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts "supply pin not connected: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected"
    }
    set grid_only [expr {$legal ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$grid_only
    check_power_grid -net VSS {*}$grid_only
}

# The floorplan's regions, found from the placed macros: the macro field with its pin
# channels, the west and east columns beside it and the north row above it.
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [$core xMax]
    set right [$core xMin]
    set top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    return [list \
        north [list [$core xMin] $top [$core xMax] [$core yMax]] \
        west [list [$core xMin] [$core yMin] $left $top] \
        field [list $left [$core yMin] $right $top] \
        east [list $right [$core yMin] [$core xMax] $top]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {double($width) * $height}]
}

# Share of each region's free rows that standard cells (taps included) take, in percent
proc region_utilisation {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set result {}
    foreach {name box} [floorplan_regions] {
        set free 0.0
        foreach row $rows {
            set free [expr {$free + [overlap $row $box]}]
        }
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            set used [expr {$used + [overlap [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] $box]}]
        }
        dict set result $name [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    }
    return $result
}

# Cells by threshold voltage, taps, fill and decaps aside, printed after every stage that
# can change flavours. The stage fails if SLVT passes the specification's 35% of cells.
proc check_vt_share {stage} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    puts [format "threshold voltages after %s: RVT %d, LVT %d, SLVT %d of %d cells, SLVT %.1f%% (limit 35%%)" \
        $stage [dict get $counts R] [dict get $counts L] [dict get $counts SL] $cells $share]
    if {$cells == 0 || $share > 35.0} {
        error "threshold voltages after $stage: SLVT share [format %.1f $share]% of $cells cells, over 35%"
    }
}

# Hold on input ports at the fast corner, taken as sign-off takes it. Sign-off loads one
# corner a session, and its port delays count from the register nearest that corner's
# mean clock arrival. With both corners loaded the constraints take one register for
# both, whose fast-corner latency lay 11 ps after the fast mean on the first 1 GHz
# layout, so the flow read input hold 11 ps better than sign-off (pass-through inputs
# at -0.6 ps there against +12 here). The minimum input delays on core_clk move
# earlier by that gap, before each hold repair; nothing changes when the gap is negative.
proc fast_reference_gap {} {
    set reference [lindex $::core [expr {[lsearch -exact $::core -reference_pin] + 1}]]
    with_output_to_variable text {report_arrival -scene fast -digits 6 $reference}
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no fast-corner clock arrival at the reference [get_full_name $reference]"
    }
    set latency [expr {($early + $late) / 2}]
    set mean [mean_clock_arrival core_clk fast]
    return [list [get_full_name $reference] $latency $mean [expr {$latency - $mean}]]
}

proc align_fast_port_reference {} {
    if {[lsearch -exact $::core -reference_pin] < 0} {
        error "the port delays have no reference register yet"
    }
    lassign [fast_reference_gap] name latency mean gap
    set inputs [concat $::stream_inputs $::pass_inputs $::scan_inputs]
    if {$gap > 0} {
        set_input_delay {*}$::core -min [expr {-$gap}] $inputs
    }
    puts [format "fast-corner port reference %s at %.1f ps, fast mean %.1f ps: minimum input delay %.1f ps on %d inputs" \
        $name $latency $mean [expr {$gap > 0 ? -$gap : 0.0}] [llength $inputs]]
}
