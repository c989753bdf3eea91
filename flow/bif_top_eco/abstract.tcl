# ============================================================================
# abstract.tcl  full-scale flag ECO LEF abstract for the chip
# ============================================================================

source flow/common/libraries.tcl
source flow/bif_top/config.tcl
source flow/bif_top_eco/config.tcl
source flow/common/abstract.tcl

set_thread_count 4
set results $eco_results

read_physical_views $macro_lefs
read_db $results/3_final.odb

# Each layer the top uses is closed over its whole outline, which leaves
# the M9 supply straps as the only pins above the signal pins
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
keep_supply_layer $results/views/$level.lef M9
