# ============================================================================
# array_cells.tcl : array's own cells by class from a database
# ============================================================================

source flow/array/load.tcl

read_db $::env(ARRAY_CELLS_DB)
report_cell_classes $::env(ARRAY_CELLS_REPORT)

set file [open $::env(ARRAY_CELLS_REPORT)]
puts -nonewline [read $file]
close $file
