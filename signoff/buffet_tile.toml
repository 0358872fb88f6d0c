# Buffet tile sign-off

include = "signoff/buffet_tile.limits.toml"
design = "designs/buffet_tile.json"

[files]
synth = "build/buffet_tile/1_synth.v"
odb = "build/buffet_tile/final.odb"
gds = "build/buffet_tile/final.gds"

# Activity up to the drain of the 16-beat workload, ahead of the workload run's short-token loads
[power]
to_ns = "workload_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/buffet_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buffet_tile.shift.sdc"]

# Spine inputs from the top's registers
[[timing.port]]
name = ["rst_n", "x_fill_*", "x_wake", "x_window", "x_gate_force"]
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"

# Credit and status returns to the top
[[timing.port]]
name = ["x_credit_*", "x_occupancy", "x_error_*"]
modes = ["func"]
output_ns = [0.0, 0.54]
load_ff = 10

# South ports, the top's budget and its port buffer
[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan pins, 40% of the period as in shift
[[timing.port]]
name = ["t_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock pin
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Every port while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SRAM model for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram_256x64.sv"]

# Static mode pin
[[crossing]]
scheme = "static"
from = ["t_scan_en"]
reason = "scan enable, changed only with the tile idle or in reset"

# Scan
[[inserted]]
hold = { t_scan_en = 0 }
ports = ["t_scan_in", "t_scan_out"]
stage = "layout"
reason = "scan flops and the chain are added after synthesis"

# The tile's own bench, which drives its pins to see the root gate close and stay open
[[extra_bench]]
top = "buffet_tile_tb"
files = ["tb/buffet_tile_tb.sv"]
plusargs = ["+test=root_gate"]
