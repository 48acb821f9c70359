# Pictures of the layout.
#
# With PICTURE_DATA set, this writes what scripts/floorplan_picture.py draws, read from
# the database that is open or from PICTURE_ODB: outline, rows,
# regions and their groups, macros and cells with their boxes, pins and the signal
# nets' instances, as tab-separated lines in microns:
#   dbu N | die x0 y0 x1 y1 | core x0 y0 x1 y1 | row x0 y0 x1 y1
#   region NAME TYPE x0 y0 x1 y1      (one line for each box of the region)
#   group NAME REGION COUNT
#   blockage KIND x0 y0 x1 y1         (placement blockages and obstructions)
#   halo INSTANCE x0 y0 x1 y1         (a macro's halo box)
#   inst NAME MASTER CLASS GROUP x0 y0 x1 y1   (CLASS: block, core or the LEF type)
#   pin NAME DIRECTION LAYER x0 y0 x1 y1
#   net NAME INSTANCE...              (signal nets with at most PICTURE_FANOUT pins)
# Fillers, taps and endcaps are left out.
#
# Without PICTURE_DATA it draws the placed picture as before, with OpenROAD's viewer
# and no display: PICTURE_DEF in, PICTURE_PNG out.

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}
proc box_um {box} {
    return [join [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}

proc picture_data {} {
    global dbu
    if {[info exists ::env(PICTURE_ODB)] && $::env(PICTURE_ODB) ne ""} {
        read_db $::env(PICTURE_ODB)
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        error "picture: no database; give PICTURE_ODB or -db"
    }
    set dbu [$block getDbUnitsPerMicron]
    set fanout [expr {[info exists ::env(PICTURE_FANOUT)] ? $::env(PICTURE_FANOUT) : 40}]

    set out [open $::env(PICTURE_DATA).tmp w]
    fconfigure $out -buffersize 1000000
    puts $out "dbu\t$dbu"
    puts $out "die\t[box_um [$block getDieArea]]"
    puts $out "core\t[box_um [$block getCoreArea]]"
    foreach row [$block getRows] {
        puts $out "row\t[box_um [$row getBBox]]"
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            puts $out "region\t[$region getName]\t[$region getRegionType]\t[box_um $box]"
        }
    }
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set region_name [expr {$region eq "NULL" ? "-" : [$region getName]}]
        puts $out "group\t[$group getName]\t$region_name\t[llength [$group getInsts]]"
    }
    foreach blockage [$block getBlockages] {
        set kind [expr {[$blockage isSoft] ? "soft" : "placement"}]
        puts $out "blockage\t$kind\t[box_um [$blockage getBBox]]"
    }
    foreach obstruction [$block getObstructions] {
        puts $out "blockage\tobstruction\t[box_um [$obstruction getBBox]]"
    }

    set left_out {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
    set drawn {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set name [$inst getName]
        if {[lsearch -exact $left_out $type] >= 0 || [string match FILLER_* $name] || [string match PHY_EDGE_* $name] || [string match TAP_* $name]} {
            continue
        }
        if {![$inst isPlaced]} {
            continue
        }
        set class [expr {[$master isBlock] ? "block" : [string tolower $type]}]
        set group [$inst getGroup]
        set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
        puts $out "inst\t$name\t[$master getName]\t$class\t$group_name\t[box_um [$inst getBBox]]"
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set box [$inst getBBox]
            puts $out [join [list halo $name [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] \
                [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]]] "\t"]
        }
        dict set drawn $name 1
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "pin\t[$bterm getName]\t[$bterm getIoType]\t[[$box getTechLayer] getName]\t[box_um $box]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > $fanout} {
            continue
        }
        set names {}
        foreach iterm $iterms {
            set name [[$iterm getInst] getName]
            if {[dict exists $drawn $name]} {
                lappend names $name
            }
        }
        if {[llength $names] >= 2} {
            puts $out "net\t[$net getName]\t[join [lsort -unique $names] "\t"]"
        }
    }
    close $out
    file rename -force $::env(PICTURE_DATA).tmp $::env(PICTURE_DATA)
    puts "picture data: [dict size $drawn] instances in $::env(PICTURE_DATA)"
}

if {![info exists ::env(PICTURE_DATA)]} {
    source flow/views.tcl
    read_def $::env(PICTURE_DEF)
    # cells and macros without the supply nets, which would hide the placement
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
} else {
    picture_data
}
