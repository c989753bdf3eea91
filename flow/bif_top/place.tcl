# ============================================================================
# place.tcl  bif_top placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/bif_top/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $results/1_floorplan.odb
apply_layout_hook

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults

# ============================================================================
# Global placement
# ============================================================================

# The placer judges congestion from global routes, so it takes the route
# stage's layers and reserve; against the full capacity the middle band
# looked routable and overflowed at global route. It aims below the
# reserve by the share of cells that the tree and the repairs add later.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_target

# The scan inputs stay open until the chains are stitched behind the tree
check_timing_setup */SI

# ============================================================================
# East pin drivers
# ============================================================================

# The egress registers drive the east pins through an inverter or buffer
# (the scan flops have only QN). The timing-driven placer left 29 of them
# in the centre column at 870 ps (77 at 941 ps in 2.0), over 100 um from
# their pins, and the tree builder then put the code gates of groups 0 and
# 1 in the egress band with their registers' majority, so that both gates'
# root trunks, at double spacing, ran from the band through the mouth of
# the east channel to the centre column. There, one gcell edge of the
# band's west column took 28 routes against 27. Each east pin's driving
# register, found back through buffers and inverters, is moved with those
# cells to the band at its pin's height when it lies west of the band, and
# legalization places them.
proc single_input_driver {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc place_pin_drivers {patterns band_west band_east} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set east 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set east 1
            }
        }
        if {!$east || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set chain {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set chain [list [$iterm getInst]]
            }
        }
        while {$chain ne {} && [[[lindex $chain end] getMaster] getName] ne "" &&
               [regexp {^(BUF|INV|HB)} [[[lindex $chain end] getMaster] getName]]} {
            set before [single_input_driver [lindex $chain end]]
            if {$before eq "NULL"} {
                break
            }
            lappend chain $before
        }
        if {$chain eq {} || ![[[lindex $chain end] getMaster] isSequential]} {
            error "east pin $name: no register behind its buffers"
        }
        set pin [$bterm getBBox]
        foreach inst $chain {
            if {[$inst isFixed] || [[$inst getBBox] xMin] >= $band_west} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {($band_west + $band_east) / 2 - [$box getDX] / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$box getDY] / 2}]
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

set block [ord::get_db_block]
set band_west [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : 0}}]]
set band_east [[$block getCoreArea] xMax]
puts "east pin registers and drivers moved to the egress band: [place_pin_drivers $east_ports $band_west $band_east]"

# ============================================================================
# Spare cells
# ============================================================================

# Groups by unit, each at the centre of its share of the unit's cells. The
# APB bridge's flop takes pclk. Each bank pin channel gets a group as a
# member of its region, since the legalizer keeps other cells out.
set spare_list {}
set enable_net [port_net scan_en]
set group      0

foreach {unit count clock prefixes exclusions} {
    reg_block          2  clk   {u_reg_block.}              {u_reg_block.gen_facet}
    apb_bridge         1  pclk  {u_apb_bridge.}             {}
    sequencer          1  clk   {u_sequencer.}              {}
    splitter_crossbar  3  clk   {u_splitter. u_crossbar.}   {}
    ingress            2  clk   {u_ingress.}                {}
    egress             2  clk   {u_egress.}                 {}
    gain_table         1  clk   {u_reg_block.gen_facet}     {}
} {
    foreach place [unit_places [unit_cells $prefixes $exclusions] $count] {
        create_spare_group [format g%02d $group] $unit $place [port_net $clock] $enable_net NULL
        incr group
    }
}

set block [ord::get_db_block]
for {set channel 0} {$channel < 4} {incr channel} {
    set region [$block findRegion "bank_channel_$channel"]
    set place [central_place [$region getRegionInsts] $region]
    create_spare_group [format g%02d $group] "channel\[$channel\]" $place [port_net clk] $enable_net $region
    incr group
}
write_spare_list $results/reports/spares.tsv

# ============================================================================
# Repair and legalization
# ============================================================================

# Every input gets its own buffer, the reset and select pins among them,
# which otherwise meet a synchronizer or gate straight from the pin. The
# outputs leave from the egress registers.
buffer_ports -inputs
estimate_parasitics -placement
repair_design -case_ports
join_regions
detailed_placement
improve_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/2_place

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
