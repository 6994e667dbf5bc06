# ============================================================================
# 1_synth.tcl : array synthesis with the tile as a black box
# ============================================================================

source flow/common/synth.tcl

# The reader gives each black-box tile a stray parameter p, taken from the
# tile's PE generate loop, and OpenROAD cannot read an instance parameter.
# Clear it and write the netlist again.
setparam -unset p t:cgra_tile
write_verilog -noattr -noexpr -nohex -nodec $netlist
