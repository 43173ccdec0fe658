# Limit flags by metal-only ECO on the routed release 2.1 database
# Each lane's flag logic is wired from spare cells between the read select's outputs and the D
# pins of m_axis_tdata[31:30]. No cell is added, removed, moved or resized: spares lose their ties
# and take the flag nets, and only the nets whose pins changed are written out for routing.
# env: ECO_START (.odb, or .def with ECO_LEFS), ECO_OUT (folder); for the timed trials ECO_LIBS,
# ECO_SDC, ECO_RC, ECO_TRIAL_ROUNDS and ECO_TRIAL_WIDTH

if {[info exists ::env(ECO_LIBS)]} {
    foreach lib $::env(ECO_LIBS) {
        read_liberty $lib
    }
}
if {[string match *.def $::env(ECO_START)]} {
    foreach lef $::env(ECO_LEFS) {
        read_lef $lef
    }
    read_def $::env(ECO_START)
} else {
    read_db $::env(ECO_START)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_OUT)

proc stop {message} {
    utl::error FLW 120 "ECO: $message"
}

# flag logic, one channel
# The flag is old | C & (U | V). C holds bits 0 to 2 unlike bit 13 and k low, U bits 3 to 12 high
# and bit 13 low, V bits 3 to 12 low and bit 13 high; nc, nw and no are C, U | V and old
# inverted. d0 to d13 are the channel's bits at the read select, k is slot bit 33 (high on
# readback and status beats) and old is the flag bit's own D. The two channels build U and V
# from different gate kinds, to use the spares beside each port evenly.
set shared_logic {
    b13 buf d13
    x0 xor2 d0 b13
    x1 xor2 d1 b13
    x2 xor2 d2 b13
    nk inv k
    c0 nand2 x0 x1
    c1 nand2 x2 nk
    nc or2 c0 c1
    va4 nor2 d11 d12
    v2 and2 va4 b13
    nw aoi21 v1 v2 ur
    no inv old
    out oai21 nc nw no
}
set flag_logic [dict create a [concat $shared_logic {
    ua0 nand2 d3 d4
    ua1 nand2 d5 d6
    ua2 nand2 d7 d8
    ua3 nand2 d9 d10
    ua4 nand2 d11 d12
    ub0 nor2 ua0 ua1
    ub1 nor2 ua2 ua3
    ub2 nor2 ua4 b13
    uc0 and2 ub0 ub1
    ur and2 uc0 ub2
    va0 or2 d3 d4
    va1 or2 d5 d6
    va2 or2 d7 d8
    va3 or2 d9 d10
    vb0 nor2 va0 va1
    vb1 nor2 va2 va3
    v1 and2 vb0 vb1
}] b [concat $shared_logic {
    ua0 and2 d3 d4
    ua1 and2 d5 d6
    ua2 and2 d7 d8
    ua3 and2 d9 d10
    ua4 nand2 d11 d12
    ub0 nand2 ua0 ua1
    ub1 nand2 ua2 ua3
    ub2 or2 ua4 b13
    uc0 or2 ub0 ub1
    ur nor2 uc0 ub2
    va0 nor2 d3 d4
    va1 nor2 d5 d6
    va2 nor2 d7 d8
    va3 nor2 d9 d10
    vb0 nand2 va0 va1
    vb1 nand2 va2 va3
    v1 nor2 vb0 vb1
}]]

# spare masters by function
# A function may take another spare whose extra input is tied low (aoi21 and oai21 as nand2) or
# joined to the first (aoi21 as nor2, nand2 and nor2 as inv). Pins are listed in the order of the function's inputs, and
# a pin named tie stays on the cluster's tie net.
set spare_kinds {
    inv INVx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
    dff0 DFFHQNx1_ASAP7_75t_L dff1 DFFHQNx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}
set function_cells {
    and2 {{and2 {A B}}}
    or2 {{or2 {A B}}}
    inv {{inv {A}} {nand2 {A+B}} {nor2 {A+B}}}
    xor2 {{xor2 {A B}}}
    buf {{buf {A}}}
    nand2 {{nand2 {A B}} {aoi21 {A1 A2 tie:B}} {oai21 {A1 B tie:A2}}}
    nor2 {{nor2 {A B}} {aoi21 {A1+A2 B}}}
    aoi21 {{aoi21 {A1 A2 B}}}
    oai21 {{oai21 {A1 A2 B}}}
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc find_register {prefix name} {
    set block [ord::get_db_block]
    foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
        set inst [$block findInst "$prefix.$name$suffix"]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    stop "no register $prefix.$name"
}

proc d_net {register} {
    set iterm [$register findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "[$register getName] has no D net"
    }
    return [$iterm getNet]
}

# A channel bit is tapped ahead of the hold and repair buffers on its D net, which were sized for
# the register alone.
proc select_net {net} {
    for {set step 0} {$step < 6} {incr step} {
        set driver [output_iterm $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [lindex [lmap t [[$driver getInst] getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] 0]
        set net [$input getNet]
    }
    return $net
}

# Registers, ports and tie cells that a net's fan-in reaches, through combinational cells.
proc support {net} {
    global support_of
    set name [$net getName]
    if {[info exists support_of($name)]} {
        return $support_of($name)
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found "port:[$bterm getName]"
        }
    }
    set driver [output_iterm $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found "register:[$inst getName]"
        } elseif {[string match TIE* [$master getName]]} {
            lappend found "tie:[$inst getName]"
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[support [$iterm getNet]]
                }
            }
        }
    } elseif {[llength $found] == 0} {
        lappend found "undriven:$name"
    }
    set support_of($name) [lsort -unique $found]
    return $support_of($name)
}

# A tapped net may reach only the lane's 16 slot registers of one beat bit and its read pointer.
proc check_tap {prefix net bit} {
    set slots 0
    foreach item [support $net] {
        lassign [split $item :] kind name
        set plain [string map {\\ {}} $name]
        if {$kind eq "register" && [string match "$prefix.g_slot\\\[*\\\].beat\\\[$bit\\\]*" $plain]} {
            incr slots
        } elseif {$kind eq "register" && [string match "$prefix.read_pointer*" $plain]} {
            continue
        } else {
            stop "tapped net [$net getName] for slot bit $bit reaches $item"
        }
    }
    if {$slots != 16} {
        stop "tapped net [$net getName] reaches $slots slot registers of bit $bit, 16 expected"
    }
}

# The read select's net for slot bit 33 lies in the fan-in of m_axis_tuser[1]'s D, before the
# load enable and the port reset: the net nearest that D whose fan-in is the 16 slot registers'
# bit 33 and the read pointer alone.
proc find_kind_net {prefix} {
    set register [find_register $prefix {m_axis_tuser[1]}]
    set level [list [d_net $register]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set clean 1
            set slots 0
            foreach item [support $net] {
                lassign [split $item :] kind name
                set plain [string map {\\ {}} $name]
                if {$kind eq "register" && [string match "$prefix.g_slot\\\[*\\\].beat\\\[33\\\]*" $plain]} {
                    incr slots
                } elseif {!($kind eq "register" && [string match "$prefix.read_pointer*" $plain])} {
                    set clean 0
                }
            }
            if {$clean && $slots == 16} {
                return $net
            }
            set driver [output_iterm $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    stop "no read select net for slot bit 33 in the fan-in of [$register getName]"
}

# The flag register must hold the bit itself: its QN reaches the port through an odd number of
# inverters, with buffers (BUF, HB) between.
proc check_polarity {register port} {
    set level [list [list [[$register findITerm QN] getNet] 0]]
    for {set step 0} {$step < 5 && [llength $level]} {incr step} {
        set next {}
        foreach item $level {
            lassign $item net inverters
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] ne $port} continue
                if {$inverters % 2 == 1} {
                    return
                }
                stop "[$register getName] reaches $port through $inverters inverters"
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName] -> kind]} continue
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend next [list [$term getNet] [expr {$inverters + ($kind eq "INV")}]]
                    }
                }
            }
        }
        set level $next
    }
    stop "[$register getName] does not reach $port through inverters and buffers"
}

# lanes
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_output_port)\.m_axis_tdata\\?\[30\\?\]} [$inst getName] -> prefix]} {
        lappend lanes $prefix
    }
}
set lanes [lsort -unique $lanes]
if {[llength $lanes] == 0} {
    stop "no output port with m_axis_tdata\[30\]"
}

# taps of each lane and channel
set taps {}
set tap_lines {}
foreach prefix $lanes {
    if {![regexp {lane(\d+)\.u_output_port$} $prefix -> lane]} {
        stop "no lane number in $prefix"
    }
    set kind_net [find_kind_net $prefix]
    check_tap $prefix $kind_net 33
    lappend tap_lines "$prefix k 33 [$kind_net getName]"
    foreach channel {a b} base {0 14} flag {30 31} {
        set nets [dict create k $kind_net]
        for {set bit 0} {$bit < 14} {incr bit} {
            set net [select_net [d_net [find_register $prefix "m_axis_tdata\[[expr {$base + $bit}]\]"]]]
            check_tap $prefix $net [expr {$base + $bit}]
            dict set nets d$bit $net
            lappend tap_lines "$prefix d$bit [expr {$base + $bit}] [$net getName]"
        }
        set register [find_register $prefix "m_axis_tdata\[$flag\]"]
        check_polarity $register "m${lane}_axis_tdata\[$flag\]"
        set old [d_net $register]
        check_tap $prefix $old $flag
        dict set nets old $old
        lappend tap_lines "$prefix old $flag [$old getName]"
        dict set taps "$lane $channel" [dict create prefix $prefix register $register nets $nets]
    }
}
set out [open $::env(ECO_OUT)/taps.txt w]
puts $out [join $tap_lines \n]
close $out

# free spares
# Every spare must be free: each input on its cluster's tie net and its output unconnected.
set kind_of_master {}
foreach {kind cell} $spare_kinds {
    dict set kind_of_master $kind $cell
}
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} continue
    incr spare_count
    if {![dict exists $kind_of_master $kind]} {
        stop "spare [$inst getName] is of no known kind"
    }
    if {[[$inst getMaster] getName] ne [dict get $kind_of_master $kind]} {
        stop "spare [$inst getName] is a [[$inst getMaster] getName], not a [dict get $kind_of_master $kind]"
    }
    if {$kind eq "tie"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set used 1
            }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_c${cluster}_tie_net"} {
            set used 1
        }
    }
    if {$used} {
        stop "spare [$inst getName] is in use or has an input off its tie net"
    }
    if {$kind in {dff0 dff1}} continue
    lassign [$inst getLocation] x y
    dict set free [$inst getName] [list $kind $x $y]
}
if {$spare_count == 0} {
    stop "the design has no spare cells"
}

# centre of a gate's wanted place: its placed neighbours, else the flag register
proc centre {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc pin_point {net} {
    set driver [output_iterm $net]
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# gates, from the output back to the taps
# Gates that only one kind of spare can serve go first, then those that take substitutes, each
# group deepest paths first. Each takes the nearest free spare that can serve its function, from
# the centre of the gates it drives and the taps it reads. Then gates move to other free spares, or trade
# spares, while that brings the estimated arrival at the flag registers earlier.
proc pins_for {function kind} {
    foreach option [dict get $::function_cells $function] {
        if {[lindex $option 0] eq $kind} {
            return [lindex $option 1]
        }
    }
    return ""
}

# Each form is put in order from the output back to the taps.
proc backward_order {logic} {
    set gates {}
    set rest $logic
    while {[llength $rest]} {
        set line [lrange $rest 0 [expr {[lindex $rest 1] in {aoi21 oai21} ? 4 : ([lindex $rest 1] in {inv buf} ? 2 : 3)}]]
        set rest [lrange $rest [llength $line] end]
        dict set gates [lindex $line 0] $line
    }
    set done {}
    set order {}
    while {[dict size $done] < [dict size $gates]} {
        set progress 0
        dict for {name line} $gates {
            if {[dict exists $done $name]} continue
            set ready 1
            dict for {other other_line} $gates {
                if {![dict exists $done $other] && $name in [lrange $other_line 2 end]} {
                    set ready 0
                }
            }
            if {$ready} {
                lappend order $line
                dict set done $name 1
                set progress 1
            }
        }
        if {!$progress} {
            stop "the flag logic has a loop"
        }
    }
    return $order
}
set orders {}
foreach channel {a b} {
    dict set orders $channel [backward_order [dict get $flag_logic $channel]]
}

# Levels a gate could lose: the form's depth less the deepest path through the gate.
proc spare_levels {order} {
    set level {}
    foreach line [lreverse $order] {
        set inputs [lassign $line name function]
        set deepest 0
        foreach input $inputs {
            if {[dict exists $level $input]} {
                set deepest [expr {max($deepest, [dict get $level $input])}]
            }
        }
        dict set level $name [expr {$deepest + 1}]
    }
    set height [dict create out 1]
    foreach line $order {
        set inputs [lassign $line name function]
        foreach input $inputs {
            if {![dict exists $height $input] || [dict get $height $input] < [dict get $height $name] + 1} {
                dict set height $input [expr {[dict get $height $name] + 1}]
            }
        }
    }
    set result {}
    foreach line $order {
        set name [lindex $line 0]
        dict set result $name [expr {[dict get $level out] - [dict get $level $name] - [dict get $height $name] + 1}]
    }
    return $result
}
set slack_levels {}
foreach channel {a b} {
    dict set slack_levels $channel [spare_levels [dict get $orders $channel]]
}
set gates {}
set taken {}
set fixed {}
set net_pins {}
set queue {}
foreach key [lsort [dict keys $taps]] {
    set channel [lindex $key 1]
    set position 0
    foreach line [dict get $orders $channel] {
        set kinds [llength [dict get $function_cells [lindex $line 1]]]
        lappend queue [list [expr {10 * $kinds + [dict get $slack_levels $channel [lindex $line 0]]}] \
            [incr position] $key $line]
    }
}
set consumers {}
foreach item $queue {
    lassign $item levels position key line
    foreach input [lrange $line 2 end] {
        dict lappend consumers "$key $input" [lindex $line 0]
    }
}
set placed {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $queue]] {
    lassign $item levels position key line
    set inputs [lassign $line name function]
    set nets [dict get $taps $key nets]
    lassign [[dict get $taps $key register] getLocation] rx ry
    set id "$key $name"
    set points {}
    foreach consumer [expr {[dict exists $consumers $id] ? [dict get $consumers $id] : {}}] {
        if {[dict exists $placed "$key $consumer"]} {
            lappend points [dict get $placed "$key $consumer"]
        }
    }
    if {$name eq "out"} {
        lappend points [list $rx $ry]
        dict set fixed "$id register" [list $rx $ry]
        dict lappend net_pins $id "$id register"
    }
    foreach input $inputs {
        if {[dict exists $nets $input]} {
            set point [pin_point [dict get $nets $input]]
            lappend points $point
            dict set fixed "$key $input driver" $point
            if {![dict exists $net_pins "$key $input"]} {
                dict lappend net_pins "$key $input" "$key $input driver"
            }
        }
        dict lappend net_pins "$key $input" $id
    }
    dict lappend net_pins $id $id
    if {[llength $points] == 0} {
        lappend points [list $rx $ry]
    }
    lassign [centre $points] cx cy
    set best ""
    foreach {spare place} $free {
        lassign $place kind x y
        if {[pins_for $function $kind] eq ""} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stop "no free spare for $name ($function) of lane [lindex $key 0] channel [lindex $key 1]"
    }
    dict set placed $id [lrange [dict get $free $best] 1 2]
    dict set gates $id [dict create function $function inputs $inputs spare $best]
    dict set taken $best $id
    dict unset free $best
}

# spare places, and the nets of each gate
set all_spares $free
dict for {id gate} $gates {
    set spare [dict get $gate spare]
    set inst [$block findInst $spare]
    lassign [$inst getLocation] x y
    regexp {_([a-z0-9]+)$} $spare -> kind
    dict set all_spares $spare [list $kind $x $y]
}
set nets_of {}
dict for {net pins} $net_pins {
    foreach pin $pins {
        if {[dict exists $gates $pin]} {
            dict lappend nets_of $pin $net
        }
    }
}

# Nets on the channel's deepest paths weigh 1, those a level shallower a half, and so on, so
# that spares far from the port go where the flag logic has levels to spare.
proc point_of {pin} {
    global gates fixed all_spares
    if {[dict exists $fixed $pin]} {
        return [dict get $fixed $pin]
    }
    return [lrange [dict get $all_spares [dict get $gates $pin spare]] 1 2]
}

proc net_length {net} {
    set xs {}
    set ys {}
    foreach pin [dict get $::net_pins $net] {
        lassign [point_of $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# delay estimate at the slow corner, ps: the driver's own delay, and its drive resistance times
# the wire (0.19 fF/um of half-perimeter) and the pins (0.6 fF each) it charges
set drive {
    tap {0 8} inv {8 4} buf {20 3} nand2 {15 8} nor2 {15 10} and2 {25 3} or2 {25 3}
    aoi21 {15 7} oai21 {15 6} xor2 {35 6}
}
proc net_delay {net kind} {
    lassign [dict get $::drive $kind] own resistance
    set load [expr {0.19 * [net_length $net] / $::dbu + 0.6 * ([llength [dict get $::net_pins $net]] - 1)}]
    expr {$own + $resistance * $load}
}

# estimated arrival at the flag register, from the taps
proc channel_arrival {key} {
    global gates all_spares
    set arrival {}
    foreach line [lreverse [dict get $::orders [lindex $key 1]]] {
        set inputs [lassign $line name function]
        set latest 0
        foreach input $inputs {
            if {[dict exists $arrival $input]} {
                set time [dict get $arrival $input]
            } else {
                set time [net_delay "$key $input" tap]
            }
            set latest [expr {max($latest, $time)}]
        }
        set kind [lindex [dict get $all_spares [dict get $gates "$key $name" spare]] 0]
        dict set arrival $name [expr {$latest + [net_delay "$key $name" $kind]}]
    }
    dict get $arrival out
}

proc gates_length {ids} {
    set keys {}
    foreach id $ids {
        lappend keys [lrange $id 0 1]
    }
    set total 0
    foreach key [lsort -unique $keys] {
        set total [expr {$total + [channel_arrival $key]}]
    }
    return $total
}

proc fits {id spare} {
    expr {[pins_for [dict get $::gates $id function] [lindex [dict get $::all_spares $spare] 0]] ne ""}
}

set rounds 0
set improved 1
while {$improved && $rounds < 40} {
    set improved 0
    incr rounds
    foreach id [dict keys $gates] {
        set own [dict get $gates $id spare]
        set before [gates_length [list $id]]
        set best_gain 0
        set best ""
        foreach spare [dict keys $all_spares] {
            if {$spare eq $own || ![fits $id $spare]} continue
            if {[dict exists $taken $spare]} {
                set other [dict get $taken $spare]
                if {![fits $other $own]} continue
                set pair [list $id $other]
                set old [gates_length $pair]
                dict set gates $id spare $spare
                dict set gates $other spare $own
                set gain [expr {$old - [gates_length $pair]}]
                dict set gates $id spare $own
                dict set gates $other spare $spare
            } else {
                dict set gates $id spare $spare
                set gain [expr {$before - [gates_length [list $id]]}]
                dict set gates $id spare $own
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set best $spare
            }
        }
        if {$best eq ""} continue
        if {[dict exists $taken $best]} {
            set other [dict get $taken $best]
            dict set gates $other spare $own
            dict set taken $own $other
        } else {
            dict unset taken $own
        }
        dict set gates $id spare $best
        dict set taken $best $id
        set improved 1
    }
}
set total 0
foreach net [dict keys $net_pins] {
    set total [expr {$total + [net_length $net]}]
}
set estimates {}
foreach key [lsort [dict keys $taps]] {
    lappend estimates "$key [format %.0f [channel_arrival $key]]"
}
utl::report "ECO: spares chosen in $rounds rounds, [format %.1f [expr {double($total) / $dbu}]] um of flag nets by half-perimeter"
utl::report "ECO: estimated flag logic delay by lane and channel (ps): [join $estimates {, }]"

# wiring
# Spare and tie nets are dont_touch from placement, so the flag is cleared on the spares wired.
# A gate's input is the tap or gate output net, or the repeater net that took that net's spare loads.
set repeated {}
proc net_of {key name} {
    set nets [dict get $::taps $key nets]
    set net [expr {[dict exists $nets $name] ? [dict get $nets $name] : [output_net $key $name]}]
    if {[dict exists $::repeated [$net getName]]} {
        return [[ord::get_db_block] findNet [dict get $::repeated [$net getName]]]
    }
    return $net
}

proc output_net {key name} {
    lassign $key lane channel
    set block [ord::get_db_block]
    set net [$block findNet "limit_flags_${lane}${channel}_$name"]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "limit_flags_${lane}${channel}_$name"]
    }
    return $net
}

proc spare_pins {id spare} {
    pins_for [dict get $::gates $id function] [lindex [dict get $::all_spares $spare] 0]
}

proc output_of {inst} {
    lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0
}

proc attach {id spare} {
    set inst [[ord::get_db_block] findInst $spare]
    $inst setDoNotTouch 0
    set inputs [dict get $::gates $id inputs]
    set pins [spare_pins $id $spare]
    foreach pin $pins input [concat $inputs [lrepeat [expr {[llength $pins] - [llength $inputs]}] {}]] {
        if {[string match tie:* $pin]} continue
        set net [net_of [lrange $id 0 1] $input]
        foreach single [split $pin +] {
            set iterm [$inst findITerm $single]
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
        }
    }
    [output_of $inst] connect [output_net [lrange $id 0 1] [lindex $id 2]]
}

# A spare given back takes its cluster's tie net on every input again.
proc detach {id spare} {
    set block [ord::get_db_block]
    set inst [$block findInst $spare]
    regexp {^spare_c(\d+)_} $spare -> cluster
    set tie [$block findNet "spare_c${cluster}_tie_net"]
    foreach pin [spare_pins $id $spare] {
        if {[string match tie:* $pin]} continue
        foreach single [split $pin +] {
            set iterm [$inst findITerm $single]
            $iterm disconnect
            $iterm connect $tie
        }
    }
    [output_of $inst] disconnect
}

dict for {id gate} $gates {
    attach $id [dict get $gate spare]
}

# flag registers take the new D
set old_d {}
foreach key [lsort [dict keys $taps]] {
    set register [dict get $taps $key register]
    set iterm [$register findITerm D]
    dict set old_d $key [$iterm getNet]
    $iterm disconnect
    $iterm connect [output_net $key out]
}

# timing-driven choice
# With the libraries and constraints given, gates on each flag register's worst path, the worst
# register first, try the spares nearest their neighbours, one at a time, timed with placement
# parasitics; a trial stays only where it raises the worst flag slack, or the sum of the flag
# slacks at the same worst.
if {[info exists ::env(ECO_LIBS)] && $::env(ECO_LIBS) ne ""} {
    set ::env(SIGNOFF_MODE) 1
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    source $::env(ECO_RC)
    proc retime {} {
        estimate_parasitics -placement
    }
    proc flag_slacks {} {
        set slacks {}
        foreach key [lsort [dict keys $::taps]] {
            set pin [get_pins "[[dict get $::taps $key register] getName]/D"]
            set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
            lappend slacks [get_property $path slack]
        }
        return $slacks
    }
    proc score {slacks} {
        set total 0
        foreach slack $slacks {
            set total [expr {$total + min(0, $slack)}]
        }
        list [tcl::mathfunc::min {*}$slacks] $total
    }
    proc better {a b} {
        expr {[lindex $a 0] > [lindex $b 0] + 0.05 ||
              (abs([lindex $a 0] - [lindex $b 0]) <= 0.05 && [lindex $a 1] > [lindex $b 1] + 0.05)}
    }
    proc place_gate {id spare} {
        global gates taken
        set own [dict get $gates $id spare]
        detach $id $own
        if {[dict exists $taken $spare]} {
            set other [dict get $taken $spare]
            detach $other $spare
            dict set gates $other spare $own
            dict set taken $own $other
            attach $other $own
        } else {
            dict unset taken $own
        }
        dict set gates $id spare $spare
        dict set taken $spare $id
        attach $id $spare
    }
    retime
    set current [score [flag_slacks]]
    utl::report "ECO: flag slacks before the timed trials (ps): [lmap v [flag_slacks] {format %.1f $v}]"
    set limit [expr {[info exists ::env(ECO_TRIAL_ROUNDS)] ? $::env(ECO_TRIAL_ROUNDS) : 40}]
    set ::trial_width [expr {[info exists ::env(ECO_TRIAL_WIDTH)] ? $::env(ECO_TRIAL_WIDTH) - 1 : 19}]
    # repeaters
    # Once no spare move helps, a free BUFx2 next to a driver on the worst path may take over the
    # flag gates that the driver reaches over a long wire: a tap's x1 select cell, or a far spare.
    proc insert_repeater {net spare} {
        set block [ord::get_db_block]
        set inst [$block findInst $spare]
        $inst setDoNotTouch 0
        set new [odb::dbNet_create $block "limit_flags_repeat_$spare"]
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match spare_c* [[$iterm getInst] getName]] &&
                ![dict exists $::repeaters [[$iterm getInst] getName]]} {
                lappend moved $iterm
            }
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $new
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        [output_of $inst] connect $new
        dict set ::repeated [$net getName] [$new getName]
        return $moved
    }
    proc remove_repeater {net spare moved} {
        set block [ord::get_db_block]
        set inst [$block findInst $spare]
        regexp {^spare_c(\d+)_} $spare -> cluster
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect [$block findNet "spare_c${cluster}_tie_net"]
        set output [output_of $inst]
        set new [$output getNet]
        $output disconnect
        odb::dbNet_destroy $new
        dict unset ::repeated [$net getName]
    }
    set repeaters {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set tried {}
        set before $current
        for {set round 0} {$round < $limit} {incr round} {
            set slacks [flag_slacks]
            set keys [lmap pair [lsort -real -index 1 [lmap key [lsort [dict keys $taps]] slack $slacks {list $key $slack}]] {
                lindex $pair 0
            }]
            set moved 0
            foreach key $keys {
                set pin [get_pins "[[dict get $taps $key register] getName]/D"]
                set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
                set on_path {}
                foreach point [get_property $path points] {
                    set name [get_full_name [get_property $point pin]]
                    if {[regexp {^(spare_c\d+_[a-z0-9]+)/} $name -> spare] && [dict exists $taken $spare] && $spare ni $on_path} {
                        lappend on_path $spare
                    }
                }
                foreach spare $on_path {
                    set id [dict get $taken $spare]
                    set points {}
                    foreach net [dict get $nets_of $id] {
                        foreach other [dict get $net_pins $net] {
                            if {$other ne $id} {
                                lappend points [point_of $other]
                            }
                        }
                    }
                    lassign [centre $points] cx cy
                    set candidates {}
                    dict for {candidate place} $all_spares {
                        if {$candidate eq $spare || [dict exists $repeaters $candidate] || ![fits $id $candidate]} continue
                        if {[dict exists $taken $candidate] && ![fits [dict get $taken $candidate] $spare]} continue
                        lassign $place kind x y
                        lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] $candidate]
                    }
                    foreach item [lrange [lsort -real -index 0 $candidates] 0 $::trial_width] {
                        set candidate [lindex $item 1]
                        if {[dict exists $tried "$id $candidate"]} continue
                        dict set tried "$id $candidate" 1
                        place_gate $id $candidate
                        retime
                        set trial [score [flag_slacks]]
                        if {[better $trial $current]} {
                            set current $trial
                            set moved 1
                            break
                        }
                        place_gate $id $spare
                    }
                    if {$moved} break
                }
                if {$moved} break
            }
            if {!$moved} break
        }
        retime
        utl::report "ECO: pass $pass, flag slacks after $round timed rounds (ps): [lmap v [flag_slacks] {format %.1f $v}]"

        for {set round 0} {$round < $limit} {incr round} {
            set slacks [flag_slacks]
            set keys [lmap pair [lsort -real -index 1 [lmap key [lsort [dict keys $taps]] slack $slacks {list $key $slack}]] {
                lindex $pair 0
            }]
            set moved_any 0
            foreach key $keys {
                set pin [get_pins "[[dict get $taps $key register] getName]/D"]
                set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
                set drivers {}
                foreach point [get_property $path points] {
                    set sta_pin [get_property $point pin]
                    if {[get_property $sta_pin direction] ne "output"} continue
                    set iterm [sta::sta_to_db_pin $sta_pin]
                    if {$iterm eq "NULL" || $iterm eq ""} continue
                    set net [$iterm getNet]
                    set inst [$iterm getInst]
                    if {[string match limit_flags_repeat_* [$net getName]] || [dict exists $::repeated [$net getName]] ||
                        [$inst getName] eq [[dict get $taps $key register] getName]} continue
                    set loads 0
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && [string match spare_c* [[$load getInst] getName]]} {
                            incr loads
                        }
                    }
                    if {$loads > 0} {
                        lappend drivers [list $net $inst]
                    }
                }
                foreach item $drivers {
                    lassign $item net inst
                    lassign [$inst getLocation] dx dy
                    set candidates {}
                    dict for {candidate place} $all_spares {
                        lassign $place kind x y
                        if {$kind ne "buf" || [dict exists $repeaters $candidate] || [dict exists $taken $candidate]} continue
                        lappend candidates [list [expr {abs($x - $dx) + abs($y - $dy)}] $candidate]
                    }
                    foreach item [lrange [lsort -real -index 0 $candidates] 0 2] {
                        set candidate [lindex $item 1]
                        if {[dict exists $tried "repeat [$net getName] $candidate"]} continue
                        dict set tried "repeat [$net getName] $candidate" 1
                        set moved [insert_repeater $net $candidate]
                        retime
                        set trial [score [flag_slacks]]
                        if {[better $trial $current]} {
                            set current $trial
                            dict set repeaters $candidate [$net getName]
                            set moved_any 1
                            break
                        }
                        remove_repeater $net $candidate $moved
                    }
                    if {$moved_any} break
                }
                if {$moved_any} break
            }
            if {!$moved_any} break
        }
        retime
        utl::report "ECO: pass $pass, flag slacks with [dict size $repeaters] repeaters (ps): [lmap v [flag_slacks] {format %.1f $v}]"
        if {![better $current $before]} break
    }

    # A repeater whose gates all moved away is given back.
    dict for {spare net_name} $repeaters {
        set output [output_of [$block findInst $spare]]
        set loads [lmap t [[$output getNet] getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
        if {[llength $loads] == 0} {
            remove_repeater [$block findNet $net_name] $spare {}
            dict unset repeaters $spare
        }
    }
    retime
    utl::report "ECO: flag slacks after the timed trials, with [dict size $repeaters] repeaters (ps): [lmap v [flag_slacks] {format %.1f $v}]"
}

# edits, changed nets and the spares' places
set spare_gate {}
dict for {id gate} $gates {
    dict set spare_gate [dict get $gate spare] $id
}
set lines {}
set edits {}
set changed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set spare [$inst getName]
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)$} $spare -> cluster kind] || $kind eq "tie"} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set tie "spare_c${cluster}_tie_net"
    dict set changed $tie 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq $tie} continue
        lappend edits "$spare [[$iterm getMTerm] getName] $tie [[$iterm getNet] getName]"
        dict set changed [[$iterm getNet] getName] 1
    }
    lappend edits "$spare [[$output getMTerm] getName] - [[$output getNet] getName]"
    dict set changed [[$output getNet] getName] 1
    if {[dict exists $spare_gate $spare]} {
        set id [dict get $spare_gate $spare]
        set function [dict get $gates $id function]
    } else {
        set load [lindex [lmap t [[$output getNet] getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] 0]
        set id [dict get $spare_gate [[$load getInst] getName]]
        set id [list {*}[lrange $id 0 1] "repeater"]
        set function buf
    }
    lassign $id lane channel name
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %s %s %s %.3f %.3f" $lane $channel $name $function $spare \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach key [lsort [dict keys $taps]] {
    set register [dict get $taps $key register]
    set old [dict get $old_d $key]
    lappend edits "[$register getName] D [$old getName] [[[$register findITerm D] getNet] getName]"
    dict set changed [$old getName] 1
}

# Each changed net loses its wiring; the router gives it new wiring alone.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $::env(ECO_OUT)/gates.txt w]
puts $out "# lane channel gate function spare x y (um)"
puts $out [join $lines \n]
close $out
set out [open $::env(ECO_OUT)/edits.txt w]
puts $out "# instance pin old_net new_net (- for an unconnected pin)"
puts $out [join $edits \n]
close $out
set out [open $::env(ECO_OUT)/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
utl::report "ECO: [llength $lines] spares wired in [dict size $taps] flag channels, [dict size $changed] nets changed"

write_db $::env(ECO_OUT)/eco_edit.odb
write_def $::env(ECO_OUT)/eco_edit.def
