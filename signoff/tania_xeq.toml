include = "signoff/tania_xeq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lanes2/tania_xeq.v"
def = "build/flow/results/asap7/tania_xeq/lanes2/6_final.def"
gds = "build/flow/results/asap7/tania_xeq/lanes2/6_final.gds"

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
model = ["sim/fakeram7_64x256.sv"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

[[rebuilt]]
committed = "views/tania_xeq.lef"
built = "build/views/tania_xeq.lef"

[[rebuilt]]
committed = "views/tania_xeq_ss.lib"
built = "build/views/tania_xeq_ss.lib"

[[rebuilt]]
committed = "views/tania_xeq_ff.lib"
built = "build/views/tania_xeq_ff.lib"
