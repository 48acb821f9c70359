# Metal-only ECO of release 1.1 on a copy of the 1.0 final database: the M9 supply
# straps end at the die edges, and the supply pins are the straps alone

source flow/setup.tcl
source flow/checks.tcl

read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [$die yMin]
set die_top [$die yMax]
set m9 [[[ord::get_db] getTech] findLayer M9]

# straps trimmed to the die
# A strap's box can't be resized, so each one that crosses an edge is replaced by a
# box of the same width and shape type that ends on the edge.
set trimmed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set bottom [$box yMin]
            set top [$box yMax]
            if {$bottom >= $die_bottom && $top <= $die_top} {
                continue
            }
            set left [$box xMin]
            set right [$box xMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $m9 $left [expr {max($bottom, $die_bottom)}] $right [expr {min($top, $die_top)}] $shape
            incr trimmed
        }
    }
}
puts "trimmed $trimmed M9 straps to the die"

# supply pins
# The 1.0 pins also held the row rails' end squares on M1 and M2, which are not part of
# the supply contract. Each pin is rebuilt from the net's M9 straps.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set status FIRM
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
    }
    $bpin setPlacementStatus $status
    puts "$net_name pin: $straps M9 straps"
}

check_supplies

# results, written as the finishing stage writes them
# The netlist leaves out fill and taps, so it must equal the 1.0 netlist.
set out $::env(STAGE_DIR)
write_db $out/bjp.odb
write_def $out/bjp.def
set physical_only {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAPx[0-9]+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_} $master] && $master ni $physical_only} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $out/bjp.v

# Extent of the wiring on each layer, from which the abstract's blockages are cut: the
# rails of the first and last rows and the via stacks on them are centred on the die
# edge, so some layers reach past it.
set extents [dict create]
proc extend {box} {
    upvar extents extents
    set name [[$box getTechLayer] getName]
    if {[dict exists $extents $name]} {
        lassign [dict get $extents $name] left bottom right top
        dict set extents $name [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set extents $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    extend $via_box
                }
            } else {
                extend $box
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            extend $shape
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            extend $box
        }
    }
}
set units [$block getDefUnits]
set file [open $out/layer_extents.txt w]
foreach name [lsort [dict keys $extents]] {
    puts $file "$name [lmap value [dict get $extents $name] {format %.3f [expr {double($value) / $units}]}]"
}
close $file

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/bjp.spef
