# ============================================================================
# config.mk : cgra_array flow settings by stage
# ============================================================================

ARRAY_BUILD   ?= build/array
ARRAY_THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The tile is a hardened macro. Its sources are parsed for its ports and
# never elaborated.
ARRAY_RTL := rtl/cgra_pkg.sv \
             rtl/clock_gate.sv \
             rtl/sync_cell.sv \
             rtl/reset_sync.sv \
             rtl/async_fifo.sv \
             rtl/ingress_lane.sv \
             rtl/stream_ingress.sv \
             rtl/egress_lane.sv \
             rtl/stream_egress.sv \
             rtl/controller_row.sv \
             rtl/epoch_controller.sv \
             rtl/cgra_array.sv
ARRAY_BLACKBOX_RTL := rtl/switch_input.sv \
                      rtl/switch_output.sv \
                      rtl/switch_arbiter.sv \
                      rtl/cgra_switch.sv \
                      rtl/pe_operand_queue.sv \
                      rtl/pe_partial_product.sv \
                      rtl/pe_alu.sv \
                      rtl/pe_result_queue.sv \
                      rtl/cgra_pe.sv \
                      rtl/cgra_config.sv \
                      rtl/cgra_tile.sv
ARRAY_PERIOD_PS    := 943

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Placement repairs at SS alone, so it reads only the tile's SS model.
# Sign-off reads all three corners.
ARRAY_TILE_LEF     ?= build/tile/views/cgra_tile.lef
ARRAY_TILE_LIBS    ?= build/tile/views/cgra_tile_SS.lib
ARRAY_TILE_CORNERS ?= build/tile/views/cgra_tile_SS.lib \
                      build/tile/views/cgra_tile_TT.lib \
                      build/tile/views/cgra_tile_FF.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Nominal gaps in um. The floorplan rounds each channel up so that the tile
# pitch lands on the site, row and M7 track grids, and never past 12 um.
ARRAY_STRIP_WEST  := 12
ARRAY_STRIP_EAST  := 12
ARRAY_CHANNEL     := 10
ARRAY_SOUTH       := 10
ARRAY_NORTH       := 5.4
ARRAY_GAP_LIMIT   := 12

# Signals route up to M7, which is all they have over the tiles. M8 and M9
# carry supply alone.
ARRAY_SIGNAL_LAYERS := M2-M7
ARRAY_CLOCK_LAYERS  := M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
ARRAY_PLACE_DENSITY := 0.55
ARRAY_SETUP_MARGIN  := 10

export ARRAY_STRIP_WEST ARRAY_STRIP_EAST ARRAY_CHANNEL ARRAY_SOUTH ARRAY_NORTH ARRAY_GAP_LIMIT
export ARRAY_SIGNAL_LAYERS ARRAY_CLOCK_LAYERS ARRAY_PLACE_DENSITY ARRAY_SETUP_MARGIN
