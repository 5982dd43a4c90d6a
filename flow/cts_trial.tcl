# Trial clock tree

source flow/settings.tcl
source tools/layout_options.tcl
read_kit
read_db $results/place.odb
read_sdc $sdc_file
source $platform_rc
apply_derates
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Build the trees at the slow corner
# Large leaf clusters take one buffer level out of the core tree, which reaches about 1.4 mm from
# the switch.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options

# Move the first buffer of each switch leg's trunk to its clock pin
# The tree builder puts it beside the switch, which leaves the pin's own driver to pull about
# 1 mm of wire with a slow edge. From the pin, a strong cell drives that wire instead.
set die [$block getDieArea]
foreach port {clk_pll clk_ref} {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "cts_trial: $port drives [llength $loads] pins, not one trunk buffer"
    }
    set trunk [[lindex $loads 0] getInst]
    set inward [expr {round($trunk_pin_offset * $dbu)}]
    set y [expr {[$pin_box yCenter] > ([$die yMax] / 2) ? [$pin_box yCenter] - $inward : [$pin_box yCenter] + $inward}]
    $trunk setLocation [$pin_box xCenter] $y
    $trunk setPlacementStatus PLACED
    puts "cts_trial: [$trunk getName] moved beside $port"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $results/cts_trial.odb
write_def $results/cts_trial.def

# Time setup with the trees built
set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $results/reports/cts_trial_paths.rpt

# Copy the core clock once from each clock pin, so that each copy's latency runs from that pin
# through its leg of the switch to the sinks
set core_source [get_property [get_clocks clk_core] sources]
foreach {leg port} {pll clk_pll ref clk_ref} {
    create_generated_clock -name trial_$leg -source [get_ports $port] -master_clock [get_clocks $port] \
        -divide_by 1 -combinational -add $core_source
    set_propagated_clock [get_clocks trial_$leg]
}

# Read the rising-edge latency and its spread over the sinks of one clock
proc latency_of {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $text -> early late spread]} {
        error "cts_trial: cannot read the latency of $clock"
    }
    return [list $early $late $spread]
}

set report [open $results/reports/cts_trial.rpt w]
proc note {report text} {
    puts $text
    puts $report $text
}
note $report "clk_core starts at [get_full_name $core_source]"
note $report [format "worst setup slack %.3f ns, total %.3f ns, propagated clocks" $setup_slack $setup_total]

# Report insertion with the on-chip variation derates, then skew with and without them
foreach {leg port} {pll clk_pll ref clk_ref} {
    lassign [latency_of trial_$leg] early late spread
    set verdict [expr {$late <= $insertion_limit ? "within" : "over"}]
    note $report [format "insertion from %s: %.3f to %.3f ns, limit %.1f ns: %s" $port $early $late $insertion_limit $verdict]
    note $report [format "skew from %s, derated: %.3f ns" $port $spread]
}
unset_timing_derate
foreach {leg port} {pll clk_pll ref clk_ref} {
    lassign [latency_of trial_$leg] early late spread
    set verdict [expr {$late <= $insertion_limit ? "within" : "over"}]
    note $report [format "insertion from %s, no derates: %.3f to %.3f ns, limit %.1f ns: %s" $port $early $late $insertion_limit $verdict]
    set verdict [expr {$spread <= $skew_limit ? "within" : "over"}]
    note $report [format "skew from %s, no derates: %.3f ns, limit %.1f ns: %s" $port $spread $skew_limit $verdict]
}
apply_derates

# Find the sink farthest from the switch
set root [sta::sta_to_db_inst [get_cells -of_objects $core_source]]
set root_x [[$root getBBox] xCenter]
set root_y [[$root getBBox] yCenter]
set sinks [clock_sinks [[$root findITerm [get_property $core_source lib_pin_name]] getNet]]
set farthest 0.0
set farthest_name ""
foreach inst $sinks {
    set box [$inst getBBox]
    set distance [expr {hypot([$box xCenter] - $root_x, [$box yCenter] - $root_y) / $dbu}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
set sinks [llength $sinks]
note $report [format "%d sinks behind the switch, the farthest %.0f um away (%s)" $sinks $farthest $farthest_name]

# Keep the tool's own views of the trees
close $report
report_clock_latency -digits 3 >> $results/reports/cts_trial.rpt
report_clock_skew -digits 3 >> $results/reports/cts_trial.rpt
