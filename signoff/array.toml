# ============================================================================
# array.toml : cgra_array sign-off configuration
# ============================================================================

include = "signoff/array.limits.toml"
design  = "designs/array.json"

# Tile views. CI and early runs point this at views of the placed tile.
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/array/1_synth.v"
odb   = "build/array/7_final.odb"
gds   = "build/array/7_final.gds"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "cgra_tile"
lef  = "$tile_views/cgra_tile.lef"
gds  = "$tile_views/cgra_tile.gds"
lib  = { slow = "$tile_views/cgra_tile_SS.lib", typical = "$tile_views/cgra_tile_TT.lib", fast = "$tile_views/cgra_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/array_func.sdc", "constraints/array.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/array_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_fifo.write_gray", "u_egress.u_fifo.write_gray"]
reason = "FIFO write pointer in Gray code, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_fifo.read_gray", "u_egress.u_fifo.read_gray"]
reason = "FIFO read pointer in Gray code, one bit changes per read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_controller.array_error"]
reason = "sticky array error flag, set once and held until reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo.g_entry*.word", "u_egress.u_fifo.g_entry*.word"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the read pointer passes them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "stream_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through reset_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains of the array's own logic are stitched after placement"
