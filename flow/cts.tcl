# Clock tree, then setup repair at the slow corner and hold repair at the fast one

source flow/setup.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PREVIOUS)
read_fast_corner
read_constraints $::env(SDC_FILE)
check_constraints
check_macros
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M7,
# so it is estimated with M5's values instead.
set_wire_rc -clock -layer M5

# ICGs with their registers. The gates of the macro clocks are placed with the macros'
# own clock buffers further down. A gate that feeds only other gates (the lanes' own)
# follows them, so it goes last.
set gates {}
set upper_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set feeds_gates [expr {$gated ne "NULL"}]
    if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set feeds_gates 0
            }
        }
    }
    if {$feeds_gates} {
        lappend upper_gates $inst
    } else {
        lappend gates $inst
    }
}
set moved 0
foreach inst [concat $gates $upper_gates] {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] {$iterm getInst}] $inst]
    if {![llength $sinks]} continue
    set on_macro 0
    foreach sink $sinks {
        if {[[$sink getMaster] isBlock]} {
            set on_macro 1
        }
    }
    if {$on_macro} continue
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]
    lassign [$inst getLocation] old_x old_y
    if {hypot($x - $old_x, $y - $old_y) > 5 * $dbu} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "clock gates moved to their registers: $moved"
detailed_placement

# SRAM clock pins leave the net before the tree is built, so that the builder does
# not put the macros on a tree of their own. They join the register tree afterwards.
# Where a macro's clock comes through its own clock gate (the working queue's read and
# write clocks), the gate's clock pin leaves the net instead, and the gate goes with
# the macro's buffer. sram_clocks holds the pins that join the tree, sram_sinks the
# macro pins whose arrival is aimed at.
set sram_clock_pins {fakeram_256x128 {clk} fakeregfile_64x64 {rclk wclk}}
set sram_clocks {}
set sram_sinks {}
set sram_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    foreach pin [dict get $sram_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        dict lappend sram_sinks $inst $iterm
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate_clock [$driver findITerm CLK]
            $gate_clock disconnect
            dict lappend sram_clocks $inst $gate_clock
            dict lappend sram_gates $inst $driver
        } else {
            $iterm disconnect
            dict lappend sram_clocks $inst $iterm
        }
    }
}
puts "SRAM clock pins taken off the clock: [llength [concat {*}[dict values $sram_clocks]]], [llength [concat {*}[dict values $sram_gates]]] of them on clock gates"

# The skew bound keeps the builder from trading skew for slack. Registers at the ports
# must stay within 50 ps (5% of the 1 GHz period) of the mean arrival, so the tree gets
# 40. The builder keeps about 52 ps back for what legalizing and routing may add, and a
# bound of 30 left it less than nothing, so it padded the trunk with delay buffers to
# balance every gate and ungated register exactly. The leaves aim at 55 ps at the slow
# corner. The libraries' own pace of 38 ps gave
# 26 ps at the typical corner against the clock pins' limit of 60 there, and bought it
# with larger and more buffers, most of them in the ungated trunk that runs at idle.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 40
set tree_sink_slew 70
set tree_slew_aim 55
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    {*}[clock_tree_bounds $tree_skew $tree_sink_slew $tree_slew_aim]

# constraints again, now with the port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Each SRAM gets a buffer of its own beside its clock pins, fed from the ungated
# core_clk tree. The feeding net is the one whose latency comes nearest to the
# mean latency of the registers that drive the macro's inputs, less the macro's
# 50 ps hold, so that hold at the macro pins needs few buffers. Setup into and
# out of the macros has several hundred ps to spare at this advance.
set sram_hold 50.0
set sram_buffer BUFx8_ASAP7_75t_L
set first_stage_guess 20.0
set gate_stage_guess 30.0
set cost_per_micron 0.5

set ungated {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend ungated $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# latest arrival among a net's loads
proc net_latency {net} {
    set latency 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set latency [expr {max($latency, [get_property [pin_of $iterm] arrival_max_rise])}]
        }
    }
    return $latency
}

# The ungated net that best meets a latency from a place, given the delay of the
# stage behind it. Every micron of distance counts as much as half a ps of latency.
proc feeding_net {nets target stage x y cost_per_micron} {
    set best ""
    set best_cost 1e12
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net $nets {
        set distance 1e12
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {$found} {
                set distance [expr {min($distance, hypot($pin_x - $x, $pin_y - $y) / $dbu)}]
            }
        }
        set cost [expr {abs([net_latency $net] + $stage - $target) + $cost_per_micron * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set library_buffer [[ord::get_db] findMaster $sram_buffer]
# The wrapper's gate is the kit's smallest, which gave the macros' 25 fF clock pins
# about 390 ps of slew at the slow corner against 320. The tree's repair leaves clock
# nets alone, so the macros' gates take the four-times drive of the same gate here.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set sram_targets {}
dict for {inst clock_pins} $sram_clocks {
    set name [$inst getName]
    set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set launch_clocks {}
    foreach register [get_fanin -to $data_pins -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {abs($arrival) < 1e6} {
                lappend launch_clocks $arrival
            }
        }
    }
    if {![llength $launch_clocks]} {
        error "$name: no clocked register drives its inputs"
    }
    set launch [expr {[tcl::mathop::+ {*}$launch_clocks] / [llength $launch_clocks]}]
    dict set sram_targets $inst [expr {$launch - $sram_hold}]

    # The buffer stands just outside the macro edge that holds the pins, and the
    # macro's clock gates beside it, away from the macro.
    lassign [[lindex [dict get $sram_sinks $inst] 0] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
    if {$west} {
        set x [expr {[$box xMin] - 4 * $dbu - [$library_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + 4 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $library_buffer "${name}_clock_buffer"]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set gate_y [expr {$pin_y - 2 * [$library_buffer getHeight]}]
    foreach gate [expr {[dict exists $sram_gates $inst] ? [dict get $sram_gates $inst] : {}}] {
        $gate swapMaster $sram_gate_master
        $gate setLocation $x $gate_y
        $gate setPlacementStatus PLACED
        set gate_y [expr {$gate_y + 4 * [$library_buffer getHeight]}]
    }
    set branch [odb::dbNet_create $block "${name}_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin $clock_pins {
        $pin connect $branch
    }
    set stage_guess [expr {$first_stage_guess + ([dict exists $sram_gates $inst] ? $gate_stage_guess : 0.0)}]
    [$buffer findITerm A] connect [feeding_net $ungated [dict get $sram_targets $inst] $stage_guess $pin_x $pin_y $cost_per_micron]
}
global_connect
detailed_placement
estimate_parasitics -placement

# A second pass takes each buffer's measured stage delay in place of the first guess.
dict for {inst clock_pins} $sram_clocks {
    set buffer [$block findInst "[$inst getName]_clock_buffer"]
    set input [$buffer findITerm A]
    set fed [$input getNet]
    set stage [expr {[get_property [pin_of [lindex [dict get $sram_sinks $inst] 0]] arrival_max_rise] - [net_latency $fed]}]
    lassign [$buffer getLocation] x y
    set better [feeding_net [lsearch -all -inline -not $ungated $fed] [dict get $sram_targets $inst] $stage $x $y $cost_per_micron]
    set now [expr {abs([net_latency $fed] + $stage - [dict get $sram_targets $inst])}]
    if {abs([net_latency $better] + $stage - [dict get $sram_targets $inst]) < $now} {
        $input disconnect
        $input connect $better
    }
}
estimate_parasitics -placement

dict for {inst clock_pins} $sram_sinks {
    foreach pin $clock_pins {
        set latency [get_property [pin_of $pin] arrival_max_rise]
        puts [format "%s/%s: latency %.1f ps, target %.1f ps" [$inst getName] [[$pin getMTerm] getName] $latency [dict get $sram_targets $inst]]
    }
}

# tree before repair
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup is repaired with a margin for routing, and hold at both corners, so the
# fast corner binds. The hold margin covers the gap to extracted parasitics.
# scan_en is held at 0 in functional mode, and the timer then gives its tree ideal
# edges, 224 ps at a clock gate that sign-off reads at 384. Its slew counts in both
# modes, so the case is lifted while the design rules are repaired.
set setup_margin 20
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
align_fast_port_reference
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement
estimate_parasitics -placement

check_constraints
check_macros
check_supplies

# tree and slack after repair
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_design_area

check_vt_share "cts"

# clock trees by part, for the power record
source flow/clock_figures.tcl
clock_tree_figures cts

write_db $::env(STAGE_DIR)/bjp.odb
write_def $::env(STAGE_DIR)/bjp.def
