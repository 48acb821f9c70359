# Outline, macros, fences, pins, taps and power grid

source flow/setup.tcl
source flow/checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design bjp
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area. Every flop is counted at the area of its scan
# twin, since the swap follows right after the floorplan and placement starts from there.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation 0.54
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set row_height 0.27
set site_width 0.054
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($aspect * $rows * $row_height / $site_width))}]

# Once the outline is frozen it is given in rows and sites and no longer follows the netlist.
if {[info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""} {
    lassign $::env(FROZEN_OUTLINE) rows sites
}
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

# The core stands CORE_INSET rows inside the die at the north and south edges, so that the
# rails of the first and last rows, the stacks on them and the cells' shapes over those
# rows all stay inside the die. The west and east edges keep the core on the die edge.
set inset [expr {[info exists ::env(CORE_INSET)] && $::env(CORE_INSET) ne "" ? $::env(CORE_INSET) : 0}]
set core_bottom [expr {$inset * $row_height}]
set core_top [expr {($rows - $inset) * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top]

# The first row is flipped, as the first row above the die edge was in releases 1.0 and
# 1.1, so that every rail keeps the net it had there: VDD on the south core edge and
# VSS on the north one, and the same nets at the rail ends on the west and east edges.
foreach row [$block getRows] {
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    set spacing [$row getSpacing]
    set orient [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
source $platform/openRoad/make_tracks.tcl
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core y %.2f to %.2f um" $cell_area $macro_area $width $height $core_bottom $core_top]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_sites {value} {
    return [expr {round($value / 0.054) * 0.054}]
}

# The router reaches a macro pin only on a track of the pin's layer (DRT-0073 otherwise),
# and the macro edges fall on no common grid with the tracks. Each macro therefore
# moves down and west by less than a pitch, until its first pin sits on a track of
# its own layer across the layer's direction and on a track of the next routing
# layer along it. The macro check then holds every other pin to the same rule.
proc track_below {grid axis value} {
    set below ""
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lassign [$grid getGridPattern$axis $index] origin lines step
        if {$value < $origin} continue
        set track [expr {$origin + min(($value - $origin) / $step, $lines - 1) * $step}]
        if {$below eq "" || $track > $below} {
            set below $track
        }
    }
    if {$below eq ""} {
        error "no $axis track at or below $value"
    }
    return $below
}

proc snap_to_tracks {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    lassign [lindex [macro_pins $inst] 0] layer x y
    lassign [pin_grids $layer] own next
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set dx [expr {$x - [track_below $next X $x]}]
        set dy [expr {$y - [track_below $own Y $y]}]
    } else {
        set dx [expr {$x - [track_below $own X $x]}]
        set dy [expr {$y - [track_below $next Y $y]}]
    }
    lassign [$inst getLocation] left bottom
    set left [expr {$left - $dx}]
    set bottom [expr {$bottom - $dy}]
    set core [$block getCoreArea]

    # A macro on the core's south edge goes up to the next track instead.
    if {$bottom < [$core yMin] && $dy > 0} {
        set grid [expr {[$layer getDirection] eq "HORIZONTAL" ? $own : $next}]
        lassign [$grid getGridPatternY 0] origin lines step
        set bottom [expr {$bottom + $step}]
    }
    if {$left < [$core xMin] || $bottom < [$core yMin]} {
        error "$name would leave the core on its way onto the tracks"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $left $bottom
    $inst setPlacementStatus $status
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Inverse store: two pairs flush with the south edge in the middle. The kit's RAM has
# its pins on the west edge in R0, so each pair's left macro is mirrored (MY) and both
# face the pin channel between them. core_clk comes in through the gap between the pairs.
set store [instances_of fakeram_256x128]
set store_width 16.72
set store_height 84.0
set store_channel 15.0
set store_gap 4.0
set field_width [expr {4 * $store_width + 2 * $store_channel + $store_gap}]
set field_left [on_sites [expr {($width - $field_width) / 2}]]
set field_right [expr {$field_left + $field_width}]
set x $field_left
foreach {left right} $store {
    place_macro -macro_name $left -location [list $x $core_bottom] -orientation MY -exact
    snap_to_tracks $left
    set x [expr {$x + $store_width + $store_channel}]
    place_macro -macro_name $right -location [list $x $core_bottom] -orientation R0 -exact
    snap_to_tracks $right
    set x [expr {$x + $store_width + $store_gap}]
}

# Working queue: two facing pairs in the west column beside the field, each around its
# own pin channel, one pair flush with the south edge and the other flush with the
# north edge. The queue draws the most current per area of the block, and its current
# reaches it only along the M9 straps over it, from the edges that feed the grid: with
# the pairs stacked, the straps over the lower pair carried both pairs' current, and
# the drop at the upper pair was about twice that at a pair on its own edge.
set queue [instances_of fakeregfile_64x64]
set queue_width 8.36
set queue_height 28.0
set queue_channel 6.0
set halo 2.0
set queue_left [on_sites [expr {$field_left - 2 * $halo - 2 * $queue_width - $queue_channel}]]
set queue_right [expr {$queue_left + 2 * $queue_width + $queue_channel}]
set queue_rows [list [expr {$core_top - $queue_height}] $core_bottom]
foreach {left right} $queue y $queue_rows {
    place_macro -macro_name $left -location [list $queue_left $y] -orientation MY -exact
    snap_to_tracks $left
    place_macro -macro_name $right -location [list [expr {$queue_left + $queue_width + $queue_channel}] $y] -orientation R0 -exact
    snap_to_tracks $right
}
foreach name [concat $store $queue] {
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# The pass-through flops stand in fenced columns at the side edges, stage 1 west and
# stage 2 east, so that each edge segment keeps its 460 ps in and 415 ps out. Only
# these are fenced: a fenced region is closed to every other cell, port and tree
# buffers included, and the units find their places from the macros and pins.
proc make_fence {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "fence $name: no instance matches $pattern"
    }
    puts [format "fence %s: x %.1f-%.1f y %.1f-%.1f, %d flops" $name $x0 $x1 $y0 $y1 $count]
}

set pass_low 5.0
set pass_high 65.0
set pass_column 8.0
make_fence pass_west [list 0 $pass_low $pass_column $pass_high] {u_pass.west_stage*}
make_fence pass_east [list [expr {$width - $pass_column}] $pass_low $width $pass_high] {u_pass.east_stage*}

# taps and endcaps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Power grid: M1 rails and M2 followpins, and M9 straps as wide as the deck allows with
# the 1.0 um that a long M9 edge needs to its neighbours. No M8 is drawn: over the rows it
# would cut the other net's rails off from M9, and a V7 must be exactly as wide as the M8
# it lands on, so M8 bands would only join M9 straps and would take the macros' stacks
# from under them. The cut pitch keeps the V6 and V8 cuts of the stacks at the deck's
# spacing. The stacks stay narrower than the strap, so that their M5 and M7 pads keep
# to the deck's widths.
set strap_width 2.0
set strap_pitch 6.0
set strap_offset 0.5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

define_pdn_grid -macro -name macros -cells {fakeram_256x128 fakeregfile_64x64} -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_rows 1 -max_columns 4
pdngen

# Over the inverse store, M6 is the only horizontal layer (the macros block M1 to M4),
# and it carries the pass-through bus and the store's own wires between its two pin
# channels. The macro grid puts a stack at every crossing of an M9 strap with one of
# the macro's M4 supply pins, which lie every 0.768 um for each net, and each stack's
# M6 and M7 pads take tracks there: global routing overflowed over the middle of the
# field, and the wires it sent round came out too slow once routed. Each M4 pin keeps
# one stack, under a different strap from pin to pin, so every strap still carries
# its share of the bank's current while each strap column keeps a third or half of
# its pads. A store bank draws about 8 mA, so the extra drop in its stacks and M4 pins
# is a few mV.
proc thin_macro_stacks {master} {
    set block [ord::get_db_block]
    set removed 0
    foreach name [instances_of $master] {
        set box [[$block findInst $name] getBBox]
        foreach net {VDD VSS} {
            # via boxes over the macro by stack position, and the pads that pdngen
            # adds to a stack as plain shapes on M5 to M8
            set stacks {}
            set pads {}
            foreach wire [[$block findNet $net] getSWires] {
                foreach sbox [$wire getWires] {
                    if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
                    if {[$sbox isVia]} {
                        lassign [$sbox getViaXY] x y
                        dict lappend stacks [list $x $y] $sbox
                    } elseif {[[$sbox getTechLayer] getName] in {M5 M6 M7 M8}} {
                        lappend pads $sbox
                    }
                }
            }
            set columns [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 0}]]
            set rows [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 1}]]
            if {[llength $columns] < 2} continue
            set gone {}
            dict for {key sboxes} $stacks {
                lassign $key x y
                set column [lsearch -exact $columns $x]
                set row [lsearch -exact $rows $y]
                if {($column - $row) % [llength $columns] == 0} continue
                set x0 [$box xMax]
                set x1 [$box xMin]
                foreach sbox $sboxes {
                    set x0 [expr {min($x0, [$sbox xMin])}]
                    set x1 [expr {max($x1, [$sbox xMax])}]
                    odb::dbSBox_destroy $sbox
                }
                dict lappend gone $y [list $x0 $x1]
                incr removed
            }
            # a pad goes with its stack: same row, inside the stack's span
            foreach pad $pads {
                set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
                set row ""
                foreach candidate $rows {
                    if {abs($candidate - $y) < 100} {
                        set row $candidate
                    }
                }
                if {$row eq "" || ![dict exists $gone $row]} continue
                foreach span [dict get $gone $row] {
                    lassign $span x0 x1
                    if {[$pad xMin] >= $x0 - 100 && [$pad xMax] <= $x1 + 100} {
                        odb::dbSBox_destroy $pad
                        break
                    }
                }
            }
        }
    }
    puts "macro stacks thinned over $master: $removed stacks removed"
}
thin_macro_stacks fakeram_256x128

# supply pins
# The pins of VDD and VSS are the M9 straps alone, as the supply contract has them.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

# Signal pins keep the names, layers, shapes and places of release 1.1, which the tile
# has routed to. They come from the pin table that was generated from that release.
set pin_table [open flow/pins.tsv]
set placed 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line]} continue
    lassign [split $line "\t"] name direction use layer x0 y0 x1 y1 status
    if {$use ne "SIGNAL"} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin table: no port $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
    incr placed
}
close $pin_table
set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
if {$placed != $signals} {
    error "pin table places $placed signal pins, the design has $signals signal ports"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies 0

write_db $::env(STAGE_DIR)/bjp.odb
write_def $::env(STAGE_DIR)/bjp.def
