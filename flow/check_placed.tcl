# Gate on a placed stage: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supply pins all stop the flow.
# Reads the stage's DEF, since OpenROAD cannot read the router's database.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {L SL} {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $::env(PLACED_DEF)

# constraints that match nothing
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC)
}
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# unconstrained endpoints
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -multiple_clock
}
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    fail "check_setup reports unconstrained or unclocked points"
}

# macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros placed, 8 expected"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "placement gate: $failures failures"
    exit 1
}
puts "placement gate: PASS"
