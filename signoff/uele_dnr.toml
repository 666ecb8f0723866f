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

# CROSSINGS
# The ring's register access crosses by a toggle handshake. Each side holds its
# request or answer until the other side has taken it on the synchronized toggle.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_toggle_reg", "u_ring.pixel_clear_seen_reg", "u_ring.pixel_clearing_reg", "u_ring.request_toggle_reg", "u_ring.ring_clear_seen_reg", "u_ring.ring_clearing_reg"]
reason = "handshake toggles and reset clear flags of the ring crossing, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring.u_reset_sync.first_stage_reg", "u_ring.u_reset_sync.second_stage_reg"]
reason = "ring reset, asserted at the pin and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_reset_pix.first_stage_reg", "u_reset_pix.second_stage_reg", "u_reset_pix.g_hold.hold_stage[*]_reg"]
reason = "pixel reset, asserted at the pin and released through its reset synchronizer and 30 hold stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring.acknowledge_status[*]_reg", "u_ring.acknowledge_data[*]_reg"]
reason = "answer held in the pixel domain, taken by the ring domain on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_complement_reg", "u_ring.request_data_complement[*]_reg", "u_ring.request_address_complement[*]_reg"]
reason = "request held in the ring domain, taken by the pixel domain on the synchronized request toggle"

# POWER
# The power check averages over the workload's full-rate window, which the run
# prints as figures.
[power]
workload = "test=workload"
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

# FAULTS
# A stuck bit in the 256x256 model must fail the BIST run (design review, row 5).
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench:run/test=bist"

# VARIANTS
# -D feed=_single takes one feed point a bump instead of every strap under its pad.
[vars]
feed = ""
