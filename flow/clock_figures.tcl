# Figures of the clock trees by part, for judging a tree against the one before

proc clock_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc dict_get0 {dictionary args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return 0.0
}

proc clock_buffer {master} {
    return [regexp {^(BUF|HB|INV)} $master]
}

# Each clock from its port: the ungated part down to the gates' clock pins and the
# registers that no gate feeds, the gates, and the branches below the gates. A net
# whose every sink lies in the pass-through is counted apart, since the pass-through is
# never gated and the power reports leave it out.
proc clock_tree_figures {stage} {
    set block [ord::get_db_block]
    set scene [sta::cmd_scene]
    foreach clock {core_clk reg_clk} {
        set parts {ungated gated pass}
        foreach part $parts {
            set buffers($part) 0
            set pin_cap($part) 0.0
            set wire_cap($part) 0.0
            set wire_length($part) 0
            set registers($part) 0
            set macro_pins($part) 0
        }
        set gates 0
        set load_cap {}
        set levels {}
        set masters {}
        set register_latency {}
        set macro_latency {}

        # nets of the tree: net, part, level of its driver, driver is a buffer
        set frontier [list [list [[$block findBTerm $clock] getNet] ungated 0 0]]
        set nets {}
        while {[llength $frontier]} {
            set entry [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            lappend nets $entry
            lassign $entry net part level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[clock_buffer $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend frontier [list [$output getNet] $part [expr {$level + 1}] 1]
                        }
                    }
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr gates
                    set gated [[$inst findITerm GCLK] getNet]
                    if {$gated ne "NULL"} {
                        lappend frontier [list $gated gated [expr {$level + 1}] 0]
                    }
                }
            }
        }

        # the pass-through's own nets, from the leaves up
        set pass_nets {}
        foreach entry [lreverse $nets] {
            lassign $entry net part
            if {$part ne "ungated"} continue
            set only_pass 1
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[clock_buffer [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && ![dict exists $pass_nets [$output getNet]]} {
                            set only_pass 0
                        }
                    }
                } elseif {![string match u_pass.* [$inst getName]]} {
                    set only_pass 0
                }
            }
            if {$only_pass && $loads} {
                dict set pass_nets $net 1
            }
        }

        foreach entry $nets {
            lassign $entry net part level buffered
            if {[dict exists $pass_nets $net]} {
                set part pass
            }
            if {$buffered} {
                incr buffers($part)
                dict incr levels "$part $level"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict incr masters "$part [[[$iterm getInst] getMaster] getName]"
                    }
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set kind [expr {[clock_buffer $master] ? "buffers" : [string match ICG* $master] ? "gates" : [[$inst getMaster] isBlock] ? "macros" : "registers"}]
                set load [get_property [get_property [clock_pin $iterm] liberty_port] capacitance]
                dict set load_cap $part $kind [expr {[dict_get0 $load_cap $part $kind] + $load}]
                if {$kind in {buffers gates}} continue
                if {[[$inst getMaster] isBlock]} {
                    incr macro_pins($part)
                    lappend macro_latency [get_property [clock_pin $iterm] arrival_max_rise]
                } elseif {[get_property [clock_pin $iterm] is_register_clock]} {
                    incr registers($part)
                    if {$part ne "pass"} {
                        lappend register_latency [get_property [clock_pin $iterm] arrival_max_rise]
                    }
                }
            }
            set sta_net [get_nets -quiet [$net getName]]
            if {$sta_net eq ""} continue
            set pin_cap($part) [expr {$pin_cap($part) + [$sta_net pin_capacitance $scene max]}]
            set wire_cap($part) [expr {$wire_cap($part) + [$sta_net wire_capacitance $scene max]}]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                incr wire_length($part) [$wire getLength]
            }
        }

        set dbu [$block getDbUnitsPerMicron]
        puts "== clock $clock at $stage"
        puts [format "%-10s %8s %10s %8s %12s %12s %12s" part buffers registers macros "pin fF" "wire fF" "routed um"]
        foreach part $parts {
            puts [format "%-10s %8d %10d %8d %12.1f %12.1f %12.0f" $part $buffers($part) $registers($part) $macro_pins($part) \
                [expr {$pin_cap($part) * 1e15}] [expr {$wire_cap($part) * 1e15}] [expr {double($wire_length($part)) / $dbu}]]
        }
        puts "clock gates: $gates"
        foreach part $parts {
            set line {}
            foreach kind {buffers gates registers macros} {
                lappend line [format "%s %.1f" $kind [dict_get0 $load_cap $part $kind]]
            }
            puts "Liberty pin capacitance of the $part part's loads in fF: [join $line {, }]"
        }
        set level_line {}
        foreach key [lsort -dictionary [dict keys $levels]] {
            lappend level_line "$key: [dict get $levels $key]"
        }
        puts "buffers by part and level: [join $level_line {, }]"
        set master_line {}
        foreach key [lsort -dictionary [dict keys $masters]] {
            lappend master_line "$key: [dict get $masters $key]"
        }
        puts "buffers by part and cell: [join $master_line {, }]"
        if {[llength $register_latency]} {
            puts [format "latency at the registers (slow scene): %.1f to %.1f ps, mean %.1f" \
                [tcl::mathfunc::min {*}$register_latency] [tcl::mathfunc::max {*}$register_latency] \
                [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]]
        }
        if {[llength $macro_latency]} {
            puts [format "latency at the macros (slow scene): %.1f to %.1f ps" \
                [tcl::mathfunc::min {*}$macro_latency] [tcl::mathfunc::max {*}$macro_latency]]
        }
    }
}
