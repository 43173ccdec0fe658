# Clock tree preparation

# Clock wires are estimated on M5 (about 19 ohm/um), where the tree's upper levels will be routed,
# in place of the platform's 51 ohm/um for every clock wire.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. They are taken off the clock here and hung on the register tree once it is built.
# Where a macro has a clock gate of its own (release 2.0), the gate stays on the macro and its
# clock pin is taken off the clock instead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 50 "SRAM [$inst getName] has no clock"
    }
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    lappend ::sram_clock_pins [$inst getName]
    if {$gate eq ""} {
        $iterm disconnect
    } else {
        if {[llength [$net getITerms]] != 2} {
            utl::error FLW 52 "the clock gate [$gate getName] of SRAM [$inst getName] drives other pins too"
        }
        dict set ::sram_clock_gates [$inst getName] [$gate getName]
        [$gate findITerm CLK] disconnect
    }
}
utl::report "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
if {[dict size $::sram_clock_gates]} {
    utl::report "Clock: [dict size $::sram_clock_gates] of them by their own clock gate's clock pin"
}
