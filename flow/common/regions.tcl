# ============================================================================
# regions.tcl  repair cells joining the placement regions
# ============================================================================

# The legalizer keeps cells out of a region unless they belong to it, so a
# hold buffer between a bank's port register and its SRAM pin was moved to
# the far side of the bank, and its wires crossed the bank twice. A cell of
# no region joins one when every cell that it connects to belongs to that
# region; chains of buffers join over repeated passes.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    while 1 {
        set pass 0
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            set target ""
            set mixed 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                        continue
                    }
                    set region [$cell getRegion]
                    if {$region eq "NULL" || ($target ne "" && $region ne $target)} {
                        set mixed 1
                        break
                    }
                    set target $region
                }
                if {$mixed || [llength [$net getBTerms]] > 0} {
                    set mixed 1
                    break
                }
            }
            if {!$mixed && $target ne ""} {
                $target addInst $inst
                incr pass
            }
        }
        incr joined $pass
        if {$pass == 0} {
            break
        }
    }
    puts "cells joining a region: $joined"
    return $joined
}
