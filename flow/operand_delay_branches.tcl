# Operand delay branch buffers
# Each stage-1 bit reaches the five write-once entries through a buffer of its own, which the
# placer pulls to the entries. It keeps their D pins off stage 1's output, which also starts the
# L2 products' paths, and gives the entries' write paths their hold delay. The buffers are kept
# from removal and resizing, and count with the hold cells.

set block [ord::get_db_block]
set branch_cell HB1xp67_ASAP7_75t_L

# entry D pins by the net that feeds them
set loads {}
foreach inst [$block getInsts] {
    if {![string match {*u_operand_delay.g_entry*} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        utl::error FLW 60 "Operand delay entry [$inst getName] has no D net"
    }
    dict lappend loads [[$d getNet] getName] "[$inst getName]/D"
}
if {![dict size $loads]} {
    utl::error FLW 61 "No operand delay entries found"
}

# one buffer a net
set count 0
dict for {net pins} $loads {
    set pin_list {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 62 "Operand delay entry pin $name not found by the timer"
        }
        lappend pin_list $pin
    }
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $pin_list \
        -buffer_name operand_branch_$count -net_name operand_branch_net_$count]
    incr count
}

set branches [get_cells operand_branch_*]
set_dont_touch $branches
utl::report "Operand delay: $count branch buffers ($branch_cell) to [llength [concat {*}[dict values $loads]]] entry pins"
