# Pin placement

source flow/settings.tcl
read_kit
read_db $results/macros.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
lassign [keepout_box $block] keepout_x keepout_y
set keepout_x [expr {double($keepout_x) / $dbu}]
set keepout_y [expr {double($keepout_y) / $dbu}]
set switch_x [[odb::dbDoubleProperty_find $block switch_x] getValue]

# Find the macro edges that face each die edge, as spans in microns
proc facing_spans {block side} {
    global macro_channel
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set reach [expr {2 * $macro_channel * $dbu}]
        switch $side {
            top {set near [expr {[$die yMax] - [$box yMax] <= $reach}]; set span [list [$box xMin] [$box xMax]]}
            bottom {set near [expr {[$box yMin] - [$die yMin] <= $reach}]; set span [list [$box xMin] [$box xMax]]}
            left {set near [expr {[$box xMin] - [$die xMin] <= $reach}]; set span [list [$box yMin] [$box yMax]]}
            right {set near [expr {[$die xMax] - [$box xMax] <= $reach}]; set span [list [$box yMin] [$box yMax]]}
        }
        if {$near} {
            lappend spans [list [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]]
        }
    }
    return $spans
}

# Sort the ports by interface
set north_ports {}
set west_ports {}
set south_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob -- $name {
        clk_pll - clk_cfg {lappend north_ports $name}
        clk_dem - dem_* {lappend west_ports $name}
        clk_ref - core_rst_n - test_mode - axi_* - scan_* {lappend south_ports $name}
        default {error "pins: $name belongs to no interface"}
    }
}
puts "pins: [llength $north_ports] north, [llength $west_ports] west, [llength $south_ports] south"

# Close the keep-out's edges and the edges behind macros that stand near the die edge
set excludes [list -exclude top:$keepout_x-$width -exclude right:$keepout_y-$height]
foreach side {left right} {
    foreach span [facing_spans $block $side] {
        lappend excludes -exclude $side:[lindex $span 0]-[lindex $span 1]
    }
}

# Put the PLL clocks in the gap between the north row and the keep-out
set north_spans [facing_spans $block top]
set north_start 0.0
foreach span $north_spans {
    set north_start [expr {max($north_start, [lindex $span 1])}]
}
set_io_pin_constraint -pin_names $north_ports \
    -region top:[expr {$north_start + $macro_halo}]-[expr {$keepout_x - $macro_halo}]

# Put the register port, reference clock, reset and test pins in the south gap, clear of both macro channels
set south_spans [lsort -real -index 0 [facing_spans $block bottom]]
set gap_start 0.0
set gap_end $width
foreach span $south_spans {
    lassign $span low high
    if {$high <= $switch_x} {
        set gap_start [expr {max($gap_start, $high + $macro_channel)}]
    } elseif {$low >= $switch_x} {
        set gap_end [expr {min($gap_end, $low - $macro_channel)}]
    }
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not $south_ports clk_ref] -region bottom:$gap_start-$gap_end
puts [format "pins: south gap %.1f to %.1f um, clock switch at %.1f um" $gap_start $gap_end $switch_x]

# Put the demodulator on the west edge
set_io_pin_constraint -pin_names $west_ports -region left:*

# Put clk_ref straight below the clock switch
place_pin -pin_name clk_ref -layer $pin_ver_layer -location [list $switch_x 0] -force_to_die_boundary

# Spread the pins over a few tracks each, so that the demodulator bus does not crowd one stretch of the edge
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_tracks -min_distance_in_tracks \
    {*}$excludes

write_db $results/pins.odb
