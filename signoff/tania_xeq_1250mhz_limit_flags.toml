include = "signoff/tania_xeq_1250mhz.limits.toml"
design = "build/eco/limit_flags/design.json"
patience = 3

# Release 2.2: release 2.1 with the limit flags in bits 31:30 of result beats, made on release 2.1's
# routed database from its spare cells. The ECO netlist is release 2.1's final netlist with the
# flag gates (make lf-equiv proves it against release 2.1's and against the patched RTL).
[files]
synth = "build/eco/limit_flags/netlist/tania_xeq.v"
def = "build/eco/limit_flags/flow/results/asap7/tania_xeq/lanes2/6_final.def"
gds = "build/eco/limit_flags/flow/results/asap7/tania_xeq/lanes2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tania_xeq_1250mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tania_xeq_1250mhz.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/limit_flags/src/sim/fakeram7_64x256.sv"]

[power]
mode = "func"
workload = "test=workload +period_ns=0.8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# A metal-only change: the cells of release 2.1, in their places, with their clock tree, and only
# the layers that the flag nets are routed on may differ.
[frozen]
start = "build/grade/1250mhz_low_power/flow/results/asap7/tania_xeq/lanes2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the flags are wired from release 2.1's spare cells, so that only metal and via masks change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the ECO's own changed nets (changed_nets.txt of the edit step): tapped nets, flag and repeater
# nets, and the tie nets of the wired spares
[[goal]]
figure = "nets_rerouted"
max = 204

# release 2.1's hold target
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# release 2.2 hand-off views; the other releases keep theirs under their own configurations
[[rebuilt]]
committed = "views/release_2.2/tania_xeq.lef"
built = "build/eco/limit_flags/views/tania_xeq.lef"

[[rebuilt]]
committed = "views/release_2.2/tania_xeq_ss.lib"
built = "build/eco/limit_flags/views/tania_xeq_ss.lib"

[[rebuilt]]
committed = "views/release_2.2/tania_xeq_ff.lib"
built = "build/eco/limit_flags/views/tania_xeq_ff.lib"
