include = "signoff/tania_xeq.limits.toml"
design = "build/eco/sram_clock_gating/design.json"
patience = 3

[files]
synth = "build/eco/sram_clock_gating/synth/lanes2/tania_xeq.v"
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
