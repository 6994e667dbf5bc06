# ============================================================================
# array_common.toml : cgra_array modes, crossings, scan and power
# ============================================================================

# Read by the array's sign-off and by each metal-only ECO of the array.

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
# Each core chain reaches its row 0 tile through the array's own segment,
# so the tile's scan_in pins are rewired as well. The tile reads them only
# through its scan flops' SI, which its own scan_en selects, and its RTL
# leaves them unread.
[[inserted]]
hold   = { scan_en = 0, "cgra_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains of the array's own logic, with the row 0 tiles' scan_in pins, are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches on the scan chains, where a chain passes from one clock branch to a later one; each holds its bit through the high phase of the launching flop's clock"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each net is fed at its own bump pads only, at points on the M9 straps
# that lie under each pad.
[power]
# The array's own cells are judged over the tile's window, between the
# bench's two figures that signoff/tile.toml names.
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

# The tile's Liberty carries no power, so each tile instance draws the
# power_mw of the tile's own sign-off, which is that of the named instance
# g_row[1].g_col[1] over the workload's steady window at TT (S54 on the ECO
# output of T26). make signoff-array stops when this figure is more than 1%
# from the one in build/signoff/tile/report.json.
macro_mw.cgra_tile = 22.02

# Written by flow/array/3_pdn.tcl: M9 feed points under the bump pads
sources.VDD = [
  ["M9", 23.4375, 19.000],
  ["M9", 23.4375, 23.000],
  ["M9", 23.4375, 27.000],
  ["M9", 23.4375, 31.000],
  ["M9", 29.6875, 19.000],
  ["M9", 29.6875, 23.000],
  ["M9", 29.6875, 27.000],
  ["M9", 29.6875, 31.000],
  ["M9", 23.4375, 119.000],
  ["M9", 23.4375, 123.000],
  ["M9", 23.4375, 127.000],
  ["M9", 23.4375, 131.000],
  ["M9", 29.6875, 119.000],
  ["M9", 29.6875, 123.000],
  ["M9", 29.6875, 127.000],
  ["M9", 29.6875, 131.000],
  ["M9", 23.4375, 219.000],
  ["M9", 23.4375, 223.000],
  ["M9", 23.4375, 227.000],
  ["M9", 23.4375, 231.000],
  ["M9", 29.6875, 219.000],
  ["M9", 29.6875, 223.000],
  ["M9", 29.6875, 227.000],
  ["M9", 29.6875, 231.000],
  ["M9", 23.4375, 319.000],
  ["M9", 23.4375, 323.000],
  ["M9", 23.4375, 327.000],
  ["M9", 23.4375, 331.000],
  ["M9", 29.6875, 319.000],
  ["M9", 29.6875, 323.000],
  ["M9", 29.6875, 327.000],
  ["M9", 29.6875, 331.000],
  ["M9", 23.4375, 419.000],
  ["M9", 23.4375, 423.000],
  ["M9", 23.4375, 427.000],
  ["M9", 23.4375, 431.000],
  ["M9", 29.6875, 419.000],
  ["M9", 29.6875, 423.000],
  ["M9", 29.6875, 427.000],
  ["M9", 29.6875, 431.000],
  ["M9", 23.4375, 519.000],
  ["M9", 23.4375, 523.000],
  ["M9", 23.4375, 527.000],
  ["M9", 23.4375, 531.000],
  ["M9", 29.6875, 519.000],
  ["M9", 29.6875, 523.000],
  ["M9", 29.6875, 527.000],
  ["M9", 29.6875, 531.000],
  ["M9", 73.4375, 69.000],
  ["M9", 73.4375, 73.000],
  ["M9", 73.4375, 77.000],
  ["M9", 73.4375, 81.000],
  ["M9", 79.6875, 69.000],
  ["M9", 79.6875, 73.000],
  ["M9", 79.6875, 77.000],
  ["M9", 79.6875, 81.000],
  ["M9", 73.4375, 169.000],
  ["M9", 73.4375, 173.000],
  ["M9", 73.4375, 177.000],
  ["M9", 73.4375, 181.000],
  ["M9", 79.6875, 169.000],
  ["M9", 79.6875, 173.000],
  ["M9", 79.6875, 177.000],
  ["M9", 79.6875, 181.000],
  ["M9", 73.4375, 269.000],
  ["M9", 73.4375, 273.000],
  ["M9", 73.4375, 277.000],
  ["M9", 73.4375, 281.000],
  ["M9", 79.6875, 269.000],
  ["M9", 79.6875, 273.000],
  ["M9", 79.6875, 277.000],
  ["M9", 79.6875, 281.000],
  ["M9", 73.4375, 369.000],
  ["M9", 73.4375, 373.000],
  ["M9", 73.4375, 377.000],
  ["M9", 73.4375, 381.000],
  ["M9", 79.6875, 369.000],
  ["M9", 79.6875, 373.000],
  ["M9", 79.6875, 377.000],
  ["M9", 79.6875, 381.000],
  ["M9", 73.4375, 469.000],
  ["M9", 73.4375, 473.000],
  ["M9", 73.4375, 477.000],
  ["M9", 73.4375, 481.000],
  ["M9", 79.6875, 469.000],
  ["M9", 79.6875, 473.000],
  ["M9", 79.6875, 477.000],
  ["M9", 79.6875, 481.000],
  ["M9", 123.4375, 19.000],
  ["M9", 123.4375, 23.000],
  ["M9", 123.4375, 27.000],
  ["M9", 123.4375, 31.000],
  ["M9", 129.6875, 19.000],
  ["M9", 129.6875, 23.000],
  ["M9", 129.6875, 27.000],
  ["M9", 129.6875, 31.000],
  ["M9", 123.4375, 119.000],
  ["M9", 123.4375, 123.000],
  ["M9", 123.4375, 127.000],
  ["M9", 123.4375, 131.000],
  ["M9", 129.6875, 119.000],
  ["M9", 129.6875, 123.000],
  ["M9", 129.6875, 127.000],
  ["M9", 129.6875, 131.000],
  ["M9", 123.4375, 219.000],
  ["M9", 123.4375, 223.000],
  ["M9", 123.4375, 227.000],
  ["M9", 123.4375, 231.000],
  ["M9", 129.6875, 219.000],
  ["M9", 129.6875, 223.000],
  ["M9", 129.6875, 227.000],
  ["M9", 129.6875, 231.000],
  ["M9", 123.4375, 319.000],
  ["M9", 123.4375, 323.000],
  ["M9", 123.4375, 327.000],
  ["M9", 123.4375, 331.000],
  ["M9", 129.6875, 319.000],
  ["M9", 129.6875, 323.000],
  ["M9", 129.6875, 327.000],
  ["M9", 129.6875, 331.000],
  ["M9", 123.4375, 419.000],
  ["M9", 123.4375, 423.000],
  ["M9", 123.4375, 427.000],
  ["M9", 123.4375, 431.000],
  ["M9", 129.6875, 419.000],
  ["M9", 129.6875, 423.000],
  ["M9", 129.6875, 427.000],
  ["M9", 129.6875, 431.000],
  ["M9", 123.4375, 519.000],
  ["M9", 123.4375, 523.000],
  ["M9", 123.4375, 527.000],
  ["M9", 123.4375, 531.000],
  ["M9", 129.6875, 519.000],
  ["M9", 129.6875, 523.000],
  ["M9", 129.6875, 527.000],
  ["M9", 129.6875, 531.000],
  ["M9", 173.4375, 69.000],
  ["M9", 173.4375, 73.000],
  ["M9", 173.4375, 77.000],
  ["M9", 173.4375, 81.000],
  ["M9", 179.6875, 69.000],
  ["M9", 179.6875, 73.000],
  ["M9", 179.6875, 77.000],
  ["M9", 179.6875, 81.000],
  ["M9", 173.4375, 169.000],
  ["M9", 173.4375, 173.000],
  ["M9", 173.4375, 177.000],
  ["M9", 173.4375, 181.000],
  ["M9", 179.6875, 169.000],
  ["M9", 179.6875, 173.000],
  ["M9", 179.6875, 177.000],
  ["M9", 179.6875, 181.000],
  ["M9", 173.4375, 269.000],
  ["M9", 173.4375, 273.000],
  ["M9", 173.4375, 277.000],
  ["M9", 173.4375, 281.000],
  ["M9", 179.6875, 269.000],
  ["M9", 179.6875, 273.000],
  ["M9", 179.6875, 277.000],
  ["M9", 179.6875, 281.000],
  ["M9", 173.4375, 369.000],
  ["M9", 173.4375, 373.000],
  ["M9", 173.4375, 377.000],
  ["M9", 173.4375, 381.000],
  ["M9", 179.6875, 369.000],
  ["M9", 179.6875, 373.000],
  ["M9", 179.6875, 377.000],
  ["M9", 179.6875, 381.000],
  ["M9", 173.4375, 469.000],
  ["M9", 173.4375, 473.000],
  ["M9", 173.4375, 477.000],
  ["M9", 173.4375, 481.000],
  ["M9", 179.6875, 469.000],
  ["M9", 179.6875, 473.000],
  ["M9", 179.6875, 477.000],
  ["M9", 179.6875, 481.000],
  ["M9", 223.4375, 19.000],
  ["M9", 223.4375, 23.000],
  ["M9", 223.4375, 27.000],
  ["M9", 223.4375, 31.000],
  ["M9", 229.6875, 19.000],
  ["M9", 229.6875, 23.000],
  ["M9", 229.6875, 27.000],
  ["M9", 229.6875, 31.000],
  ["M9", 223.4375, 119.000],
  ["M9", 223.4375, 123.000],
  ["M9", 223.4375, 127.000],
  ["M9", 223.4375, 131.000],
  ["M9", 229.6875, 119.000],
  ["M9", 229.6875, 123.000],
  ["M9", 229.6875, 127.000],
  ["M9", 229.6875, 131.000],
  ["M9", 223.4375, 219.000],
  ["M9", 223.4375, 223.000],
  ["M9", 223.4375, 227.000],
  ["M9", 223.4375, 231.000],
  ["M9", 229.6875, 219.000],
  ["M9", 229.6875, 223.000],
  ["M9", 229.6875, 227.000],
  ["M9", 229.6875, 231.000],
  ["M9", 223.4375, 319.000],
  ["M9", 223.4375, 323.000],
  ["M9", 223.4375, 327.000],
  ["M9", 223.4375, 331.000],
  ["M9", 229.6875, 319.000],
  ["M9", 229.6875, 323.000],
  ["M9", 229.6875, 327.000],
  ["M9", 229.6875, 331.000],
  ["M9", 223.4375, 419.000],
  ["M9", 223.4375, 423.000],
  ["M9", 223.4375, 427.000],
  ["M9", 223.4375, 431.000],
  ["M9", 229.6875, 419.000],
  ["M9", 229.6875, 423.000],
  ["M9", 229.6875, 427.000],
  ["M9", 229.6875, 431.000],
  ["M9", 223.4375, 519.000],
  ["M9", 223.4375, 523.000],
  ["M9", 223.4375, 527.000],
  ["M9", 223.4375, 531.000],
  ["M9", 229.6875, 519.000],
  ["M9", 229.6875, 523.000],
  ["M9", 229.6875, 527.000],
  ["M9", 229.6875, 531.000],
]
sources.VSS = [
  ["M9", 20.3125, 69.000],
  ["M9", 20.3125, 73.000],
  ["M9", 20.3125, 77.000],
  ["M9", 20.3125, 81.000],
  ["M9", 26.5625, 69.000],
  ["M9", 26.5625, 73.000],
  ["M9", 26.5625, 77.000],
  ["M9", 26.5625, 81.000],
  ["M9", 20.3125, 169.000],
  ["M9", 20.3125, 173.000],
  ["M9", 20.3125, 177.000],
  ["M9", 20.3125, 181.000],
  ["M9", 26.5625, 169.000],
  ["M9", 26.5625, 173.000],
  ["M9", 26.5625, 177.000],
  ["M9", 26.5625, 181.000],
  ["M9", 20.3125, 269.000],
  ["M9", 20.3125, 273.000],
  ["M9", 20.3125, 277.000],
  ["M9", 20.3125, 281.000],
  ["M9", 26.5625, 269.000],
  ["M9", 26.5625, 273.000],
  ["M9", 26.5625, 277.000],
  ["M9", 26.5625, 281.000],
  ["M9", 20.3125, 369.000],
  ["M9", 20.3125, 373.000],
  ["M9", 20.3125, 377.000],
  ["M9", 20.3125, 381.000],
  ["M9", 26.5625, 369.000],
  ["M9", 26.5625, 373.000],
  ["M9", 26.5625, 377.000],
  ["M9", 26.5625, 381.000],
  ["M9", 20.3125, 469.000],
  ["M9", 20.3125, 473.000],
  ["M9", 20.3125, 477.000],
  ["M9", 20.3125, 481.000],
  ["M9", 26.5625, 469.000],
  ["M9", 26.5625, 473.000],
  ["M9", 26.5625, 477.000],
  ["M9", 26.5625, 481.000],
  ["M9", 70.3125, 19.000],
  ["M9", 70.3125, 23.000],
  ["M9", 70.3125, 27.000],
  ["M9", 70.3125, 31.000],
  ["M9", 76.5625, 19.000],
  ["M9", 76.5625, 23.000],
  ["M9", 76.5625, 27.000],
  ["M9", 76.5625, 31.000],
  ["M9", 70.3125, 119.000],
  ["M9", 70.3125, 123.000],
  ["M9", 70.3125, 127.000],
  ["M9", 70.3125, 131.000],
  ["M9", 76.5625, 119.000],
  ["M9", 76.5625, 123.000],
  ["M9", 76.5625, 127.000],
  ["M9", 76.5625, 131.000],
  ["M9", 70.3125, 219.000],
  ["M9", 70.3125, 223.000],
  ["M9", 70.3125, 227.000],
  ["M9", 70.3125, 231.000],
  ["M9", 76.5625, 219.000],
  ["M9", 76.5625, 223.000],
  ["M9", 76.5625, 227.000],
  ["M9", 76.5625, 231.000],
  ["M9", 70.3125, 319.000],
  ["M9", 70.3125, 323.000],
  ["M9", 70.3125, 327.000],
  ["M9", 70.3125, 331.000],
  ["M9", 76.5625, 319.000],
  ["M9", 76.5625, 323.000],
  ["M9", 76.5625, 327.000],
  ["M9", 76.5625, 331.000],
  ["M9", 70.3125, 419.000],
  ["M9", 70.3125, 423.000],
  ["M9", 70.3125, 427.000],
  ["M9", 70.3125, 431.000],
  ["M9", 76.5625, 419.000],
  ["M9", 76.5625, 423.000],
  ["M9", 76.5625, 427.000],
  ["M9", 76.5625, 431.000],
  ["M9", 70.3125, 519.000],
  ["M9", 70.3125, 523.000],
  ["M9", 70.3125, 527.000],
  ["M9", 76.5625, 519.000],
  ["M9", 76.5625, 523.000],
  ["M9", 76.5625, 527.000],
  ["M9", 120.3125, 69.000],
  ["M9", 120.3125, 73.000],
  ["M9", 120.3125, 77.000],
  ["M9", 120.3125, 81.000],
  ["M9", 126.5625, 69.000],
  ["M9", 126.5625, 73.000],
  ["M9", 126.5625, 77.000],
  ["M9", 126.5625, 81.000],
  ["M9", 120.3125, 169.000],
  ["M9", 120.3125, 173.000],
  ["M9", 120.3125, 177.000],
  ["M9", 120.3125, 181.000],
  ["M9", 126.5625, 169.000],
  ["M9", 126.5625, 173.000],
  ["M9", 126.5625, 177.000],
  ["M9", 126.5625, 181.000],
  ["M9", 120.3125, 269.000],
  ["M9", 120.3125, 273.000],
  ["M9", 120.3125, 277.000],
  ["M9", 120.3125, 281.000],
  ["M9", 126.5625, 269.000],
  ["M9", 126.5625, 273.000],
  ["M9", 126.5625, 277.000],
  ["M9", 126.5625, 281.000],
  ["M9", 120.3125, 369.000],
  ["M9", 120.3125, 373.000],
  ["M9", 120.3125, 377.000],
  ["M9", 120.3125, 381.000],
  ["M9", 126.5625, 369.000],
  ["M9", 126.5625, 373.000],
  ["M9", 126.5625, 377.000],
  ["M9", 126.5625, 381.000],
  ["M9", 120.3125, 469.000],
  ["M9", 120.3125, 473.000],
  ["M9", 120.3125, 477.000],
  ["M9", 120.3125, 481.000],
  ["M9", 126.5625, 469.000],
  ["M9", 126.5625, 473.000],
  ["M9", 126.5625, 477.000],
  ["M9", 126.5625, 481.000],
  ["M9", 170.3125, 19.000],
  ["M9", 170.3125, 23.000],
  ["M9", 170.3125, 27.000],
  ["M9", 170.3125, 31.000],
  ["M9", 176.5625, 19.000],
  ["M9", 176.5625, 23.000],
  ["M9", 176.5625, 27.000],
  ["M9", 176.5625, 31.000],
  ["M9", 170.3125, 119.000],
  ["M9", 170.3125, 123.000],
  ["M9", 170.3125, 127.000],
  ["M9", 170.3125, 131.000],
  ["M9", 176.5625, 119.000],
  ["M9", 176.5625, 123.000],
  ["M9", 176.5625, 127.000],
  ["M9", 176.5625, 131.000],
  ["M9", 170.3125, 219.000],
  ["M9", 170.3125, 223.000],
  ["M9", 170.3125, 227.000],
  ["M9", 170.3125, 231.000],
  ["M9", 176.5625, 219.000],
  ["M9", 176.5625, 223.000],
  ["M9", 176.5625, 227.000],
  ["M9", 176.5625, 231.000],
  ["M9", 170.3125, 319.000],
  ["M9", 170.3125, 323.000],
  ["M9", 170.3125, 327.000],
  ["M9", 170.3125, 331.000],
  ["M9", 176.5625, 319.000],
  ["M9", 176.5625, 323.000],
  ["M9", 176.5625, 327.000],
  ["M9", 176.5625, 331.000],
  ["M9", 170.3125, 419.000],
  ["M9", 170.3125, 423.000],
  ["M9", 170.3125, 427.000],
  ["M9", 170.3125, 431.000],
  ["M9", 176.5625, 419.000],
  ["M9", 176.5625, 423.000],
  ["M9", 176.5625, 427.000],
  ["M9", 176.5625, 431.000],
  ["M9", 170.3125, 519.000],
  ["M9", 170.3125, 523.000],
  ["M9", 170.3125, 527.000],
  ["M9", 176.5625, 519.000],
  ["M9", 176.5625, 523.000],
  ["M9", 176.5625, 527.000],
  ["M9", 220.3125, 69.000],
  ["M9", 220.3125, 73.000],
  ["M9", 220.3125, 77.000],
  ["M9", 220.3125, 81.000],
  ["M9", 226.5625, 69.000],
  ["M9", 226.5625, 73.000],
  ["M9", 226.5625, 77.000],
  ["M9", 226.5625, 81.000],
  ["M9", 220.3125, 169.000],
  ["M9", 220.3125, 173.000],
  ["M9", 220.3125, 177.000],
  ["M9", 220.3125, 181.000],
  ["M9", 226.5625, 169.000],
  ["M9", 226.5625, 173.000],
  ["M9", 226.5625, 177.000],
  ["M9", 226.5625, 181.000],
  ["M9", 220.3125, 269.000],
  ["M9", 220.3125, 273.000],
  ["M9", 220.3125, 277.000],
  ["M9", 220.3125, 281.000],
  ["M9", 226.5625, 269.000],
  ["M9", 226.5625, 273.000],
  ["M9", 226.5625, 277.000],
  ["M9", 226.5625, 281.000],
  ["M9", 220.3125, 369.000],
  ["M9", 220.3125, 373.000],
  ["M9", 220.3125, 377.000],
  ["M9", 220.3125, 381.000],
  ["M9", 226.5625, 369.000],
  ["M9", 226.5625, 373.000],
  ["M9", 226.5625, 377.000],
  ["M9", 226.5625, 381.000],
  ["M9", 220.3125, 469.000],
  ["M9", 220.3125, 473.000],
  ["M9", 220.3125, 477.000],
  ["M9", 220.3125, 481.000],
  ["M9", 226.5625, 469.000],
  ["M9", 226.5625, 473.000],
  ["M9", 226.5625, 477.000],
  ["M9", 226.5625, 481.000],
]
