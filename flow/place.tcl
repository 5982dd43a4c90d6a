# Placement

source flow/settings.tcl
read_kit
read_db $results/scan.odb
read_sdc $sdc_file
source $platform_rc
apply_derates
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $results/reports

# Stop on an endpoint that no constraint times
# The scan data pins are left out, since the chains are stitched after this stage.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained {}
foreach line [split [sta::redirect_string_end] "\n"] {
    set pin [string trim $line]
    if {$pin ne "" && ![string match "Warning:*" $pin] && ![string match "*/SCD" $pin]} {
        lappend unconstrained $pin
    }
}
if {[llength $unconstrained]} {
    error "place: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Size up the switch's leg gates
# The two-drive gate that synthesis keeps took 0.5 ns at the slow corner behind the long trunk,
# and the four-drive one saves 50 ps of it on every path through the switch.
foreach gate {u_clock_switch.u_pll_gate u_clock_switch.u_ref_gate} {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $switch_gate_cell]
}

# Fix the clock switch at its point, so that both clock pins and every sink stay within reach
set switch_x [[odb::dbDoubleProperty_find $block switch_x] getValue]
set switch_y [[odb::dbDoubleProperty_find $block switch_y] getValue]
set switch_cells {}
foreach inst [$block getInsts] {
    if {[string match "*u_clock_switch*" [$inst getName]]} {
        lappend switch_cells $inst
    }
}
if {![llength $switch_cells]} {
    error "place: no clock switch cells found"
}
set switch_width 0
foreach inst $switch_cells {
    incr switch_width [[$inst getMaster] getWidth]
}
set row_width [expr {max(round(40.0 * $dbu), $switch_width / 3)}]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + (round($switch_x * $dbu - $row_width / 2 - [$core xMin]) / $site_step) * $site_step}]
set y [expr {[$core yMin] + (round($switch_y * $dbu - [$core yMin]) / $row_step) * $row_step}]

# Note the taps in each row, which the switch cells must step around
array set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        lappend taps([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

# Fill rows of about 40 um from the switch point upward, stepping over the taps
set x $start_x
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $switch_cells] {
    set width [expr {(([[$inst getMaster] getWidth] + $site_step - 1) / $site_step) * $site_step}]
    while 1 {
        if {$x + $width > $start_x + $row_width} {
            set x $start_x
            incr y $row_step
        }
        set clear 1
        foreach tap [expr {[info exists taps($y)] ? $taps($y) : {}}] {
            if {$x < [lindex $tap 1] && $x + $width > [lindex $tap 0]} {
                set x [lindex $tap 1]
                set clear 0
            }
        }
        if {$clear} {
            break
        }
    }
    set orient [expr {(($y - [$core yMin]) / $row_step) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $width
}
puts "place: [llength $switch_cells] clock switch cells fixed at ([format %.1f $switch_x], [format %.1f $switch_y])"

# Keep tie cells apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Spread the cells, timing-driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair the slew and load limits that legalizing broke, at the SRAM data pins most of all
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Report timing at the slow corner with ideal clocks
report_design_area
report_worst_slack -max > $results/reports/place_wns.rpt
report_tns -max >> $results/reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    > $results/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_drv.rpt

# Count the logic levels of the worst paths
set summary [open $results/reports/place_levels.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
            incr levels
        }
    }
    puts $summary [format "%8.3f %3d %s -> %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

# Estimate the congestion from a global route on met1 to met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file $results/reports/place_congestion.rpt -verbose
