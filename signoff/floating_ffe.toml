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
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the chains are threaded through the tiles' scan inputs, which the tiles read only in shift (their scan_en comes from the top's, held at 0 here)"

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

# Clock-domain crossings (doc/spec.rst, Configuration transfer)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.configuration.acknowledge", "u_control.registers.state_request"]
reason = "ack and req of the four-phase configuration handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.core_reset_sync.stage1", "u_control.registers.core_reset_sync.stage1"]
reason = "the core reset, sampled by two plain flops on clk, so it is asserted and released synchronously and acts only while clk runs, and seen by the APB side through a synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.apb_reset_sync.stage1"]
reason = "the APB reset, sampled by two plain flops on pclk, so it is asserted and released synchronously and acts only while pclk runs"

[[crossing]]
scheme = "qualified"
from = [
    "u_control.registers.held_gain",
    "u_control.registers.held_enable",
    "u_control.registers.held_delay",
    "u_control.registers.held_phase",
    "u_control.registers.held_gain_step",
    "u_control.registers.held_freeze",
    "u_control.registers.held_latency",
    "u_control.registers.held_delay_step",
    "u_control.registers.held_mask",
]
reason = "the held word set and mask on pclk, stable while req is high, copied into core registers in the cycle in which the synchronized req is first seen high with ack low"

[[crossing]]
scheme = "qualified"
from = [
    "u_control.configuration.snapshot_gain",
    "u_control.configuration.snapshot_delay",
]
reason = "the snapshot of the live gains and delays on clk, taken in cycle A alone (it has no reset, so a core reset leaves it as it is), stable from the edge at which the synchronized ack rises to the next handshake, copied on the edges of REQ"

# Ports that the register map leaves unused (doc/interface.rst, Registers)
[[allow]]
what = "constant_output"
names = ["apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 24, and unlisted bits read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "addresses are word addresses with apb_paddr[1:0] ignored, and no register has a field above bit 24, so those write bits are ignored"
