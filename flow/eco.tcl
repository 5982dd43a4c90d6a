# Repair of the routed design

source flow/settings.tcl
read_kit_corners
read_db $results/final.odb
source $platform_rc
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports $results/eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Read sign-off's parasitics of the routed design at each corner
# They are read rather than extracted here, since extraction drops the router's patches from the
# database that is written below.
set parasitics [setting ECO_PARASITICS ""]
set corner_spef [list ss $parasitics/ss_100C_1v60.spef ff $parasitics/ff_n40C_1v95.spef]
foreach {corner spef} $corner_spef {
    if {![file exists $spef]} {
        error "eco: no parasitics $spef (set ECO_PARASITICS to sign-off's parasitics folder)"
    }
    read_spef -corner $corner $spef
}

# Time the design in monitor, the mode whose removal and hold the flow never repaired
set ::clock_tree_built 1
read_sdc constraints/monitor.sdc
set_propagated_clock [all_clocks]

# Report the worst slacks and the nearest ends of the mode
proc report_eco {stage} {
    global results
    set file $results/reports/eco_${stage}.rpt
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -max >> $file
    report_tns -min >> $file
    report_checks -path_delay min -format end -group_path_count 3 >> $file
    puts "eco: $stage"
    puts [exec cat $file]
}
report_eco monitor_before

# Note each net's pins and each cell's place and master, to find the wires that the repairs break
remove_fillers
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set net_pins [$net getName] [lsort $pins]
}
set cell_places {}
foreach inst [$block getInsts] {
    dict set cell_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Split a clock cell in two: a copy on the same input takes the loads beyond the median of the
# cluster along its longer side, and each cell moves to the middle of its own loads
proc split_clock_cell {driver} {
    global block
    set net [[$driver findITerm [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? "x" : "y"}]
    set coordinates [expr {$axis eq "x" ? $xs : $ys}]
    set median [lindex $coordinates [expr {[llength $coordinates] / 2}]]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm [expr {[$copy findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $copy_net
    set sums {kept {0 0 0} moved {0 0 0}}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set position [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]
        set side [expr {$position >= $median ? "moved" : "kept"}]
        lassign [dict get $sums $side] x y count
        dict set sums $side [list [expr {$x + [$box xCenter]}] [expr {$y + [$box yCenter]}] [expr {$count + 1}]]
        if {$side eq "moved"} {
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    foreach {side inst} [list kept $driver moved $copy] {
        lassign [dict get $sums $side] x y count
        $inst setLocation [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
        $inst setPlacementStatus PLACED
    }
    puts "eco: [$driver getName] split, [lindex [dict get $sums moved] 2] of [llength $loads] loads to [$copy getName]"
}

# Strengthen the clock leaves whose sinks see the slowest edges
# Where the edge into a leaf is itself slow, the branch cell above it is split, which sharpens
# every leaf below it. Otherwise a leaf below the largest inverter is sized up, and a largest one
# is split.
set leaf_slew_limit 0.230
set branch_slew_limit 0.400
set leaf_sizes {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set leaf_worst {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_worst $name] || $slew > [dict get $leaf_worst $name]} {
        dict set leaf_worst $name $slew
    }
}
set branches {}
set leaves {}
dict for {name slew} $leaf_worst {
    if {$slew <= $leaf_slew_limit} {
        continue
    }
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [lsearch $leaf_sizes [[$driver getMaster] getName]] < 0} {
        puts "eco: leaf $name left as it is"
        continue
    }
    set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
    puts [format "eco: leaf %s at %.3f ns, %.3f ns at its input" $name $slew $input_slew]
    if {$input_slew > $branch_slew_limit} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set branches [[$iterm getInst] getName] 1
            }
        }
    } else {
        lappend leaves $driver
    }
}
foreach name [dict keys $branches] {
    split_clock_cell [$block findInst $name]
}
foreach driver $leaves {
    set size [lsearch $leaf_sizes [[$driver getMaster] getName]]
    if {$size < [llength $leaf_sizes] - 1} {
        $driver swapMaster [$db findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
        puts "eco: [$driver getName] sized up"
    } else {
        split_clock_cell $driver
    }
}
global_connect
puts "eco: [dict size $branches] clock branches split, [llength $leaves] leaves mended"

# Find a pin in the database by its full name
proc find_iterm {name} {
    global block
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no cell for $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Worst hold or removal slack over some pins, both corners
proc worst_hold {pins} {
    set worst 1.0e9
    foreach name $pins {
        set worst [expr {min($worst, [get_property [get_pins $name] slack_min])}]
    }
    return $worst
}

# Delay the core reset into its synchronizer until removal holds at both corners
# In monitor clk_core is clk_ref through the switch and its tree, so the core reset, launched on
# clk_ref, is released at its synchronizer before the late clk_core edge that it must follow.
set removal_pins {
    u_core_reset_sync.first_stage$_DFF_PN0_/RESET_B
    u_core_reset_sync.second_stage$_DFF_PN0_/RESET_B
}
set removal_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set removal_box [[find_iterm [lindex $removal_pins 0]] getBBox]
set removal_delays 0
while {[set slack [worst_hold $removal_pins]] < $hold_margin && $removal_delays < 8} {
    puts [format "eco: removal slack %.3f ns after %d delay cells" $slack $removal_delays]
    insert_buffer -buffer_cell $removal_delay_cell -load_pins $removal_pins \
        -location [list [expr {[$removal_box xCenter] / double($dbu)}] [expr {[$removal_box yCenter] / double($dbu)}]] \
        -buffer_name reset_delay -net_name reset_delay
    incr removal_delays
}
puts [format "eco: removal slack %.3f ns after %d delay cells" $slack $removal_delays]

# Repair what else misses hold in the mode, the skew of the split clock branches included
repair_timing -hold -hold_margin 0.05
report_eco monitor_repaired

# Delay the shift-mode inputs whose synchronizers hold against the late tree
# In shift the tester's inputs count from the mean arrival of every tree on clk_ref, and the
# demodulator acknowledge reaches its synchronizer, clocked about 4 ns after the pin, with no
# delay. Its functional paths are crossings with no hold check, bounded at 15.38 ns.
set shift_hold_pins {u_register_port.u_switch_controller.u_slow_ack_sync.first_stage$_DFF_P_/D}
set shift_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
foreach name $shift_hold_pins {
    set box [[find_iterm $name] getBBox]
    insert_buffer -buffer_cell $shift_delay_cell -load_pins [list $name] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name shift_hold -net_name shift_hold
}
puts "eco: [llength $shift_hold_pins] shift-mode inputs delayed"

# Protect the gates under long met4 wires
# The router's own check reads the side-area ratio on met4 several times lower than sign-off does,
# so its repair left these pins over the limit, which sign-off found on the routed design. A signal
# pin gets a buffer beside it, whose gate is several times larger than the pin's, and a clock pin
# gets diodes alone, since a buffer would move the switch's clk_ref leg.
set antenna_buffer sky130_fd_sc_hd__buf_8
set antenna_pins {
    scan_hop5756/A
    hold7628/A
    u_clock_switch.u_pll_state/SCD
    u_guard_search.g_sum[4].u_peak_tracker.position[8]$_SDFFE_PP0P_/SCD
}
set antenna_clock_pins {u_clock_switch.u_ref_gate/CLK}
set antenna_diodes 6
foreach name $antenna_pins {
    set box [[find_iterm $name] getBBox]
    insert_buffer -buffer_cell $antenna_buffer -load_pins [list $name] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name antenna_guard -net_name antenna_guard
}
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
foreach name $antenna_clock_pins {
    set iterm [find_iterm $name]
    set box [$iterm getBBox]
    for {set index 0} {$index < $antenna_diodes} {incr index} {
        set diode [odb::dbInst_create $block $diode_master antenna_clock_diode_[$iterm getId]_$index]
        [$diode findITerm DIODE] connect [$iterm getNet]
        $diode setLocation [$box xCenter] [$box yCenter]
        $diode setPlacementStatus PLACED
    }
}
global_connect
set_dont_touch [get_cells {antenna_guard* antenna_clock_diode_*}]
puts "eco: [llength $antenna_pins] antenna buffers, [expr {[llength $antenna_clock_pins] * $antenna_diodes}] clock diodes"

# Place the new and resized cells, with the others held where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_places $name]
            && [lindex [dict get $cell_places $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_places $name]
            && [dict get $cell_places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
        dict set touched $name 1
    }
}
set unwired 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken off"

# Route the touched nets, fill the rows and join the supplies
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/eco_antennas.rpt

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Report timing on the wires as routed, at each corner with the kit's slow and fast rules
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
foreach {corner rules} [list ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                            ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/eco/$corner.spef
    read_spef -corner $corner $results/eco/$corner.spef
}
report_eco monitor_routed
report_checks -path_delay max -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
