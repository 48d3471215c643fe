include = ["signoff/mbf_tile.limits.toml", "signoff/mbf_tile.power.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_smp"]]
patience = 4

# The build folder of the database judged; `-D build=FOLDER` judges another run's.
[vars]
build = "build/mbf_tile"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile_func.sdc", "constraints/mbf_tile_func_case.sdc"]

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

# CLOCK-DOMAIN CROSSINGS (interface note, section Clock domain crossings)
[[crossing]]
scheme = "synchroniser"
from = ["commit_request_reg", "commit_acknowledge_reg", "snapshot_request_reg", "snapshot_acknowledge_reg"]
reason = "four-phase request and acknowledge levels between pclk and clk_core, each into a two-stage mbf_sync"

[[crossing]]
scheme = "qualified"
from = ["staging_reference[*]_reg", "staging_element_enable[*]_reg", "staging_beam_enable[*]_reg", "u_apb.g_beam[*].g_present.base[*]_reg", "u_apb.g_beam[*].g_present.focus[*]_reg", "u_apb.g_beam[*].g_present.row[*]_reg", "u_apb.g_beam[*].g_present.col[*]_reg", "commit_clear_reg"]
reason = "staging registers, held still while the commit request is high; the core copies them through a clock gate opened by its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_count[*]_reg", "snapshot_aligned_reg", "snapshot_phase_error_reg"]
reason = "counter snapshot, loaded a core cycle before the acknowledge rises; it has no reset, so it holds still until pclk has seen the acknowledge and read it, a core reset included"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock (interface note, section Resets)"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs, held low in function mode and high in scan shift; they change only while the clocks are stopped"
