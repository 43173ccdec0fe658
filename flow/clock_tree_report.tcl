# Clock tree from the clk port by level, leaf and clock gate, and the hold cells by path class

# slow libraries, as in the flow
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        return buffer
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    return flop
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc tally {counts} {
    set parts {}
    dict for {key count} $counts {
        lappend parts "$key $count"
    }
    return [join $parts ", "]
}

set root [$block findNet clk]
if {$root eq "NULL"} {
    utl::error FLW 60 "clock_tree_report: no net clk in $::env(REPORT_ODB)"
}

# walk from the port
# A level counts the tree buffers and clock gates from the port down to a cell, the cell included.
# Each entry is a net, the level of its driver and the nearest clock gate above it ("" for the
# free tree). A leaf is a buffer that drives at least one sink, which may be a flop, a clock gate
# or an SRAM. Flop clock pins are told by the pin name, so a clock net that also reaches a data
# pin shows up under other pins.
set front [list [list $root 0 ""]]
set level_buffers {}
set level_gates {}
set level_fanout {}
set level_masters {}
set leaf_fanout {}
set leaves_free 0
set leaves_gated 0
set buffers_free 0
set sram_buffers 0
set flops_free 0
set gates {}
set gate_level {}
set gate_direct {}
set gate_buffered {}
set gate_other {}
set gate_buffers {}
set sink_boxes {}
set other_sinks 0
set srams 0
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net level gate
        set sinks 0
        set sram_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [kind $inst] {
                buffer {
                    set out [output_net $inst]
                    dict incr level_buffers [expr {$level + 1}]
                    dict lappend level_masters [expr {$level + 1}] [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
                    if {$gate eq ""} {
                        incr buffers_free
                    } else {
                        dict incr gate_buffers $gate
                    }
                    set sram_only 0
                    if {$out ne ""} {
                        lappend next [list $out [expr {$level + 1}] $gate]
                    }
                }
                gate {
                    incr sinks
                    set sram_only 0
                    dict incr level_gates [expr {$level + 1}]
                    set name [$inst getName]
                    lappend gates [list $name [expr {$level + 1}] $gate]
                    dict set gate_level $name [expr {$level + 1}]
                    foreach counter {gate_direct gate_buffered gate_other gate_buffers} {
                        dict set $counter $name 0
                    }
                    set out [output_net $inst]
                    if {$out ne ""} {
                        lappend next [list $out [expr {$level + 1}] $name]
                    }
                }
                sram {
                    incr sinks
                    incr srams
                }
                flop {
                    incr sinks
                    set sram_only 0
                    if {$pin ne "CLK"} {
                        incr other_sinks
                        if {$gate ne ""} {
                            dict incr gate_other $gate
                        }
                        continue
                    }
                    lassign [$inst getLocation] x y
                    dict lappend sink_boxes $gate [list $x $y]
                    if {$gate eq ""} {
                        incr flops_free
                    } elseif {$level == [dict get $gate_level $gate]} {
                        dict incr gate_direct $gate
                    } else {
                        dict incr gate_buffered $gate
                    }
                }
            }
        }

        # per driver: fanout of buffers, leaves
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || [kind $source] ne "buffer"} continue
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        dict lappend level_fanout $level $fanout
        if {$sinks} {
            dict incr leaf_fanout $sinks
            if {$gate eq ""} {
                incr leaves_free
            } else {
                incr leaves_gated
            }
            if {$sram_only} {
                incr sram_buffers
            }
        }
    }
    set front $next
}

# levels
puts "Clock tree of clk in $::env(REPORT_ODB)"
puts ""
puts [format "%5s %7s %5s %7s %7s %7s  %s" level buffers gates "fo min" "fo mean" "fo max" cells]
foreach level [lsort -integer [lsort -unique [concat [dict keys $level_buffers] [dict keys $level_gates]]]] {
    set count [expr {[dict exists $level_buffers $level] ? [dict get $level_buffers $level] : 0}]
    set gate_count [expr {[dict exists $level_gates $level] ? [dict get $level_gates $level] : 0}]
    set fanouts [expr {[dict exists $level_fanout $level] ? [dict get $level_fanout $level] : {}}]
    set cells {}
    if {[dict exists $level_masters $level]} {
        foreach master [lsort [dict get $level_masters $level]] {
            dict incr cells $master
        }
    }
    if {[llength $fanouts]} {
        puts [format "%5d %7d %5d %7d %7.1f %7d  %s" $level $count $gate_count \
            [tcl::mathfunc::min {*}$fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
            [tcl::mathfunc::max {*}$fanouts] [tally $cells]]
    } else {
        puts [format "%5d %7d %5d %7s %7s %7s" $level $count $gate_count - - -]
    }
}

# leaves
set leaves [expr {$leaves_free + $leaves_gated}]
puts ""
puts "Leaf buffers: $leaves ($leaves_free in the free tree, $leaves_gated below clock gates, $sram_buffers driving SRAMs only)"
puts "Sinks per leaf buffer:"
set bins {1 2 4 8 12 16 20 24 28 32 40 48 64 1000000}
set low 1
foreach high $bins {
    set number 0
    dict for {fanout count} $leaf_fanout {
        if {$fanout >= $low && $fanout <= $high} {
            incr number $count
        }
    }
    if {$number} {
        set label [expr {$high == 1000000 ? "$low and over" : ($low == $high ? $low : "$low-$high")}]
        puts [format "  %-10s %5d  %s" $label $number [string repeat # [expr {($number + 4) / 5}]]]
    }
    set low [expr {$high + 1}]
}

# clock gates
proc spread {points dbu} {
    if {![llength $points]} {
        return [list 0 0]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}

puts ""
puts "Clock gates: [llength $gates]"
puts [format "%5s %6s %8s %6s %7s %13s  %s" level direct buffered other buffers "flops w x h" gate]
set gated_flops 0
set bare_gates 0
set gate_buffer_counts {}
foreach entry [lsort -index 0 $gates] {
    lassign $entry name level parent
    set points [expr {[dict exists $sink_boxes $name] ? [dict get $sink_boxes $name] : {}}]
    lassign [spread $points $dbu] width height
    set direct [dict get $gate_direct $name]
    set buffered [dict get $gate_buffered $name]
    set buffers [dict get $gate_buffers $name]
    incr gated_flops [expr {$direct + $buffered}]
    if {!$buffers} {
        incr bare_gates
    }
    dict incr gate_buffer_counts $buffers
    puts [format "%5d %6d %8d %6d %7d %6.1f x %4.1f  %s%s" $level $direct $buffered \
        [dict get $gate_other $name] $buffers $width $height $name \
        [expr {$parent eq "" ? "" : " (below $parent)"}]]
}
puts "Buffers below a gate (buffers: gates):"
foreach count [lsort -integer [dict keys $gate_buffer_counts]] {
    puts "  $count: [dict get $gate_buffer_counts $count]"
}

# totals
set buffers_gated [tcl::mathop::+ 0 {*}[dict values $gate_buffers]]
lassign [spread [expr {[dict exists $sink_boxes ""] ? [dict get $sink_boxes ""] : {}}] $dbu] width height
puts ""
puts "Totals"
puts [format "  %-40s %6d" "buffers" [expr {$buffers_free + $buffers_gated}]]
puts [format "  %-40s %6d" "  above the gates (free tree)" $buffers_free]
puts [format "  %-40s %6d" "  below the gates" $buffers_gated]
puts [format "  %-40s %6d" "  of them driving SRAMs only" $sram_buffers]
puts [format "  %-40s %6d" "clock gates" [llength $gates]]
puts [format "  %-40s %6d" "  driving their flops without a buffer" $bare_gates]
puts [format "  %-40s %6d" "flops on the free tree" $flops_free]
puts [format "  %-40s %6d" "flops below the gates" $gated_flops]
puts [format "  %-40s %6d" "SRAM clock pins" $srams]
puts [format "  %-40s %6d" "other pins on clock nets" $other_sinks]
puts [format "  %-40s %6.1f x %.1f um" "spread of the free tree's flops" $width $height]

# hold cells
# The repair names its cells hold<N>. Each is classed by the worst hold path through it: SRAM
# input, scan shift (ends on SI), port input (starts at an input port), register to register
# (ends on D), or other. Its fan-out is also traced through logic up to register, SRAM and port
# pins, and the count of paths that end outside it should be zero.
puts ""
if {![info exists ::env(REPORT_SDC)]} {
    puts "Hold cells: not classified, REPORT_SDC is not set"
    exit 0
}
read_sdc $::env(REPORT_SDC)
source $flow_home/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc fanout_ends {net} {
    set ends {}
    set front [list $net]
    set seen {}
    while {[llength $front] && [llength $seen] < 500} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $ends
}

set classes {}
set class_ends {}
set sram_pins {}
set masters {}
set unreached 0
set holds 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    incr holds
    dict incr masters [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
    set output [$inst findITerm Y]
    set path [find_timing_paths -through [get_pins $name/Y] -path_delay min]
    if {$path eq ""} {
        utl::error FLW 61 "clock_tree_report: no hold path through $name"
    }
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    # Database names escape brackets and the timer's do not.
    if {[lsearch -exact [string map {\\ {}} [fanout_ends [$output getNet]]] $end_name] < 0} {
        incr unreached
    }
    if {[get_property $end is_port]} {
        set class "other: output port"
    } else {
        set cell [get_property [get_property $end instance] ref_name]
        set pin [get_property [get_property $end liberty_port] name]
        if {[string match fakeram* $cell]} {
            set class "SRAM input"
            dict incr sram_pins [regsub {\[.*} $pin {}]
        } elseif {$pin eq "SI"} {
            set class "scan shift (SI)"
        } elseif {[get_property $start is_port]} {
            set class "port input"
        } elseif {$pin eq "D" && [string match fakeram* [get_property [get_property $start instance] ref_name]]} {
            set class "SRAM output to register (D)"
        } elseif {$pin eq "D"} {
            set class "register to register (D)"
        } else {
            set class "other: $cell/$pin"
        }
    }
    dict incr classes $class
    dict set class_ends $class $end_name 1
}
if {!$holds} {
    utl::error FLW 62 "clock_tree_report: no hold<N> instances in $::env(REPORT_ODB)"
}

puts "Hold cells: $holds ([tally $masters])"
puts [format "  %-32s %6s %10s" class cells endpoints]
foreach class [lsort [dict keys $classes]] {
    puts [format "  %-32s %6d %10d" $class [dict get $classes $class] [dict size [dict get $class_ends $class]]]
}
puts "  SRAM pins: [tally $sram_pins]"
puts "  Paths whose end lies outside the traced fan-out: $unreached"
set others 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
        incr others
    }
}
puts "  Delay cells (HB*) under other names, not counted above: $others"
