# fec_top sign-off configuration

include = "signoff/fec_top.limits.toml"
design = "designs/fec_top.json"

# The layout stage and the tile views to judge. An earlier database serves the logic
# checks while working, and the tile views can be taken from a copy of a later tile.
[vars]
stage = "6_final"
flow = "single"
variant = "single_hold"
tile_views = "build/fec_tile/results/asap7/fec_tile/base"

# The routed top is mended by the scripted ECO stage (make top-eco), whose results
# stand beside the flow's as the flow variant "single_hold" (its last round). The
# earlier flow's are "base" and "eco8": make signoff TOP_FLOW=rounds passes them.
[files]
synth = "build/fec_top/results/asap7/fec_top/$flow/1_2_yosys.v"
odb = "build/fec_top/results/asap7/fec_top/$variant/$stage.odb"
gds = "build/fec_top/results/asap7/fec_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.sdc"]

# Scan pins in function mode, where only scan_in and scan_out are live. Chain 16 runs
# on ring_clk. scan_en reaches scan_out through the gate that holds it low, so in the
# flow, which leaves scan_en free, each side of that gate gets part of the cycle.
[[timing.port]]
name = ["scan_in[16]"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fec_tile"
lef = "$tile_views/fec_tile.lef"
gds = "build/fec_tile/results/asap7/fec_tile/base/6_final.gds"
lib = { slow = "$tile_views/fec_tile_slow.lib", typical = "$tile_views/fec_tile_typ.lib", fast = "$tile_views/fec_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "fec_tile/scan_in[0]" = 0, "fec_tile/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, sixteen core chains through the tiles' chains and one ring_clk chain; the RTL ties each tile's scan_in low, and the stitch drives it from the chain, which the tile's first flop only reads through SI, so it is held low here as in the RTL"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by two stages in its own domain and then used as a synchronous reset"

# handshakes between the ring registers and the core copies
[[crossing]]
scheme = "synchroniser"
from = ["u_csr/cfg_req*", "u_csr/cfg_ack*", "u_csr/snap_req*", "u_csr/snap_ack*", "u_core_reset_sync.q", "u_ring_reset_sync.q"]
reason = "request and acknowledge toggles, and each domain's synchronized reset level as seen by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr/cfg_hold*", "u_csr/holding*", "u_csr.snap_clear_hold"]
reason = "configuration, counter snapshots and the snapshot's clear flag are held while their toggle crosses, and loaded on the synchronized toggle"
