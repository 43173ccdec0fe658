include = "signoff/tania_xeq.limits.toml"
design = "build/eco/reset_hold/design.json"
patience = 3

# Release 1.2: release 1.1 with each lane's port registers held in reset until the lane's own reset
# has acted, an ECO on release 1.1's routed layout
[files]
synth = "build/eco/reset_hold/netlist/tania_xeq.v"
def = "build/eco/reset_hold/flow/results/asap7/tania_xeq/lanes2/6_final.def"
gds = "build/eco/reset_hold/flow/results/asap7/tania_xeq/lanes2/6_final.gds"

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
model = ["build/eco/reset_hold/src/sim/fakeram7_64x256.sv"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Every cell of release 1.1 keeps its place; the six gates go on fill.
[frozen]
start = "build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 drops into release 1.1's place on the chip, and the ECO only adds gates on fill"

# cells changed: per lane, one gate for the input port's reset and two for the output port's
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# power of the whole block not above release 1.1's sign-off figure
[[goal]]
figure = "power_mw"
max = 64.21

# release 1.2 hand-off views
[[rebuilt]]
committed = "views/release_1.2/tania_xeq.lef"
built = "build/eco/reset_hold/views/tania_xeq.lef"

[[rebuilt]]
committed = "views/release_1.2/tania_xeq_ss.lib"
built = "build/eco/reset_hold/views/tania_xeq_ss.lib"

[[rebuilt]]
committed = "views/release_1.2/tania_xeq_ff.lib"
built = "build/eco/reset_hold/views/tania_xeq_ff.lib"
