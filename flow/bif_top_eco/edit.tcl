# ============================================================================
# edit.tcl  full-scale flags added to the routed top of release 1.1
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_eco/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $released/6_final.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Database helpers
# ============================================================================

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets carry the prefix eco_fs_, or the register name that
# synthesis of the patched RTL gave them. A net takes the suffix _net, since
# a netlist reader refuses a cell and a net of one name.
set created_cells {}
set created_nets  {}

proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    lappend ::created_nets $net
    return $net
}

proc new_cell {master name x y connections} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name exists"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::created_cells $inst
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} $master
}

proc is_inverter {master} {
    regexp {^INV} $master
}

# Registers by their plain name, without the escapes of the database
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}

proc register {name} {
    set found {}
    dict for {plain inst} $::registers {
        if {[string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] matches"
    }
    return [lindex $found 0]
}

# Every register here is a scan flop whose only output is inverted, so
# the net on QN carries the complement of the stored bit
proc inverted_output {name} {
    set iterm [[register $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "register $name has no QN net"
    }
    return [$iterm getNet]
}

# ============================================================================
# Start of the round
# ============================================================================

# The code and strobe outputs of 1.1, timed on its own extraction
file mkdir $eco_results/reports
set path_table $eco_results/reports/eco_paths.tsv
file delete $path_table
read_spef $released/final.spef
set read_pins {}
for {set bit 0} {$bit < $flag_width} {incr bit} {
    lappend read_pins [get_pins -of_objects [get_cells [string map {\\ {}} [[register "$rdata_reg\[$bit\]"] getName]]] -filter "name == D"]
}
report_endpoints $path_table released mod_code [get_ports {mod_code[*]}]
report_endpoints $path_table released mod_strobe [get_ports mod_strobe]
report_endpoints $path_table released read_data [concat {*}$read_pins]

remove_fillers
set record [placement_record]
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
global_route -start_incremental

# ============================================================================
# Code registers and strobe
# ============================================================================

# Each code port is traced back through buffers and inverters to its
# register. A detector taps the first net of that path, counted from the
# register, that reaches the east band, so the stub stays short. That is
# the register's own output net, except for the few code registers that
# stand across the channel in the middle band. A tap in the true polarity
# of the code bit gets an inverter of its own.
proc in_band {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lindex [centre_of [$iterm getInst]] 0] >= $::band_west} {
            return 1
        }
    }
    return 0
}

proc code_tap {port} {
    set net [[$::block findBTerm $port] getNet]
    set path {}
    set inverted 0
    while 1 {
        lappend path [list $net $inverted]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "port $port: undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            if {[[$driver getMTerm] getName] ne "QN" || !$inverted} {
                error "port $port: [$inst getName] drives it through an even number of inversions"
            }
            break
        }
        if {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $master]} {
            error "port $port: [$inst getName] ($master) is no buffer"
        }
        set net [[$inst findITerm A] getNet]
    }
    set first ""
    foreach step [lreverse $path] {
        lassign $step net inverted
        if {![in_band $net]} {
            continue
        }
        if {$inverted} {
            return [list $net 1 [[driver_of [lindex [lindex $path end] 0]] getInst]]
        }
        if {$first eq ""} {
            set first $net
        }
    }
    list $first 0 [[driver_of [lindex [lindex $path end] 0]] getInst]
}

set die_east [microns [[$block getDieArea] xMax]]
set band_west [expr {$die_east - $band_width - 0.1}]

# The strobe's east-band net is the last net towards the register whose
# driver still stands in the east band
set net [[$block findBTerm $strobe_port] getNet]
set strobe_net $net
set strobe_inverted 0
set inverted 0
while 1 {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lindex [centre_of $inst] 0] < $band_west || ![is_buffer $master] && ![is_inverter $master]} {
        break
    }
    set strobe_net $net
    set strobe_inverted $inverted
    if {[is_inverter $master]} {
        set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
}
puts "strobe east-band net: [$strobe_net getName], inverted $strobe_inverted"

# Beam b takes code bits 10b to 10b + 9. Its detector gives the complement
# of strobe and full scale, as an OR of the complemented bits and strobe.
set beam_rows {}
set code_nets {}
set tap_inverters 0
for {set beam 0} {$beam < $beams} {incr beam} {
    set ys {}
    for {set bit 0} {$bit < $code_width} {incr bit} {
        set code [expr {$beam * $code_width + $bit}]
        lassign [code_tap "mod_code\[$code\]"] net inverted register
        lassign [centre_of $register] x y
        if {$x >= $band_west} {
            lappend ys $y
        }
        if {!$inverted} {
            set true_net $net
            set net [new_net eco_fs_code_n_$code]
            new_cell INVx1_ASAP7_75t_L eco_fs_code_n_$code [expr {$detector_x - 1.0}] $y [dict create A $true_net Y $net]
            incr tap_inverters
        } elseif {[$net getName] ne [[[$register findITerm QN] getNet] getName]} {
            puts "code bit $code: register [$register getName] across the channel, tapped on [$net getName]"
        }
        lappend code_nets $net
    }
    dict set beam_rows $beam [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
}
puts "code taps with an inverter of their own: $tap_inverters"

set strobe_low [new_net eco_fs_strobe_n]
new_cell [expr {$strobe_inverted ? $strobe_buffer : $strobe_cell}] eco_fs_strobe \
    [expr {$detector_x - 2.0}] [expr {[tcl::mathop::+ {*}[dict values $beam_rows]] / $beams}] \
    [dict create A $strobe_net Y $strobe_low]

set detect_low {}
for {set beam 0} {$beam < $beams} {incr beam} {
    set y [dict get $beam_rows $beam]
    set bits [lrange $code_nets [expr {$beam * $code_width}] [expr {$beam * $code_width + $code_width - 1}]]
    set lower [new_net eco_fs_code_low_$beam]
    set upper [new_net eco_fs_code_high_$beam]
    set full  [new_net eco_fs_full_n_$beam]
    new_cell $detect_or eco_fs_code_low_$beam $detector_x $y \
        [dict create A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] E [lindex $bits 4] Y $lower]
    new_cell $detect_or eco_fs_code_high_$beam $detector_x [expr {$y + 0.27}] \
        [dict create A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] D [lindex $bits 8] E [lindex $bits 9] Y $upper]
    new_cell $detect_join eco_fs_full_n_$beam [expr {$detector_x + 1.5}] $y \
        [dict create A $lower B $upper C $strobe_low Y $full]
    lappend detect_low $full
}

# ============================================================================
# Clear and read decode
# ============================================================================

lassign $flag_area area_x0 area_y0 area_x1 area_y1
set area_x [expr {($area_x0 + $area_x1) / 2}]
set area_y [expr {($area_y0 + $area_y1) / 2}]

proc near {name} {
    centre_of [register $name]
}

# A decoded address is the AND of the upper zero bits and of each lower
# bit taken in its polarity
set address_low {}
for {set bit 0} {$bit < $address_width} {incr bit} {
    lappend address_low [inverted_output "$address_reg\[$bit\]"]
}
lassign [near "$address_reg\[4\]"] decode_x decode_y

set upper_zero {}
foreach {first last} {4 6 7 9} {
    set net [new_net eco_fs_address_zero_$first]
    new_cell AND3x1_ASAP7_75t_L eco_fs_address_zero_$first $decode_x $decode_y \
        [dict create A [lindex $address_low $first] B [lindex $address_low [expr {$first + 1}]] C [lindex $address_low $last] Y $net]
    lappend upper_zero $net
}

set selected {}
set index 0
foreach address $flag_addresses {
    if {$address >> 4 != 0} {
        error "address $address has upper bits set"
    }
    set ones {}
    set zeros {}
    for {set bit 0} {$bit < 4} {incr bit} {
        if {($address >> $bit) & 1} {
            lappend ones [lindex $address_low $bit]
        } else {
            lappend zeros [lindex $address_low $bit]
        }
    }
    set none [new_net eco_fs_address_ones_$index]
    set nor [dict get {1 INVx1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 3 NOR3x1_ASAP7_75t_L} [llength $ones]]
    set pins {}
    foreach pin {A B C} net $ones {
        if {$net ne ""} {
            dict set pins $pin $net
        }
    }
    dict set pins Y $none
    new_cell $nor eco_fs_address_ones_$index $decode_x $decode_y $pins

    set inputs [concat $upper_zero [list $none] $zeros]
    set and [dict get {4 AND4x1_ASAP7_75t_L 5 AND5x1_ASAP7_75t_L} [llength $inputs]]
    set match [new_net eco_fs_address_match_$index]
    set pins [dict create Y $match]
    foreach pin {A B C D E} net $inputs {
        if {$net ne ""} {
            dict set pins $pin $net
        }
    }
    new_cell $and eco_fs_address_match_$index $decode_x $decode_y $pins
    lappend selected $match
    incr index
}

# A write of the register clears flags; a local read selects them unless
# the cycle takes a partition's read data (read_wait at one)
set write_strobe [new_net eco_fs_write_strobe]
lassign [near $request_reg] x y
new_cell NOR2x1_ASAP7_75t_L eco_fs_write_strobe $x $y \
    [dict create A [inverted_output $request_reg] B [inverted_output $write_reg] Y $write_strobe]

set wait_low [new_net eco_fs_wait_low]
set not_done [new_net eco_fs_not_done]
lassign [near "$wait_reg\[0\]"] x y
new_cell INVx1_ASAP7_75t_L eco_fs_wait_low $x $y [dict create A [inverted_output "$wait_reg\[0\]"] Y $wait_low]
new_cell NAND2x1_ASAP7_75t_L eco_fs_not_done $x $y \
    [dict create A [inverted_output "$wait_reg\[1\]"] B $wait_low Y $not_done]

set clears {}
set reads_n {}
foreach match $selected index {0 1} {
    set clear [new_net eco_fs_clear_$index]
    set read_n [new_net eco_fs_read_n_$index]
    new_cell AND2x2_ASAP7_75t_L eco_fs_clear_$index $area_x $area_y [dict create A $write_strobe B $match Y $clear]
    new_cell NAND2x1_ASAP7_75t_L eco_fs_read_n_$index $decode_x $decode_y [dict create A $not_done B $match Y $read_n]
    lappend clears $clear
    lappend reads_n $read_n
}

# Write data in its true polarity, one inverter a bit beside its register
set write_data {}
for {set bit 0} {$bit < $flag_width} {incr bit} {
    set net [new_net eco_fs_wdata_$bit]
    lassign [near "$wdata_reg\[$bit\]"] x y
    new_cell INVx1_ASAP7_75t_L eco_fs_wdata_$bit $x $y [dict create A [inverted_output "$wdata_reg\[$bit\]"] Y $net]
    lappend write_data $net
}

# ============================================================================
# Reset, scan enable and clock leaves
# ============================================================================

# The synchronized core reset's tree, by polarity. QN of the last stage
# is high in reset, and so is every net an even number of inversions on.
proc reset_nets {net inverted} {
    set found [list $net $inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            lappend found {*}[reset_nets [output_net $inst] [expr {[is_inverter $master] ? !$inverted : $inverted}]]
        }
    }
    return $found
}

proc distance {inst x y} {
    lassign [centre_of $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

set reset_net ""
set best 1e9
foreach {net inverted} [reset_nets [inverted_output $reset_reg] 0] {
    set driver [driver_of $net]
    if {$inverted || $driver eq "NULL"} {
        continue
    }
    set reach [distance [$driver getInst] $area_x $area_y]
    if {$reach < $best} {
        set best $reach
        set reset_net $net
    }
}
puts "reset taken from [$reset_net getName], driver [format %.1f $best] um from the flags"
set flag_reset [new_net eco_fs_reset]
new_cell $fanout_buffer eco_fs_reset $area_x $area_y [dict create A $reset_net Y $flag_reset]

# Clock leaves of the register block's ungated flops: tree nets that lead
# back to the clock port through buffers only
proc ungated_leaf {net} {
    set leaf $net
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![is_buffer $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
set scan_flops {}
dict for {plain inst} $registers {
    if {![string match u_reg_block.* $plain] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![ungated_leaf $clock]} {
        continue
    }
    if {[distance $inst $area_x $area_y] > $leaf_reach} {
        continue
    }
    dict set leaves [$clock getName] $clock
    lappend scan_flops $inst
}
if {[dict size $leaves] * $leaf_share < 2 * $flag_width} {
    error "[dict size $leaves] ungated leaves within $leaf_reach um, too few for the flags"
}
puts "ungated leaves near the flags: [lsort [dict keys $leaves]]"

proc leaf_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre_of [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The scan chain passes the register block's flop nearest the flags; they
# join it just ahead of that flop
set chain_flop ""
set best 1e9
foreach inst $scan_flops {
    set reach [distance $inst $area_x $area_y]
    if {$reach < $best} {
        set best $reach
        set chain_flop $inst
    }
}
set chain_in [[$chain_flop findITerm SI] getNet]
set enable [new_net eco_fs_scan_enable]
new_cell $fanout_buffer eco_fs_scan_enable $area_x $area_y \
    [dict create A [[$chain_flop findITerm SE] getNet] Y $enable]
puts "flags join the chain ahead of [$chain_flop getName]"

# ============================================================================
# Flags
# ============================================================================

# Flags in rows of four across the area, so each lies near its leaf
set names {}
set places {}
set index 0
foreach name $flag_registers {
    for {set bit 0} {$bit < $flag_width} {incr bit} {
        lappend names "$name\[$bit\]"
        set column [expr {$index % 4}]
        set row [expr {$index / 4}]
        lappend places [list [expr {$area_x0 + ($area_x1 - $area_x0) * ($column + 0.5) / 4}] \
                             [expr {$area_y0 + ($area_y1 - $area_y0) * ($row + 0.5) / (2 * $flag_width / 4)}]]
        incr index
    }
}

# Register names follow synthesis of the patched RTL
set synthesized [read [set stream [open $eco_results/synth/bif_top.v]]]
close $stream

set flag_low {}
set shift_in $chain_in
set used {}
set index 0
foreach name $names place $places {
    lassign $place x y
    set pattern [string map {. \\. [ \\[ ] \\] $ \\$} $name]
    if {![regexp "\\\\(${pattern}\\\$\[^ \]*) " $synthesized -> synthesized_name]} {
        error "no register $name in the synthesized netlist"
    }
    set cell_name [string map {[ \\[ ] \\]} $synthesized_name]

    # Nearest leaf with room
    set leaf ""
    set best 1e9
    dict for {leaf_name net} $leaves {
        if {[dict exists $used $leaf_name] && [dict get $used $leaf_name] >= $leaf_share} {
            continue
        }
        lassign [leaf_centre $net] lx ly
        set reach [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$reach < $best} {
            set best $reach
            set leaf $leaf_name
        }
    }
    dict incr used $leaf

    set group [expr {$index / $flag_width}]
    set bit [expr {$index % $flag_width}]
    set keep [new_net eco_fs_keep_$index]
    set next [new_net eco_fs_next_$index]
    set state [new_net eco_fs_flag_n_$index]
    new_cell $flag_keep eco_fs_keep_$index $x $y \
        [dict create A1 [lindex $clears $group] A2 [lindex $write_data $bit] B $state Y $keep]
    new_cell $flag_next eco_fs_next_$index $x $y \
        [dict create A1 [lindex $detect_low $index] A2 $keep B $flag_reset Y $next]
    new_cell $flag_flop $cell_name $x $y \
        [dict create CLK [dict get $leaves $leaf] D $next SE $enable SI $shift_in QN $state]
    lappend flag_low $state
    set shift_in $state
    incr index
}
[$chain_flop findITerm SI] connect $shift_in
puts "flags on leaves: $used"

# ============================================================================
# Read data
# ============================================================================

# Each of the 16 low read data bits gains the flags of the selected
# register, ORed after the old read mux
for {set bit 0} {$bit < $flag_width} {incr bit} {
    set flop [register "$rdata_reg\[$bit\]"]
    set old [[$flop findITerm D] getNet]
    lassign [centre_of $flop] x y
    set chosen [new_net eco_fs_read_$bit]
    set joined [new_net eco_fs_rdata_$bit]
    new_cell $read_select eco_fs_read_$bit $x $y \
        [dict create A1 [lindex $flag_low $bit] A2 [lindex $reads_n 0] \
                     B1 [lindex $flag_low [expr {$flag_width + $bit}]] B2 [lindex $reads_n 1] Y $chosen]
    [$flop findITerm D] disconnect
    new_cell $read_join eco_fs_rdata_$bit $x $y [dict create A $old B $chosen Y $joined]
    [$flop findITerm D] connect $joined
}

global_connect
puts "cells added: [llength $created_cells], nets added: [llength $created_nets]"

# ============================================================================
# Placement
# ============================================================================

# Every cell of 1.1 is locked while the new ones are legalized into free
# sites, and is placed again afterwards
set released_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend released_cells $inst
    }
}
detailed_placement
check_placement

# ============================================================================
# Repair of the new paths
# ============================================================================

# Cells and nets of 1.1 stay as they are, so repair can only size the new
# cells and buffer the new nets. Every net of 1.1 that a new cell reads
# gains one short stub, or a single load where it is long.
foreach inst [$block getInsts] {
    if {[lsearch -exact $created_cells $inst] < 0} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $released_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The new paths end at the flags and at the low read data registers, whose
# D pins keep their names through the edit
set flag_pins {}
foreach inst $created_cells {
    if {[[$inst getMaster] isSequential]} {
        lappend flag_pins [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"]
    }
}

estimate_parasitics -placement
report_endpoints $path_table placed flags [concat {*}$flag_pins]
report_endpoints $path_table placed read_data [concat {*}$read_pins]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_placing_again}
repair_timing -setup {*}$repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
detailed_placement
check_placement
estimate_parasitics -placement
report_endpoints $path_table repaired flags [concat {*}$flag_pins]
report_endpoints $path_table repaired read_data [concat {*}$read_pins]

foreach inst $released_cells {
    $inst setPlacementStatus PLACED
}

puts "nets cleared for rerouting: [clear_changed_wires $record]"
file delete $eco_results/reports/1_edit.congestion
global_route -end_incremental -congestion_report_file $eco_results/reports/1_edit.congestion

set overflow [congestion_total $eco_results/reports/1_edit.congestion]
puts "global route overflow after the edit: $overflow"
set figures [open $eco_results/reports/1_edit.overflow w]
puts $figures "edit $overflow"
close $figures

# ============================================================================
# Results
# ============================================================================

report_stage $eco_results/reports/1_edit
write_db  $eco_results/1_edit.odb
write_def $eco_results/1_edit.def
