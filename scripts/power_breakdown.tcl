# Where the power of bjp goes at the typical corner, per run of the testbench: macros by
# instance, the clock trees by part, registers and logic by unit.

suppress_msg 1212
set runs {idle quarter workload}
set titles {idle "idle" quarter "quarter rate" workload "full load"}

source [file join [file dirname [info script]] bench_period.tcl]
source [file join [file dirname [info script]] power_common.tcl]
read_design $::env(LIBERTY_FILES)
read_spef $::env(SPEF)

set grade $::env(BJP_GRADE)
set period [check_bench_period $runs $::env(ACTIVITY_DIR) [file tail $::env(SDC_FILE)]]
set left_out [pass_through]

# registers and macros
set macros {}
set registers {}
set macro_masters {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set cell_of($name) $cell
    set master [get_property $cell ref_name]
    if {$master in $::env(MACROS)} {
        dict set macros $name 1
        dict set macro_masters $master 1
    }
}
foreach master $::env(MACROS) {
    if {![dict exists $macro_masters $master]} {
        error "no instance of the macro $master"
    }
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![dict exists $macros $name]} {
        dict set registers $name 1
    }
}

# The Liberty clock attribute, since the timer's register clock flag misses a macro's
# write clock that has no timing checks.
proc clock_pin {master pin} {
    global clock_pins
    set key $master/[get_property $pin lib_pin_name]
    if {![info exists clock_pins($key)]} {
        set clock_pins($key) [get_property [lindex [get_lib_pins */$key] 0] is_clock]
    }
    return $clock_pins($key)
}

# Walk each clock tree down from its port. Buffers and inverters are ungated until a clock
# gate's CLK pin has been passed; any other pin a clock reaches must be a register's or
# macro's clock pin.
set tree {}
set sinks {}
set clocked {}
set tree_clocks {}
foreach clock {core_clk reg_clk} {
    if {[llength [get_ports -quiet $clock]] == 0} {
        if {$clock eq "core_clk"} {
            error "no core_clk port"
        }
        continue
    }
    lappend tree_clocks $clock
    set nets [list [list [get_nets $clock] "" 0]]
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net driver gated
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set part [expr {$gated ? "gated" : "ungated"}]
                } elseif {[regexp {^ICG} $master] && [get_property $load lib_pin_name] eq "CLK"} {
                    set part gates
                    lappend sinks [list gate $clock $driver]
                } elseif {([dict exists $registers $name] || [dict exists $macros $name]) && [clock_pin $master $load]} {
                    lappend sinks [list [expr {[dict exists $macros $name] ? "macro" : "register"}] $clock $driver]
                    dict set clocked $name [list $clock $gated]
                    continue
                } else {
                    error "$clock reaches [get_full_name $load], neither a clock buffer, a gate's CLK nor a register clock"
                }
                if {[dict exists $tree $name]} {
                    error "$name is reached twice by the clock trees"
                }
                dict set tree $name "$clock $part"
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend next [list [get_nets -of_objects $output] $name [expr {$gated || $part eq "gates"}]]
            }
        }
        set nets $next
    }
}
dict for {name kind} $left_out {
    if {$kind eq "buffer"} {
        if {![dict exists $tree $name]} {
            error "pass-through clock buffer $name is on no clock tree"
        }
        dict set tree $name pass
    }
}

# tree parts and the sinks each drives
set parts {}
foreach clock $tree_clocks {
    lappend parts "$clock ungated" "$clock gates" "$clock gated"
}
lappend parts pass
set part_names {pass "pass-through clock buffers"}
foreach clock $tree_clocks {
    dict set part_names "$clock ungated" "$clock ungated"
    dict set part_names "$clock gates" "$clock gates"
    dict set part_names "$clock gated" "$clock gated branches"
}
set structure {}
foreach part $parts {
    dict set structure $part {buffers 0 gates 0 register 0 macro 0 gate 0}
}
dict for {name part} $tree {
    dict update structure $part counts {
        dict incr counts [expr {[string match "* gates" $part] ? "gates" : "buffers"}]
    }
}
foreach sink $sinks {
    lassign $sink kind clock driver
    set part [expr {$driver eq "" ? "$clock ungated" : [dict get $tree $driver]}]
    dict update structure $part counts {
        dict incr counts $kind
    }
}

# Wire share of each tree cell's output net, which splits its switching power.
set scene [sta::cmd_scene]
set wire_share {}
dict for {name part} $tree {
    set net [get_nets -of_objects [get_pins -of_objects $cell_of($name) -filter "direction == output"]]
    set wire [sta::Net_wire_capacitance $net $scene max]
    set pin [sta::Net_pin_capacitance $net $scene max]
    dict set wire_share $name [expr {$wire + $pin > 0 ? $wire / ($wire + $pin) : 0.0}]
}

# unit of an instance
proc unit {name} {
    set dot [string first . $name]
    return [expr {$dot < 0 ? "top" : [string range $name 0 $dot-1]}]
}

# Group of every instance. Standard cells outside the trees that are neither registers
# nor macros are logic, and none of them may carry only clocks.
set group_of {}
set logic {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $tree $name]} {
        dict set group_of $name [concat clock [dict get $tree $name]]
    } elseif {[dict exists $macros $name]} {
        dict set group_of $name [list macro $name]
    } elseif {![string match *_ASAP7_75t_* $master]} {
        error "$name is a $master, neither a standard cell nor a macro"
    } elseif {[dict exists $registers $name]} {
        if {![dict exists $clocked $name]} {
            error "register $name is clocked by no clock tree"
        }
        if {[dict exists $left_out $name]} {
            dict set group_of $name {register pass}
        } else {
            lassign [dict get $clocked $name] clock gated
            dict set group_of $name [list register [unit $name] [expr {$gated ? "gated" : "ungated"}]]
        }
    } else {
        if {[carries_clock $cell]} {
            error "$name carries a clock but is on no clock tree"
        }
        dict set logic $name ""
    }
}

# driver cell of every net
set driver_of {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set driver_of [get_full_name $net] $name
        }
    }
}

# Logic goes to the unit of the register, macro or clock gate that its output reaches
# first. A breadth-first walk back from all of them at once gives every cell its nearest
# one (ties to the first found).
proc assign_logic {seeds} {
    global logic driver_of cell_of
    set frontier $seeds
    while {[llength $frontier]} {
        set next {}
        foreach {name unit} $frontier {
            set inputs [get_pins -of_objects $cell_of($name) -filter "direction == input"]
            if {[llength $inputs] == 0} {
                continue
            }
            foreach net [get_nets -quiet -of_objects $inputs] {
                set net_name [get_full_name $net]
                if {![dict exists $driver_of $net_name]} {
                    continue
                }
                set driver [dict get $driver_of $net_name]
                if {[dict exists $logic $driver] && [dict get $logic $driver] eq ""} {
                    dict set logic $driver $unit
                    lappend next $driver $unit
                }
            }
        }
        set frontier $next
    }
}
set seeds {}
dict for {name group} $group_of {
    if {[lindex $group 0] in {register macro} || [string match "clock * gates" $group]} {
        lappend seeds $name [unit $name]
    }
}
assign_logic $seeds

# logic that reaches only output ports
set seeds {}
foreach port [get_ports -quiet * -filter "direction == output"] {
    set net_name [get_full_name $port]
    if {[dict exists $driver_of $net_name]} {
        set driver [dict get $driver_of $net_name]
        if {[dict exists $logic $driver] && [dict get $logic $driver] eq ""} {
            dict set logic $driver ports
            lappend seeds $driver ports
        }
    }
}
assign_logic $seeds

# The optimizer leaves some cells with outputs that drive nothing, so these and the logic
# that feeds only them get a row of their own.
set seeds {}
dict for {name unit} $logic {
    if {$unit ne ""} {
        continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell_of($name) -filter "direction == output"]] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads == 0} {
        dict set logic $name unloaded
        lappend seeds $name unloaded
    }
}
assign_logic $seeds
dict for {name unit} $logic {
    if {$unit eq ""} {
        error "logic cell $name reaches no register, macro, clock gate or output port"
    }
    if {[string match hold* $name]} {
        dict set group_of $name {logic hold}
    } else {
        dict set group_of $name [list logic $unit]
    }
}

# cells and count of each group
set counts {}
set cells_by_group {}
dict for {name group} $group_of {
    dict incr counts $group
    dict lappend cells_by_group $group $cell_of($name)
}

# row order of every table
set units {}
foreach group [dict keys $counts] {
    lassign $group kind unit
    if {($kind eq "register" && $unit ne "pass") || ($kind eq "logic" && $unit ne "hold")} {
        dict set units $unit 1
    }
}
set last {top ports unloaded}
set ordered {}
foreach unit [lsort [dict keys $units]] {
    if {$unit ni $last} {
        lappend ordered $unit
    }
}
foreach unit $last {
    if {[dict exists $units $unit]} {
        lappend ordered $unit
    }
}
set macro_groups {}
foreach name [lsort -dictionary [dict keys $macros]] {
    lappend macro_groups [list macro $name]
}
set clock_groups {}
foreach part $parts {
    lappend clock_groups [concat clock $part]
}
set register_groups {}
set logic_groups {}
foreach unit $ordered {
    foreach gating {gated ungated} {
        if {[dict exists $counts [list register $unit $gating]]} {
            lappend register_groups [list register $unit $gating]
        }
    }
    if {[dict exists $counts [list logic $unit]]} {
        lappend logic_groups [list logic $unit]
    }
}
set all_groups [concat $macro_groups $clock_groups $register_groups {{register pass}} $logic_groups {{logic hold}}]
foreach group $all_groups {
    if {![dict exists $counts $group]} {
        dict set counts $group 0
        dict set cells_by_group $group {}
    }
}
if {[dict size $counts] != [llength $all_groups]} {
    error "[dict size $counts] groups of instances but [llength $all_groups] rows"
}

proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

proc row {label count values} {
    return [format "%-36s %6s %12s %12s %12s %12s" $label $count {*}[lmap value $values {mw $value}]]
}

proc heading {label} {
    return [format "%-36s %6s %12s %12s %12s %12s" $label cells "internal mW" "switching mW" "leakage mW" "total mW"]
}

proc add {sum values} {
    return [lmap a $sum b $values {expr {$a + $b}}]
}

proc group_label {group} {
    global part_names
    lassign $group kind unit gating
    switch $kind {
        macro {
            return $unit
        }
        clock {
            return [dict get $part_names [lrange $group 1 end]]
        }
        register {
            return [expr {$unit eq "pass" ? "pass-through flops (u_pass)" : "$unit $gating"}]
        }
        logic {
            return [expr {$unit eq "hold" ? "hold buffers" : $unit}]
        }
    }
}

set report {}
lappend report "== clock trees (same in every run)"
lappend report [format "%-28s %8s %6s %10s %10s %10s" part buffers gates "reg CLK" "macro CLK" "gate CLK"]
foreach part $parts {
    set counts_of_part [dict get $structure $part]
    lappend report [format "%-28s %8d %6d %10d %10d %10d" [dict get $part_names $part] {*}[lmap key {buffers gates register macro gate} {dict get $counts_of_part $key}]]
}
lappend report "  (sinks by the part whose cell, or port, drives their net)"
lappend report ""

foreach run $runs {
    lassign [read_activity $::env(ACTIVITY_DIR) $run $period $::env(WORK_DIR)] from to

    # power of each group, and the wire part of the tree's switching
    set sums {}
    set wire_power {}
    foreach group $all_groups {
        set sum {0.0 0.0 0.0 0.0}
        set wire 0.0
        foreach cell [dict get $cells_by_group $group] {
            set cell_power [sta::instance_power $cell $scene]
            set sum [add $sum $cell_power]
            if {[lindex $group 0] eq "clock"} {
                set wire [expr {$wire + [lindex $cell_power 1] * [dict get $wire_share [get_full_name $cell]]}]
            }
        }
        dict set sums $group $sum
        dict set wire_power $group $wire
    }

    lappend report "== [dict get $titles $run] ($run run, window [format %.3f [expr {$from / 1000.0}]] to [format %.3f [expr {$to / 1000.0}]] ns of the gate-level run)"
    set all {0.0 0.0 0.0 0.0}
    set counted {0.0 0.0 0.0 0.0}
    set cell_count 0

    # macros
    lappend report [heading macros]
    set subtotal {0.0 0.0 0.0 0.0}
    foreach group $macro_groups {
        lappend report [row [group_label $group] [dict get $counts $group] [dict get $sums $group]]
        set subtotal [add $subtotal [dict get $sums $group]]
    }
    lappend report [row "all macros" [llength $macro_groups] $subtotal]
    set all [add $all $subtotal]
    lappend report ""

    # clock trees
    lappend report "[heading "clock tree"] [format "%12s %12s" "sw. wire mW" "sw. pins mW"]"
    set subtotal {0.0 0.0 0.0 0.0}
    set count 0
    foreach group $clock_groups {
        set sum [dict get $sums $group]
        set wire [dict get $wire_power $group]
        lappend report "[row [group_label $group] [dict get $counts $group] $sum] [format "%12s %12s" [mw $wire] [mw [expr {[lindex $sum 1] - $wire}]]]"
        if {$group ne {clock pass}} {
            set subtotal [add $subtotal $sum]
            incr count [dict get $counts $group]
        }
    }
    lappend report [row "clock trees without pass-through" $count $subtotal]
    set counted [add $counted $subtotal]
    set all [add [add $all $subtotal] [dict get $sums {clock pass}]]
    lappend report ""

    # registers
    lappend report [heading registers]
    set subtotal {0.0 0.0 0.0 0.0}
    set count 0
    foreach group $register_groups {
        lappend report [row [group_label $group] [dict get $counts $group] [dict get $sums $group]]
        set subtotal [add $subtotal [dict get $sums $group]]
        incr count [dict get $counts $group]
    }
    lappend report [row "registers without pass-through" $count $subtotal]
    lappend report [row [group_label {register pass}] [dict get $counts {register pass}] [dict get $sums {register pass}]]
    set counted [add $counted $subtotal]
    set all [add [add $all $subtotal] [dict get $sums {register pass}]]
    lappend report ""

    # logic
    lappend report [heading "logic by unit"]
    set subtotal {0.0 0.0 0.0 0.0}
    set count 0
    foreach group [concat $logic_groups {{logic hold}}] {
        lappend report [row [group_label $group] [dict get $counts $group] [dict get $sums $group]]
        set subtotal [add $subtotal [dict get $sums $group]]
        incr count [dict get $counts $group]
    }
    lappend report [row "all logic" $count $subtotal]
    set counted [add $counted $subtotal]
    set all [add $all $subtotal]
    lappend report ""

    lappend report [row "whole block" [dict size $group_of] $all]
    lappend report [row "counted in the ratios" "" $counted]
    set design_total [check_total $run [lindex $all 3]]
    lappend report "  (the rows add up to report_power's total of [mw $design_total] mW)"
    lappend report ""
}

set header [list \
    "# Power breakdown of bjp at grade $grade (core clock [format %.0f $period] ps) at the typical corner" \
    "# netlist [file tail $::env(NETLIST)], parasitics [file tail $::env(SPEF)], constraints [file tail $::env(SDC_FILE)]" \
    "# activity: SAIF of bjp_tb.dut from the gate-level runs of check-power, over each run's window;" \
    "# every pin annotated. Macro figures are only what their typical Liberty states." \
    "# Clock trees are walked down from their ports: ungated = buffers above the clock gates," \
    "# gates = the ICG cells, gated branches = buffers below a gate. The switching power of a" \
    "# tree cell is split between wire and pins as the wire and pin capacitance of its output net." \
    "# Pass-through: the u_pass.* flops and the clock buffers that drive only them, apart from the" \
    "# other rows and left out of the ratios, as in the hand-off power report." \
    "# Units: the instance name up to the first dot (top for names without one). A register is" \
    "# gated when a clock gate lies between its clock pin and the clock port." \
    "# Logic goes to the unit of the register, macro or clock gate that its output reaches first," \
    "# going forward breadth first through logic (ties to the first found); logic that reaches" \
    "# only output ports is under ports, logic that ends in unloaded outputs under unloaded." \
    "# Hold buffers (hold*) are kept out of the unit rows and have a row of their own." \
    "# Counted in the ratios: standard cells without the pass-through, macros aside." \
    ""]
set file [open $::env(OUT) w]
puts $file [join [concat $header $report] "\n"]
close $file
puts [join $report "\n"]
