# fec_tile sign-off configuration

include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[files]
synth = "build/fec_tile/results/asap7/fec_tile/base/1_2_yosys.v"
odb = "build/fec_tile/results/asap7/fec_tile/base/6_final.odb"
gds = "build/fec_tile/results/asap7/fec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile.sdc"]

# Port budgets of the tile. Every tile input is captured in a flop at the tile edge and
# every output leaves from one, so each top-to-tile transfer has a whole cycle for its
# wire. Of the 862 ps left after setup uncertainty, the tile keeps 160 ps on its side
# of a port: port buffer, local wire and setup, or clock to output and port buffer,
# which took 130 ps with the 5% derate once placed, and 30 ps for the skew of its
# port registers. The outside gets 702 ps for its own flop and the wire. Its flop's
# clock to output (about 25 ps at FF) gives every input at least 20 ps for hold.
[[timing.port]]
name = ["disp_*", "kes_*", "rel_*", "coef_sel*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.702]

[[timing.port]]
name = ["res_*", "coef_data*"]
modes = ["func"]
output_ns = [0.0, 0.702]

# Scan pins are static in function mode. The flow times them free, and scan_en
# reaches scan_out through the gate that holds it low, so each side gets 300 ps.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# In scan shift the data inputs still reach their port flops' D pins, and they come
# from flops at the top as in function mode
[[timing.port]]
name = ["disp_*", "kes_*", "rel_*", "coef_sel*", "rst_n"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"

# The tile is tested where it stands, inside the top's bench, whose SRAMs need this model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
