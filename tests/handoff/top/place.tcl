# Test top placement

source tests/handoff/top/settings.tcl
read_top_views $layout_view
read_db $work/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform_rc
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Place the registers by their pins
global_placement -density 0.5 -skip_io
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design
detailed_placement
check_top_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $work/place.odb
