# ============================================================================
# 2_floorplan.tcl : array scan swap, outline, tiles, rows and clocks
# ============================================================================

source flow/array/load.tcl
source flow/common/scan_swap.tcl

read_array_views
read_verilog $build/1_synth.v
link_design cgra_array
restrict_cells

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Synchronizer and reset-synchronizer stages have an asynchronous reset, so
# they map to DFFASRHQN and stay out of the swap and the chains.
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for SDFH"

read_constraints constraints/array.sdc
check_array_constraints $reports/2_floorplan_check_setup.txt

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# All sizes in database units (1 nm). The tile pitch in x is a multiple of
# 1,728 nm, the least common multiple of the site (54) and the M7 track (64),
# so that every tile sees the same M7 strap positions at a strap pitch of one
# ninth of the tile pitch. Each tile's origin also lies on the array's M5
# track grid in x (48) and its M4 track grid in y (48), as it did in the
# tile's own layout. Off the grid, the router found no access to the clock
# pins of the west tiles (DRT-0073). In x this takes a west strip of whole
# 432 nm steps (site and M5 track). In y it takes a die margin of 432 nm and
# a south channel and tile pitch of whole 2,160 nm steps (two rows and the
# M4 track).
set block       [ord::get_db_block]
set tile_master [[ord::get_db] findMaster cgra_tile]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]

set site_width  54
set pair_height 540
set x_quantum   1728
set x_origin    432
set y_quantum   2160
set die_margin  432

proc round_up {value quantum} {
  return [expr {int(ceil(double($value) / $quantum)) * $quantum}]
}

proc round_down {value quantum} {
  return [expr {int(floor(double($value) / $quantum)) * $quantum}]
}

set strip_west [round_down [ord::microns_to_dbu $::env(ARRAY_STRIP_WEST)] $x_origin]
set strip_east [round_down [ord::microns_to_dbu $::env(ARRAY_STRIP_EAST)] $site_width]
set channel    [ord::microns_to_dbu $::env(ARRAY_CHANNEL)]
set pitch_x    [round_up [expr {$tile_width + $channel}] $x_quantum]
set pitch_y    [round_up [expr {$tile_height + $channel}] $y_quantum]
set south      [round_up [ord::microns_to_dbu $::env(ARRAY_SOUTH)] $y_quantum]
set north      [round_up [ord::microns_to_dbu $::env(ARRAY_NORTH)] $pair_height]

set array_width  [expr {$strip_west + $pitch_x + $tile_width + $strip_east}]
set array_height [expr {$south + 3 * $pitch_y + $tile_height + $north}]

set gap_limit [ord::microns_to_dbu $::env(ARRAY_GAP_LIMIT)]
foreach {name gap} [list \
    "west strip"         $strip_west \
    "east strip"         $strip_east \
    "vertical channel"   [expr {$pitch_x - $tile_width}] \
    "horizontal channel" [expr {$pitch_y - $tile_height}] \
    "south channel"      $south \
    "north strip"        $north] {
  puts [format "Floorplan: %-18s %8.3f um" $name [ord::dbu_to_microns $gap]]
  if {$gap > $gap_limit} {
    error "$name of [ord::dbu_to_microns $gap] um is wider than $::env(ARRAY_GAP_LIMIT) um"
  }
}
puts [format "Floorplan: tile pitch %.3f um by %.3f um, core %.3f um by %.3f um" \
  [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] \
  [ord::dbu_to_microns $array_width] [ord::dbu_to_microns $array_height]]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------
# The die reaches beyond the core at the south and north edges. With the
# core on the die edge, the outer rails would lose their vias and float
# (PSM-0069).
set die  [list 0 0 [ord::dbu_to_microns $array_width] [ord::dbu_to_microns [expr {$array_height + 2 * $die_margin}]]]

# The outline is fixed at RTL freeze. A tile or channel change that would
# move it stops here instead.
set frozen_outline {275.400 533.304}
foreach name {width height} value [lrange $die 2 3] frozen $frozen_outline {
  if {abs($value - $frozen) > 0.0005} {
    error [format "die %s %.3f um differs from the frozen %.3f um" $name $value $frozen]
  }
}
set core [list 0 [ord::dbu_to_microns $die_margin] [ord::dbu_to_microns $array_width] [ord::dbu_to_microns [expr {$array_height + $die_margin}]]]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ARRAY_SIGNAL_LAYERS) -clock $::env(ARRAY_CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Row 0 is the north row. Every tile is R0 and fixed, with a hard placement
# blockage over its outline so that the array's cells stay in the gaps.
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cgra_tile"} {
    continue
  }
  if {![regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> row column]} {
    error "tile instance [$inst getName] has no row and column"
  }
  set x [expr {$strip_west + $column * $pitch_x}]
  set y [expr {$die_margin + $south + (3 - $row) * $pitch_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]
  incr tiles
}
if {$tiles != 8} {
  error "found $tiles tiles, expected 8"
}

# Rows stop at the tile edges. Taps every 25 um keep each cell within the
# kit's 30 um well-tap distance. The taps are the tile's own tap master:
# with the array's taps drawn as another master, sign-off's lvs wells item
# took the tile's n-wells into its count without the tile's taps (1,752
# wells in runs A5 and A7), while the tile placed alone with taps of its own
# master beside it passes (tests/cases/wells_smallest, run W1).
cut_rows -halo_width_x 0.216 -halo_width_y 0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# core_clk enters under the vertical channel, where its trunk starts, and
# stream_clk at the west end of the south edge next to the ingress. The
# other pins are placed against the placed cells.
proc on_m5_track {value} {
  return [expr {12 + round(($value - 12) / 48.0) * 48}]
}

set core_clk_x   [on_m5_track [expr {$strip_west + $tile_width + ($pitch_x - $tile_width) / 2}]]
set stream_clk_x [on_m5_track 3000]
place_pin -pin_name core_clk   -layer M5 -location [list [ord::dbu_to_microns $core_clk_x] 0] -pin_size {0.024 0.2}
place_pin -pin_name stream_clk -layer M5 -location [list [ord::dbu_to_microns $stream_clk_x] 0] -pin_size {0.024 0.2}

write_checkpoint $build/2_floorplan.odb
