# ============================================================================
# tile_packet_discard.toml : tile exercise sign-off, metal only
# ============================================================================

include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design  = "$eco_dir/tile.json"

# The exercise's folder and the release folder that it starts from, which
# make eco-signoff sets with -D eco_dir=... -D release=...
[vars]
eco_dir = "build/eco/tile_packet_discard"
release = "build"

# The netlist before layout is the changed RTL synthesized, so that the
# equivalence check proves the change on the spare cells.
[files]
synth = "$eco_dir/1_synth.v"
odb   = "$eco_dir/8_final.odb"
gds   = "$eco_dir/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The released tile with every layer below the first metal, every place and
# the clock tree. The spares are not excepted. The change moves only their
# signal pins from tie nets to its own, which none of the kept items
# compares, and sign-off fails an exception that matches no change.
[frozen]
start  = "$release/tile_eco/8_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO: the change's gates are spare cells, rewired from their tie cells on the metal layers"

# ----------------------------------------------------------------------------
# Goals of a metal-only change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change names in eco/tile_packet_discard/netlist.tcl:
# eleven of its own (five new, five that gain or lose a pin, and the
# flop's scan chain net) and the tie-low and tie-high nets of the one
# cluster whose spares it takes.
[[goal]]
figure = "nets_rerouted"
max = 13
