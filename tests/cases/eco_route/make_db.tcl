# ============================================================================
# make_db.tcl : ECO case database from its DEF
# ============================================================================

source flow/common/openroad.tcl

read_cell_views
read_lef tests/cases/floorplan/tile_stub.lef
read_def tests/cases/eco_route/extra_unwired.def
write_db $::env(ARRAY_BUILD)/6_eco_placed.odb
