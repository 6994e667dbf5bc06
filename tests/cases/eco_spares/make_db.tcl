# ============================================================================
# make_db.tcl : spare case database from its DEF
# ============================================================================

source flow/common/openroad.tcl

read_cell_views
read_def tests/cases/eco_spares/far_spare.def
write_db $::env(ECO_CASE_DB)
