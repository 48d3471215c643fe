include = ["signoff/mbf_tile.limits.toml", "signoff/mbf_tile.power.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_smp"]]
patience = 4

[files]
synth = "build/mbf_tile/synth.v"
odb = "build/mbf_tile/final.odb"
gds = "build/mbf_tile/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# Scan ports are timed against the shift clocks, which the specification gives no port budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
