# Clock tree preparation

# Clock wires are estimated on M5 (about 19 ohm/um), where the tree's upper levels will be routed,
# in place of the platform's 51 ohm/um for every clock wire.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. They are taken off the clock here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 50 "SRAM [$inst getName] has no clock"
    }
    lappend ::sram_clock_pins [$inst getName]
    $iterm disconnect
}
utl::report "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
