# Routing

source flow/settings.tcl
read_kit_corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_rc
set_propagated_clock [all_clocks]
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Keep a site free each side of every tie cell at each legalization, since conb_1 beside some
# cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $results/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Report setup at the slow corner and hold at the fast one, with the stage's parasitics
proc report_stage {stage} {
    global results
    set file $results/reports/${stage}_wns.rpt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $results/reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
        >> $results/reports/${stage}_paths.rpt
    puts "route: $stage"
    puts [exec cat $file]
}

# Put a buffer beside every port-0 input of each SRAM
# The macro's view gives its inputs a gate area of 0.06 um2, so that a wire of 100 um on met4 from
# the registers at the control corner breaks the side-area antenna rule, and diodes raise that limit
# too little. The buffer's own gate is 12 times larger, and only a short wire reaches the pin.
set sram_input_buffer sky130_fd_sc_hd__buf_8
set sram_input_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^(csb0|web0|wmask0|addr0|din0)} $name]} {
            continue
        }
        set box [$iterm getBBox]
        insert_buffer -buffer_cell $sram_input_buffer -load_pins [list [$inst getName]/$name] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name sram_input -net_name sram_input
        incr sram_input_buffers
    }
}
puts "route: $sram_input_buffers SRAM inputs buffered"
detailed_placement
estimate_parasitics -placement

# Keep the buffer at each signal port
# A setup repair in the tree stage once took out the buffer behind core_rst_n and put the reset synchronizers on
# the port net itself.
set port_nets [get_nets -of_objects [concat [get_ports -filter "direction == input" {core_rst_n test_mode scan_* dem_* axi_*}] \
                                         [all_outputs]]]
set_dont_touch $port_nets

# Keep routing capacity in hand on the lower layers, where pins and rails crowd the tracks
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, then repair timing on the routed estimates
global_route -congestion_report_file $results/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/grt_repair_congestion.rpt

# Protect gates on long nets, the SRAM inputs included
# The router's own check reads the partial side-area ratio of a long met4 wire about 4.5 times
# lower than the sign-off check does (1108 against 4931 at _31571_/C_N), so the repair keeps
# most of each limit in hand. Clock nets get diodes alone, since a load gate with an open output
# would stand in a tree as a driver without parasitics.
set clock_nets {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [llength [get_property $pin clocks]]} {
                lappend clock_nets [get_nets [$net getName]]
            }
        }
    }
}
puts "route: [llength $clock_nets] clock nets"
proc repair_antenna_rules {} {
    global clock_nets port_nets antenna_margin
    unset_dont_touch $port_nets
    set_dont_touch $clock_nets
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin
    unset_dont_touch $clock_nets
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin -diode_only
    set_dont_touch $port_nets
}
repair_antenna_rules
check_antennas -report_file $results/reports/grt_antennas.rpt

# Repair the slew that the antenna loads took from long nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grt
write_db $results/grt.odb
write_def $results/grt.def
write_guides $results/grt.guide

# Fill the row gaps with decap cells, and the narrowest with fill cells, before the router runs,
# since cells placed after it can break spacing to its wires
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1

# Repair again on the detailed wires, which run longer on met4 than the global routes, and route
# the new cells, with the fill taken out and put back around them
remove_fillers
repair_antenna_rules
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt
write_db $results/route.odb
write_def $results/route.def

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
report_stage final
report_design_area
