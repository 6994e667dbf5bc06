# ============================================================================
# miter.ys : sequential miter of reference and mutated tile
# ============================================================================

read_json gold.json
read_json gate.json

# Undefined constants become 0 in both copies, as in the mutant runs
setundef -zero

# Every output in every cycle, from a start of zeros
miter -equiv -flatten gold gate miter
hierarchy -top miter
zinit -all

# Bit level for the AIGER model
dffunmap
techmap
opt_expr
aigmap
opt_clean
setundef -undriven -zero
stat
write_aiger -zinit miter.aig
