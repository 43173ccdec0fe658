include = "signoff/tania_xeq_1250mhz.limits.toml"
design = "build/grade/1250mhz_release_2_3/design.json"
patience = 3

# Release 2.3: release 2.2's function, the lane's port registers held in reset until the lane's
# reset has acted, and release 2.1's clock, constraints, limits, operand delay, clock tree and spare
# cells, from its own synthesis and layout
[files]
synth = "build/grade/1250mhz_release_2_3/synth/lanes2/tania_xeq.v"
def = "build/grade/1250mhz_release_2_3/flow/results/asap7/tania_xeq/lanes2/6_final.def"
gds = "build/grade/1250mhz_release_2_3/flow/results/asap7/tania_xeq/lanes2/6_final.gds"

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
model = ["build/grade/1250mhz_release_2_3/src/sim/fakeram7_64x256.sv"]

# The bench clocks at the design description's 909 ps unless told, and power is taken at the
# signed-off period.
[power]
mode = "func"
workload = "test=workload +period_ns=0.8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# The release drops into the chip in place of release 1.x, so its ports, pin shapes, pin order and
# outline are release 1.0's (which every release kept). Every cell is placed anew.
[frozen]
start = "build/flow/results/asap7/tania_xeq/lanes2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes release 1.x's place on the chip, with the same abstract edge"

# release 2.3 hand-off views; the other releases keep theirs under their own configurations
[[rebuilt]]
committed = "views/release_2.3/tania_xeq.lef"
built = "build/grade/1250mhz_release_2_3/views/tania_xeq.lef"

[[rebuilt]]
committed = "views/release_2.3/tania_xeq_ss.lib"
built = "build/grade/1250mhz_release_2_3/views/tania_xeq_ss.lib"

[[rebuilt]]
committed = "views/release_2.3/tania_xeq_ff.lib"
built = "build/grade/1250mhz_release_2_3/views/tania_xeq_ff.lib"

# release 2.1's power and hold targets, which release 2.3 keeps, on sign-off's own figures; the
# standard-cell figure is the sum of the clock, register and logic groups
[[goal]]
figure = "power_mw"
max = 71.27

[[goal]]
figure = "clock_power_mw"
max = 7.96

[[goal]]
figure = "stdcell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 34.59

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006
