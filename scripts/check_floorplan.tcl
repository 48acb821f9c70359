# Holds a DEF of the flow, and the flow's layer settings, to the floorplan and scan targets.
# CHECK_DEF names the design. CHECK_STAGE is "start" for the swapped netlist at the
# floorplan, where the utilisation is judged, or "placed" for everything else.

source flow/views.tcl
source flow/layers.tcl
source flow/checks.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline and starting utilisation
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$width / $height}]
if {abs($aspect - 1.6) > 0.01} {
    fault [format "outline %.2f x %.2f um is %.3f:1, not 1.6:1" $width $height $aspect]
} else {
    pass [format "outline %.2f x %.2f um, %.3f:1" $width $height $aspect]
}
if {$::env(CHECK_STAGE) eq "start"} {
    if {abs($utilisation - 54.0) > 1.0} {
        fault [format "utilisation at the start is %.1f %%, not 54 %%" $utilisation]
    } else {
        pass [format "utilisation at the start %.1f %% (cells %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]
    }
}

# macros: legal, R0 or MY only, store pairs flush with the core's south edge and facing
# their channel. The macros' pins go on the M4 tracks, which can move a macro up to one
# pitch off its edge.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
foreach text [macro_faults] {
    fault "macro: $text"
}
set store {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend store [list [[$inst getBBox] xMin] $inst]
    }
}
set store [lmap item [lsort -integer -index 0 $store] {lindex $item 1}]
foreach {left right} $store {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        fault "store pair [$left getName], [$right getName] is [$left getOrient], [$right getOrient], not MY, R0 around its channel"
    }
    foreach inst [list $left $right] {
        set bottom [[$inst getBBox] yMin]
        if {$bottom < [$core yMin] || $bottom >= [$core yMin] + $pitch} {
            fault "[$inst getName] is not flush with the south edge"
        }
    }
}
set field_left [[[lindex $store 0] getBBox] xMin]
set field_right [[[lindex $store end] getBBox] xMax]
set field_top [[[lindex $store 0] getBBox] yMax]
# Working queue: in the west column beside the field, one pair flush with the south
# edge and the other flush with the north edge, so that no M9 strap carries the
# current of two queue macros.
set south 0
set north 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $field_left} {
        fault "queue macro [$inst getName] is not in the west column beside the field"
    }
    if {[$box yMin] >= [$core yMin] && [$box yMin] < [$core yMin] + $pitch} {
        incr south
    } elseif {[$box yMax] <= [$core yMax] && [$box yMax] > [$core yMax] - $pitch} {
        incr north
    } else {
        fault "queue macro [$inst getName] is flush with neither the south nor the north edge"
    }
}
if {$south != 2 || $north != 2} {
    fault "the working queue has $south macros flush with the south edge and $north with the north edge, not two and two"
}

# keep-outs: no standard cell within the 2 um halo of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set kept [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[overlap $kept [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]] > 0} {
            fault "[$inst getName] stands in the keep-out of [$macro getName]"
        }
    }
}

# pins by interface and edge, scaled from the plan's 211 um outline
set scale [expr {$width / 211.0}]
set west_column [expr {double($field_left) / $dbu}]
set east_column [expr {double($field_right) / $dbu}]
set sides {
    {csr_*} north 0 90s
    {residual_* result_*} north 120s end
    {reg_* core_rst_n reg_rst_n reg_clk} south 0 west
    {core_clk} south west east
    {scan_*} south east end
    {pass_in_*} west 5 65
    {pass_out_*} east 5 65
}
proc limit {word scale west east width height edge} {
    switch -regexp -- $word {
        {s$} { return [expr {[string trimright $word s] * $scale}] }
        {^west$} { return $west }
        {^east$} { return $east }
        {^end$} { return [expr {$edge in {north south} ? $width : $height}] }
        default { return $word }
    }
}
set layer_count {}
foreach {patterns edge from to} $sides {
    set low [limit $from $scale $west_column $east_column $width $height $edge]
    set high [limit $to $scale $west_column $east_column $width $height $edge]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lassign [box_um $shape] x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                set found [expr {$y1 >= $height - 0.01 ? "north" : $y0 <= 0.01 ? "south" : $x0 <= 0.01 ? "west" : $x1 >= $width - 0.01 ? "east" : "inside"}]
                set along [expr {$found in {north south} ? $x : $y}]
                if {$found ne $edge || $along < $low - 0.1 || $along > $high + 0.1} {
                    fault [format "pin %s is on the %s edge at %.2f um, not on the %s edge within %.1f-%.1f um" $name $found $along $edge $low $high]
                }
                if {[string match pass_* $name]} {
                    dict incr layer_count [[$shape getTechLayer] getName]
                }
            }
        }
    }
    if {$count == 0} {
        fault "no pin matches $patterns"
    }
}
if {[lsort [dict keys $layer_count]] ne {M4 M6} || abs([dict get $layer_count M4] - [dict get $layer_count M6]) > 2} {
    fault "pass-through pins by layer: $layer_count, not M4 and M6 in turn"
} else {
    pass "pass-through pins by layer: $layer_count"
}

# North and south pins clear of the grid's via stacks within a row of the die edge: no
# pin on M5 within a band around a stack's landing pad, the pad widened along the edge by
# the spacing that its size asks for and one track, so that each pin's wire can leave
# it along M5. The band runs across the strip between the core and the die edge, and
# holds pin centres, as the pin placer's exclusions did.
set pin_layer [[ord::get_db_tech] findLayer M5]
set keep_pitch [$pin_layer getPitch]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bands {south {} north {}}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            foreach shape [via_shapes $box $pin_layer] {
                lassign $shape x0 y0 x1 y1
                set spacing [$pin_layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
                set band [list [expr {$x0 - $spacing - $keep_pitch}] [expr {$x1 + $spacing + $keep_pitch}]]
                if {$y0 < [$die yMin] + $row_height} {
                    dict lappend bands south $band
                }
                if {$y1 > [$die yMax] - $row_height} {
                    dict lappend bands north $band
                }
            }
        }
    }
}
set crowded 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape getTechLayer] ne $pin_layer} continue
            set edge [expr {[$shape yMin] <= [$die yMin] ? "south" : [$shape yMax] >= [$die yMax] ? "north" : ""}]
            if {$edge eq ""} continue
            foreach band [dict get $bands $edge] {
                lassign $band low high
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                if {$centre >= $low && $centre <= $high} {
                    fault "pin [$bterm getName] lies in the band of a stack of the grid on the $edge edge"
                    incr crowded
                    break
                }
            }
        }
    }
}
if {!$crowded} {
    pass "north and south pins clear of [llength [dict get $bands south]] stack bands on the south edge and [llength [dict get $bands north]] on the north edge"
}

# pass-through flops in their columns at the side edges
set column [expr {round(8.0 * $dbu)}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pass.*_stage* $name] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[string match u_pass.west_stage* $name] ? [$box xMax] > [$core xMin] + $column : [$box xMin] < [$core xMax] - $column} {
        fault "pass-through flop $name stands outside its column"
    }
}

# routing layers: the flow's settings, and every supply strap on M8 or M9 beside the
# rails. Via stacks leave short landing pads on the layers between; those are not straps.
if {$signal_layers ne "M2-M7" || $clock_layers ne "M4-M7" || $supply_layers ne {M8 M9}} {
    fault "layer settings: signals $signal_layers, clocks $clock_layers, supply $supply_layers"
}
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
                dict incr strap_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
foreach layer [dict keys $strap_layers] {
    if {$layer ni {M1 M2 M8 M9}} {
        fault "supply wires on $layer"
    }
}
pass "supply wires by layer: $strap_layers"

if {$::env(CHECK_STAGE) eq "placed"} {
    # no region of the floorplan above 60%
    dict for {name share} [region_utilisation] {
        if {$share > 60.0} {
            fault [format "region %s at %.1f %%" $name $share]
        } else {
            pass [format "region %s at %.1f %%" $name $share]
        }
    }

    # Scan chains: from each scan_in through buffers, the lockup latch and SI pins to its scan_out

    # the port behind a net and the buffers that drive it
    proc source_port {net} {
        while {![llength [$net getBTerms]]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                return ""
            }
            set net [[$driver findITerm A] getNet]
        }
        return [[lindex [$net getBTerms] 0] getName]
    }

    # Scan stops reachable from a net through buffers and the scan_out gate (an AND with
    # scan_en): SI pins, the lockup latch and scan outputs. Functional loads behind
    # buffers lead to none of these.
    proc next_stops {net} {
        set stops {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend stops [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend stops {*}[next_stops [[$inst findITerm Y] getNet]]
            } elseif {[string match AND2* $master] && $pin eq "A" && [source_port [[$inst findITerm B] getNet]] eq "scan_en"} {
                lappend stops {*}[next_stops [[$inst findITerm Y] getNet]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port $bterm]
            }
        }
        return $stops
    }
    set seen {}
    set lengths {}
    for {set index 0} {$index < 8} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        set ending ""
        while {$ending eq ""} {
            set stops [next_stops $net]
            if {[llength $stops] != 1} {
                fault "chain $index: [llength $stops] ways on from net [$net getName]"
                break
            }
            lassign [lindex $stops 0] kind object
            switch $kind {
                flop {
                    if {[dict exists $seen [$object getName]]} {
                        fault "chain $index: [$object getName] is met twice"
                        break
                    }
                    dict set seen [$object getName] $index
                    incr length
                    set last [$object getName]
                    set net [[$object findITerm QN] getNet]
                }
                latch {
                    set net [[$object findITerm Q] getNet]
                }
                port {
                    set ending [$object getName]
                }
            }
        }
        if {$ending ne "scan_out\[$index\]"} {
            fault "chain $index ends at '$ending'"
        }
        if {[regexp {\.stage\\?\[0\\?\]\$} $last]} {
            fault "chain $index ends on the synchroniser stage $last"
        }
        lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {[dict size $seen] != $flops} {
        fault "the chains hold [dict size $seen] of $flops scan flops"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 2} {
        fault "chains are not balanced: $lengths"
    } else {
        pass "8 chains of $lengths flops"
    }
}

if {$faults} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: clean"
