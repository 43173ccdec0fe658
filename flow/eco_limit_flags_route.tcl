# Routing of the limit flag ECO's changed nets, with every other wire held
# The router moves neighbouring wires, clock nets too, when it routes on a routed database. Here
# every net that keeps its wiring becomes a special net whose wires and vias are fixed shapes, so
# that only the changed nets are routed; their new wiring is then put into the ECO's DEF.
# env: ECO_LEFS, ECO_OUT (eco_edit.def, changed_nets.txt), ECO_THREADS, ECO_TOP_LAYER

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_OUT)/eco_edit.def
set block [ord::get_db_block]

set changed {}
set file [open $::env(ECO_OUT)/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# held nets
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::report "ECO route: $held nets held as fixed shapes, [dict size $changed] to route"

# changed nets only, on the lower layers
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1

write_def $::env(ECO_OUT)/eco_routed_scratch.def
