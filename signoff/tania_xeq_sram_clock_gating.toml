include = "signoff/tania_xeq.limits.toml"
design = "build/eco/sram_clock_gating/design.json"
patience = 3

[files]
synth = "build/eco/sram_clock_gating/netlist/tania_xeq.v"
def = "build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.def"
gds = "build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tania_xeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tania_xeq.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/sram_clock_gating/src/sim/fakeram7_64x256.sv"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Release 1.1 is an ECO on the routed release 1.0 layout: ports, pin shapes and order, outline and
# the place of every cell are kept, but for the eight SRAM clock buffers that the gates replace
# and the small logic cells that two of the gates pushed aside. Those moved by one or two sites
# or a row; no register, clock buffer or clock gate moved (runs/eco_sram_clock_gating.rst).
[frozen]
start = "build/flow/results/asap7/tania_xeq/lanes2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["sram_clock_buffer_*", "_051056_", "_051062_", "_051063_", "_051064_", "_051065_", "_053237_",
          "_055086_", "_055167_", "_055168_", "_059190_", "_059191_", "_059258_", "_066065_", "_081268_",
          "_081269_", "hold3342", "hold3857"]
reason = "each SRAM clock buffer is replaced by a clock gate four times its width at its place, and the logic cells under the gate move aside"

# cells changed: the eight gates for the eight buffers, the 21 hold cells at ends that the gates'
# load on the tree left under the flow's hold margin, and the tree buffer that drives six of the
# gates, one size up to carry their clock pins
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 1

# clock power of the standard cells, and the whole block, both below release 1.0's sign-off figures
[[goal]]
figure = "clock_power_mw"
max = 6.22

[[goal]]
figure = "power_mw"
max = 79.87

# release 1.1 hand-off views; release 1.0's stay held by its own configuration
[[rebuilt]]
committed = "views/release_1.1/tania_xeq.lef"
built = "build/eco/sram_clock_gating/views/tania_xeq.lef"

[[rebuilt]]
committed = "views/release_1.1/tania_xeq_ss.lib"
built = "build/eco/sram_clock_gating/views/tania_xeq_ss.lib"

[[rebuilt]]
committed = "views/release_1.1/tania_xeq_ff.lib"
built = "build/eco/sram_clock_gating/views/tania_xeq_ff.lib"
