# ============================================================================
# config.mk : cgra_array flow settings by stage
# ============================================================================

ARRAY_BUILD   ?= build/array
ARRAY_THREADS ?= 8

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
# Nominal gaps in um. The floorplan rounds the west strip down and the
# channels up, so that the tiles land on the site, row and track grids, and
# never past 12 um. The north strip lets the top row of bump pads lie wholly
# on the die.
ARRAY_STRIP_WEST  := 12
ARRAY_STRIP_EAST  := 12
ARRAY_CHANNEL     := 10
ARRAY_SOUTH       := 10
ARRAY_NORTH       := 5.94
ARRAY_GAP_LIMIT   := 12

# Signals route up to M7, which is all they have over the tiles. M8 and M9
# carry supply alone.
ARRAY_SIGNAL_LAYERS := M2-M7
ARRAY_CLOCK_LAYERS  := M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps in um from the die origin, which lies on the die's 100 um
# checkerboard period. M8 and M9 pairs of 1.8 um straps, eight per bump
# pitch. Straps stay under the 1.805 um width at which M8 and M9 need two
# cuts to the layer below.
ARRAY_BUMP_PITCH         := 50
ARRAY_BUMP_FIRST         := 25
ARRAY_BUMP_PAD           := 16
ARRAY_TOP_STRAP_WIDTH    := 1.8
ARRAY_TOP_PAIRS_PER_BUMP := 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The fanout bound holds in the flow alone, for electrical repair at
# placement. Timing-driven placement has already split scan_en and the
# resets into trees whose leaves drive about 58 pins each within the slew
# limit. A bound of 24 split every such leaf again and put 241 of the 1,481
# repair buffers of run A13 under scan_en.
ARRAY_PLACE_DENSITY    := 0.55
ARRAY_SETUP_MARGIN     := 20
ARRAY_PLACE_MAX_FANOUT := 64

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Trunk stages and the branch drivers, and the cells that the tree builder
# may use below the taps. The delay lines put each strip's free registers
# and port registers that many buffers behind its clock gates before they
# are set by measurement. Tree nets reaching further than ARRAY_CLOCK_WIRE
# (um) get one more leaf buffer after the tree. The clock stage repairs
# setup at SS and hold at every corner in one session.
ARRAY_CLOCK_BUFFER          := BUFx12f_ASAP7_75t_L
ARRAY_BRANCH_BUFFER         := BUFx16f_ASAP7_75t_L
ARRAY_TREE_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ARRAY_CORE_REGISTER_DELAY   := 1
ARRAY_STREAM_REGISTER_DELAY := 5
ARRAY_HOLD_BUFFER_PERCENT   := 60
ARRAY_CLOCK_WIRE            := 50
ARRAY_LEAF_BUFFER           := BUFx8_ASAP7_75t_L
ARRAY_CTS_CORNERS           := SS TT FF

# Scan steps whose next flop is clocked more than ARRAY_LOCKUP_SKEW ps later
# get a lockup latch. Hold repair margins in ps. The clock stage repairs on placement
# parasitics and the routing stage on the global routes. From the clock
# stage to the global routes, nine in ten scan endpoints lost at most
# 1.1 ps at FF and nine in ten others 3.9 ps, and the few that lost up to
# 45 ps sit on clock branches that the routing stage repairs again (run
# A6).
ARRAY_LOCKUP_SKEW           := 10
ARRAY_CTS_HOLD_MARGIN       := 0
ARRAY_ROUTE_HOLD_MARGIN     := 5

# The global routes put the tile clock pins 16 to 20 ps later at FF than
# the extracted wires do (runs A12 and A13), and the array's own clock pins
# move less, so a hold path that starts in a tile loses ground after
# routing (12.7 ps on the one endpoint that A12 left). The routing stage
# repairs such paths with this much more hold uncertainty at their capture
# registers.
ARRAY_TILE_HOLD_SHIFT       := 16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing keeps a quarter of each layer's tracks in reserve, as the
# kit's own flow does. Detailed routing stops after this many passes.
ARRAY_ROUTE_ADJUSTMENT := 0.25
ARRAY_ROUTE_ITERATIONS := 64

# Slew margin in percent of the repair on the global routes. The one pin
# over the limit in sign-off S8 (run A7, g_row[3].u_row.cell_10/A, a BUFx3
# driving 170 um of wire) read 221 ps on the global-route estimate and
# 340.9 ps on the extracted wires, 1.54 times more, so the repair aims at
# 320 / 1.54 = 208 ps, a margin of 35%. Capacitance keeps 20%.
ARRAY_ROUTE_SLEW_MARGIN := 35

# ----------------------------------------------------------------------------
# Setup and hold ECO on the extracted wires
# ----------------------------------------------------------------------------
# Margins in ps over sign-off's extraction, which the flow's equals within
# a picosecond (A9: hold -1.3 ps at FF in both). A path into a tile pin
# keeps 6 ps more, because flat timing reads it 4 to 6 ps worse than the
# tile's timing view does (A24: +3.1 ps on the view, -1.5 ps flat). Swapped
# cells keep their output slew at SS under the limit, well inside the
# 320 ps of the Liberty. A clock buffer may move to a faster flavour only
# where it serves at most ARRAY_ECO_CLOCK_REGISTERS registers, so that a
# swap stays local.
ARRAY_ECO_HOLD_MARGIN      := 3
ARRAY_ECO_TILE_HOLD_MARGIN := 9
ARRAY_ECO_SETUP_MARGIN     := 5
ARRAY_ECO_SLEW_LIMIT       := 200
ARRAY_ECO_CLOCK_REGISTERS  := 4

# An endpoint that no swap lifts to the margin gets up to
# ARRAY_ECO_DELAY_CELLS delay cells on its pin, each only where the setup
# slack through the pin at SS exceeds the margin by ARRAY_ECO_DELAY_ROOM ps.
ARRAY_ECO_DELAY_CELL      := HB1xp67_ASAP7_75t_R
ARRAY_ECO_DELAY_CELLS     := 3
ARRAY_ECO_DELAY_ROOM      := 40

# ----------------------------------------------------------------------------
# Drop analysis
# ----------------------------------------------------------------------------
# Run at TT (0.70 V), the sign-off power corner. The tile abstract carries
# no power, so each tile takes this figure: the placed tile's power at TT
# with OpenSTA's vectorless activity, before its clock tree.
ARRAY_IR_SUPPLY     := 0.70
ARRAY_TILE_POWER_MW := 50.3

export ARRAY_STRIP_WEST ARRAY_STRIP_EAST ARRAY_CHANNEL ARRAY_SOUTH ARRAY_NORTH ARRAY_GAP_LIMIT
export ARRAY_SIGNAL_LAYERS ARRAY_CLOCK_LAYERS ARRAY_PLACE_DENSITY ARRAY_SETUP_MARGIN ARRAY_PLACE_MAX_FANOUT
export ARRAY_BUMP_PITCH ARRAY_BUMP_FIRST ARRAY_BUMP_PAD ARRAY_TOP_STRAP_WIDTH ARRAY_TOP_PAIRS_PER_BUMP
export ARRAY_CLOCK_BUFFER ARRAY_BRANCH_BUFFER ARRAY_TREE_BUFFERS ARRAY_CORE_REGISTER_DELAY ARRAY_STREAM_REGISTER_DELAY
export ARRAY_LOCKUP_SKEW ARRAY_CTS_HOLD_MARGIN ARRAY_ROUTE_HOLD_MARGIN ARRAY_TILE_HOLD_SHIFT ARRAY_HOLD_BUFFER_PERCENT ARRAY_CLOCK_WIRE ARRAY_LEAF_BUFFER
export ARRAY_ROUTE_ADJUSTMENT ARRAY_ROUTE_SLEW_MARGIN ARRAY_ROUTE_ITERATIONS ARRAY_IR_SUPPLY ARRAY_TILE_POWER_MW
export ARRAY_ECO_HOLD_MARGIN ARRAY_ECO_TILE_HOLD_MARGIN ARRAY_ECO_SETUP_MARGIN ARRAY_ECO_SLEW_LIMIT ARRAY_ECO_CLOCK_REGISTERS
export ARRAY_ECO_DELAY_CELL ARRAY_ECO_DELAY_CELLS ARRAY_ECO_DELAY_ROOM
