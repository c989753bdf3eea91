# ============================================================================
# abstract.tcl  beam_group LEF abstract for the top
# ============================================================================

source flow/common/libraries.tcl
source flow/beam_group/config.tcl

set_thread_count 4
set results build/$level

read_physical_views [list $sram_lef]
read_db $results/6_final.odb

# Each layer the partition uses is closed over its whole outline, which
# leaves the top M7 and above, and the M6 supply straps as pins
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
