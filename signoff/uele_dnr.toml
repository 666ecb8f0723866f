include = ["signoff/uele_dnr.limits.toml", "signoff/sources$feed.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/uele_dnr/1_synth.v"
odb = "build/uele_dnr/6_final.odb"
gds = "build/uele_dnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN
# The scan ports stand in the RTL with scan_out tied low; the flow swaps the flops
# to their scan twins at the floorplan and stitches the chains after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# MACROS
# The flow writes run-time copies of the fakeram Liberty without power groups, so
# the macro figures of [power] are the only macro power.
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/uele_dnr/lib/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
lib = { typical = "build/uele_dnr/lib/fakeram7_256x256.lib" }
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/uele_dnr/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# POWER
[power]
workload = "test=workload"

# FAULTS
# A stuck bit in the 256x256 model must fail the BIST run (design review, row 5).
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench:run/test=bist"

# VARIANTS
# -D feed=_single takes one feed point a bump instead of every strap under its pad.
[vars]
feed = ""
