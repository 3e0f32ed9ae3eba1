# The bumps that feed the drop analysis stand in floating_ffe_power.toml, which the
# top flow writes from its final database ([[rebuilt]] below holds the two copies
# equal).
include = [
    "signoff/floating_ffe.limits.toml",
    "signoff/floating_ffe_power.toml",
]
design = "design.json"
patience = 4

# Build folders of the top and of the tile's views, which a run may point elsewhere
# (-D top=... -D tile=...)
[vars]
top = "build/floating_ffe"
tile = "build/farrow_tile"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[rebuilt]]
committed = "signoff/floating_ffe_power.toml"
built = "$top/power_sources.toml"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.v"]

[[macro]]
name = "farrow_tile"
lef = "$tile/farrow_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/farrow_tile_slow.lib", typical = "$tile/farrow_tile_typical.lib", fast = "$tile/farrow_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Scan shift keeps the functional ports' budgets, as the shift SDC states them.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "main_*"
modes = ["shift"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: in shift, a chain's ends get the slow tester's budget; in func they
# carry no external budget, since scan_en at 0 leaves scan_in untimed.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
