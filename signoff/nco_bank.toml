# nco_bank: sign-off configuration of the top
include = ["signoff/nco_bank.limits.toml", "signoff/nco_bank_sources.toml"]
design = "design.json"
patience = 4

[vars]
# The database that the layout checks read; an earlier stage can be named with -D stage=...
stage = "6_final"

[files]
synth = "build/flow/results/asap7/nco_bank/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nco_bank/base/$stage.odb"
gds = "build/flow/results/asap7/nco_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nco_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nco_bank_shift.sdc"]

# The kit's model with a fault hook: plusargs place a stuck cell or an aliased
# address in one instance, for the bench's bist_fault run
[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram_model.v"]

[[macro]]
name = "nco_channel"
lef = "build/flow/results/asap7/nco_channel/base/nco_channel.lef"
gds = "build/flow/results/asap7/nco_channel/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/nco_channel/base/nco_channel_slow.lib", typical = "build/flow/results/asap7/nco_channel/base/nco_channel_typical.lib", fast = "build/flow/results/asap7/nco_channel/base/nco_channel_fast.lib" }

# Scan ports have no function with scan_en low; they take 40% of the core
# period each way, as in shift, so that every path through them is bounded.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.376]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

# Clock-domain crossings of the control port (ctrl_clk) and the core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.xfer_req", "u_config_bus.xfer_ack", "u_config_bus.core_reset_flag", "u_control_port.dropped"]
reason = "four-phase handshake levels and the core-reset flag, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.xfer_write", "u_control_port.xfer_addr", "u_control_port.xfer_wdata"]
to = ["u_config_bus.access_write", "u_config_bus.access_addr", "u_config_bus.access_wdata"]
reason = "held stable while xfer_req is high and taken only after its synchronized rise"

[[crossing]]
scheme = "qualified"
from = ["u_config_bus.read_hold"]
to = ["u_control_port.reg_rdata"]
reason = "held stable while xfer_ack is high and taken only after its synchronized rise"

# Reset pins, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first", "u_reset.u_core_sync.second"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_reset.u_ctrl_sync.first", "u_reset.u_ctrl_sync.second"]
modes = ["func"]
reason = "control reset pin, asserted asynchronously and released through reset_sync"

