# ============================================================================
# tile.toml : cgra_tile sign-off configuration
# ============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/8_final.odb"
gds   = "build/tile/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc", "constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Mesh ports: 613 ps outside the tile, and -50 ps of hold against the mean
# clock arrival so that a link absorbs 100 ps of skew between tiles.
[[timing.port]]
name      = ["mesh_*"]
modes     = ["func"]
input_ns  = [-0.050, 0.613]
output_ns = [-0.050, 0.613]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Epoch and drain sideband
[[timing.port]]
name      = ["sideband_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Clock, reset and scan in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
