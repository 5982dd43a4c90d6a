# Test top routing

source tests/handoff/top/settings.tcl
read_top_views $layout_view
read_db $work/cts.odb
read_sdc $::env(TOP_SDC)
source $platform_rc
set_propagated_clock [all_clocks]
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Route globally, balance the legs at the block's north pins again, and repair, on the routed estimates
global_route -congestion_report_file $work/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
balance_pin_legs grt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $work/reports/congestion_repair.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin
check_top_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $work/grt.odb

# Fill the rows, then route in detail
proc route_in_detail {} {
    global decap_cells fill_cells work
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    check_top_placement
    detailed_route -output_drc $work/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
proc extract_wires {} {
    global rc_rules work
    extract_parasitics -ext_model_file $rc_rules
    write_spef $work/reports/extracted.spef
    read_spef -corner ss $work/reports/extracted.spef
    read_spef -corner ff $work/reports/extracted.spef
}
route_in_detail

# Repair the antenna faults of the detailed wires and route again
# The global estimate reads the long met4 runs between the block's pins and the port registers as
# shorter than the detailed wires, which left up to 37 nets over the side-area limit.
remove_fillers
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin
route_in_detail
extract_wires
report_pin_gaps extracted

# Balance the legs once more if the extracted wires moved the gap off its target
# The targets move by the difference between the extracted gap and the routed estimate, and the
# legs are balanced again on the estimate, then routed and extracted again.
if {[pin_gap_error] > $pin_gap_tolerance} {
    foreach scene {ss ff} {
        set pin_skew_target($scene) [expr {$pin_skew_target($scene) - ([pin_gap $scene] - $pin_gap_estimate($scene))}]
    }
    remove_fillers
    global_route -start_incremental
    balance_pin_legs grt
    global_route -end_incremental -congestion_report_file $work/reports/congestion_legs.rpt
    route_in_detail
    extract_wires
    report_pin_gaps extracted
}

check_antennas -report_file $work/reports/antennas.rpt
write_db $work/route.odb
write_def $work/route.def
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_master] $work/route.v

# Write the extracted wires at the slow and fast corners
# The rules hold one process corner, so both files come from the same extraction.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    file copy -force $work/reports/extracted.spef $work/top_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "route: done"
