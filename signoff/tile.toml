# ============================================================================
# tile.toml : cgra_tile sign-off configuration
# ============================================================================

include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design  = "designs/tile.json"

# The timing ECO is the tile's last stage, so sign-off judges its output.
# Build folders of the ECO and of the routed tile that it starts from, which
# a run can move with -D tile_dir=... -D from_dir=...
[vars]
tile_dir = "build/tile_eco"
from_dir = "build/tile"

# The netlist before layout is the tile's own, since the ECO changes no RTL.
[files]
synth = "$from_dir/1_synth.v"
odb   = "$tile_dir/8_final.odb"
gds   = "$tile_dir/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# Placement is not kept, because resized cells are legalized again and may
# shift by a few sites. Every other cell stays locked where routing left it.
[frozen]
start  = "$from_dir/7_route.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the routed tile: sizes, threshold swaps and buffers from repair on extracted parasitics"
