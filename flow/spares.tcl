# Spare cells

source flow/settings.tcl
read_kit
read_db $results/stitch.odb
set_thread_count $thread_count
file mkdir $results/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the registers and the clk_core sinks among them
set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
array set core_sink {}
foreach inst [clock_sinks $root_net] {
    set core_sink([$inst getName]) 1
}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![regexp {__s?dlclkp_} $master]} {
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [$box xCenter] [$box yCenter] [info exists core_sink([$inst getName])]]
    }
}
puts "spares: [llength $registers] registers, [array size core_sink] clk_core sinks"

# Note the switch point, around which spare flip-flops may stand
set switch_x [expr {round([[odb::dbDoubleProperty_find $block switch_x] getValue] * $dbu)}]
set switch_y [expr {round([[odb::dbDoubleProperty_find $block switch_y] getValue] * $dbu)}]
set region [expr {round($spare_region * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# Choose a cluster site at a register, with flip-flops only at a clk_core sink inside the region
# A clk_core register near the region's edge takes its site at the nearest clk_core register inside.
set clusters {}
proc inside {x y} {
    global switch_x switch_y region
    return [expr {hypot($x - $switch_x, $y - $switch_y) <= $region}]
}
proc add_cluster {register} {
    global clusters registers reach
    lassign $register name x y core
    if {$core && ![inside $x $y]} {
        set best ""
        foreach candidate $registers {
            lassign $candidate candidate_name candidate_x candidate_y candidate_core
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$candidate_core && [inside $candidate_x $candidate_y] && $distance <= $reach
                    && ($best eq "" || $distance < $best_distance)} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lassign $best name x y
        } else {
            lassign [edge_site $x $y] x y
        }
    }
    lappend clusters [list $x $y [expr {$core && [inside $x $y]}] $name]
}

# Find the site just inside the region's edge nearest a register along the axes
# Used where no clk_core register inside the region lies within reach, as beside the class table's
# macro in the west strip, so that a register there still has spare flip-flops within reach.
proc edge_site {x y} {
    global switch_x switch_y region reach
    set radius [expr {$region - $reach / 30}]
    set toward [expr {atan2($y - $switch_y, $x - $switch_x)}]
    set best_x $x
    set best_y $y
    set best_distance 1.0e12
    for {set step -90} {$step <= 90} {incr step} {
        set angle [expr {$toward + $step * acos(-1) / 180.0}]
        set site_x [expr {round($switch_x + $radius * cos($angle))}]
        set site_y [expr {round($switch_y + $radius * sin($angle))}]
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$distance < $best_distance} {
            set best_x $site_x
            set best_y $site_y
            set best_distance $distance
        }
    }
    if {$best_distance > $reach} {
        return [list $x $y]
    }
    return [list $best_x $best_y]
}

# Seed one cluster in each square of the grid, at the register nearest the centre of its registers
set core_area [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
array set square {}
foreach register $registers {
    lassign $register name x y
    set key [expr {($x - [$core_area xMin]) / $pitch}],[expr {($y - [$core_area yMin]) / $pitch}]
    lappend square($key) $register
}
foreach key [lsort [array names square]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach register $square($key) {
        set sum_x [expr {$sum_x + [lindex $register 1]}]
        set sum_y [expr {$sum_y + [lindex $register 2]}]
    }
    set count [llength $square($key)]
    set best ""
    set best_distance 0
    foreach register $square($key) {
        set distance [expr {abs([lindex $register 1] - $sum_x / $count) + abs([lindex $register 2] - $sum_y / $count)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    add_cluster $best
}
puts "spares: [llength $clusters] clusters seeded on a [format %.0f $spare_pitch] um grid"

# Measure each register's distance to the nearest cluster that it may use
# A clk_core register needs a cluster with flip-flops; any other register needs gates only.
proc uncovered {} {
    global registers clusters reach
    set missing {}
    foreach register $registers {
        lassign $register name x y core
        set covered 0
        foreach cluster $clusters {
            lassign $cluster cluster_x cluster_y full
            if {($full || !$core) && abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missing $register
        }
    }
    return $missing
}

# Add clusters at registers that are out of reach until every register is covered
set missing [uncovered]
while {[llength $missing]} {
    set register [lindex $missing 0]
    add_cluster $register
    if {![lindex $clusters end 2] && [lindex $register 3]} {
        error "spares: clk_core register [lindex $register 0] lies outside the spare flip-flop region"
    }
    set missing [uncovered]
}
puts "spares: [llength $clusters] clusters cover every register within [format %.0f $spare_reach] um"

# Create a cluster's cells in two rows from its site, all inputs on the cluster's tie cell
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set spare_cells {}
set spare_flops {}
proc build_cluster {index cluster} {
    global block db root_net site_step row_step dbu spare_tie_cell spare_gate_cells spare_flop_cells \
        spare_cells spare_flops
    lassign $cluster cluster_x cluster_y full
    set prefix spare_c[format %02d $index]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm LO] connect $tie_net
    set members [list [list $tie tie]]
    set cells $spare_gate_cells
    if {$full} {
        set cells [concat $spare_flop_cells $cells]
    }
    foreach {name master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "CLK"} {
                $iterm connect $tie_net
            }
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $root_net
            lappend spare_flops $inst
        }
        lappend members [list $inst $name]
    }
    set x [expr {$cluster_x - ($cluster_x % $site_step)}]
    set y $cluster_y
    set row_start $x
    set row_width 0
    foreach member $members {
        set inst [lindex $member 0]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set width [[$inst getMaster] getWidth]
        incr x [expr {$width + 2 * $site_step}]
        incr row_width [expr {$width + 2 * $site_step}]
        if {$row_width > round(40.0 * $dbu)} {
            set x $row_start
            set row_width 0
            incr y $row_step
        }
        lappend spare_cells $inst

        # Keep the spare gates and tie cells through every repair
        # The flip-flops stay free, since the tree builder stops at a register that it may not touch.
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}

# Build the clusters and make their places legal, with the tie cells padded as elsewhere
# Legalizing moves a cluster by up to about 20 um, which can leave a register out of reach. Such a
# register gets a cluster of its own at its legal neighbours, and the new cells are legalized in turn.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set built 0
for {set round 0} {$round < 4} {incr round} {
    for {} {$built < [llength $clusters]} {incr built} {
        build_cluster $built [lindex $clusters $built]
    }
    global_connect
    detailed_placement

    # Measure the reach again from the legal places
    set placed {}
    set index 0
    foreach cluster $clusters {
        set box [[$block findInst spare_c[format %02d $index]_tie] getBBox]
        lappend placed [lreplace $cluster 0 1 [$box xCenter] [$box yCenter]]
        incr index
    }
    set clusters $placed
    set missing [uncovered]
    if {![llength $missing]} {
        break
    }
    puts "spares: [llength $missing] registers out of reach after legalization, such as [lindex $missing 0 0]"
    while {[llength $missing]} {
        add_cluster [lindex $missing 0]
        set missing [uncovered]
    }
}
check_placement -verbose
set missing [uncovered]
if {[llength $missing]} {
    error "spares: [llength $missing] registers out of reach after legalization, such as [lindex $missing 0 0]"
}

# List the clusters and their cells
set listing [open $results/reports/spares.rpt w]
puts $listing "# cluster, x and y of its tie cell in um, 1 if it holds flip-flops, its cells"
set index 0
set full_count 0
foreach cluster $clusters {
    lassign $cluster x y full
    set prefix spare_c[format %02d $index]
    set names {}
    foreach inst $spare_cells {
        if {[string match ${prefix}_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    puts $listing [format "%s %.1f %.1f %d %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $full [join $names { }]]
    incr full_count $full
    incr index
}
close $listing
puts "spares: [llength $spare_cells] spare cells in [llength $clusters] clusters, $full_count with flip-flops,\
    [llength $spare_flops] flip-flops on the clk_core root net"

write_db $results/spares.odb
write_def $results/spares.def
