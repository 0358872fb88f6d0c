# Buffet cluster sign-off

# The bump feed points come from the floorplan, written by flow/power_sources.tcl
include = ["signoff/buffet_cluster.limits.toml", "signoff/buffet_cluster.sources.toml"]
design = "designs/buffet_cluster.json"

# Tile views, from the routed tile unless -D points at a placed one, and the top's build folder, the main
# run's unless -D points at a variant's
[vars]
tile_views = "build/buffet_tile"
top = "build/buffet_cluster"

[files]
synth = "$top/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# Each SRAM counts at its enabled power, as at full load, whatever the workload's share of enabled cycles. The
# activity ends with the drain of the 16-beat workload, ahead of the workload run's short-token loads.
[power]
macro_mw.fakeram_256x64 = 3.0
to_ns = "workload_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/buffet_cluster.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/buffet_cluster.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buffet_cluster.shift.sdc"]

# Test pins outside shift, 40% of their clock as in shift
[[timing.port]]
name = ["t_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock and reset pins
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name = "buffet_tile"
lef = "$tile_views/buffet_tile.lef"
gds = "build/buffet_tile/final.gds"
lib = { slow = "$tile_views/buffet_tile_slow.lib", typical = "$tile_views/buffet_tile_typical.lib", fast = "$tile_views/buffet_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset pin, sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["mbist", "shift"]
reason = "the test modes keep both reset synchronizers, with no bypass"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_to_core"]
reason = "request into the core clock through u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack", "u_core_reset.*"]
reason = "acknowledge, cleared by the synchronized core reset, into the register port clock through u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata"]
reason = "holding registers (held_write, held_addr, held_wdata in the RTL), read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data*"]
reason = "core read data, taken into w_rdata only after the synchronized acknowledge"

# Static mode pins
[[crossing]]
scheme = "static"
from = ["t_scan_en", "t_bist_en"]
reason = "mode pins, changed only with the core idle or in reset"

# Outputs that no state drives high
[[allow]]
what = "constant_output"
names = ["n_credit_lines[2]", "n_credit_tokens[1]", "n_credit_tokens[2]"]
reason = "the credit counts are three bits wide, but at most two line credits and one token credit return in a cycle (Buffet cluster specification, Tokens and the L2)"

[[allow]]
what = "constant_output"
names = ["w_rdata[30]"]
reason = "no register of the map has a bit 30: the occupancy words hold six-bit counts in bytes, and only the window words use bit 31 (Buffet cluster interface, Register port)"

# Scan
[[inserted]]
hold = { t_scan_en = 0 }
ports = ["t_scan_in[8]", "t_scan_in[9]", "t_scan_in[10]", "t_scan_out[8]", "t_scan_out[9]", "t_scan_out[10]"]
stage = "layout"
reason = "the top's scan flops and its own chains 8 to 10 are added after synthesis; the tiles' chains 0 to 7 are connected in the RTL"
