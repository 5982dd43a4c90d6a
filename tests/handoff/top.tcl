# Test top with the block's abstract and timing model

set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# Read the kit and the block's views
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $handoff/panpipe_acq.lef
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $handoff/panpipe_acq_${mode}_$corner.lib
read_verilog $::env(CHECK_TOP)
link_design panpipe_acq_test_top

# Make a die with a ring of rows around the block
set master [[ord::get_db] findMaster panpipe_acq]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set margin_x [expr {100 * 0.46}]
set margin_y [expr {20 * 2.72}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$block_width + 2 * $margin_x + 20}] [expr {$block_height + 2 * $margin_y + 20}]] \
    -core_area [list 10 10 [expr {$block_width + 2 * $margin_x + 10}] [expr {$block_height + 2 * $margin_y + 10}]]
make_tracks

# Place the block in the middle
set block [ord::get_db_block]
set instance [$block findInst u_block]
set origin_x [expr {round((10 + $margin_x) * $dbu)}]
set origin_y [expr {round((10 + $margin_y) * $dbu)}]
$instance setOrigin $origin_x $origin_y
$instance setPlacementStatus FIRM
puts "top: block at [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}], $block_width x $block_height um"

# Put each register just outside the block pin that it serves
set placed 0
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set boxes [[$iterm getMTerm] getMPins]
    if {![llength $boxes]} {
        error "top: block pin [[$iterm getMTerm] getName] has no shape in the abstract"
    }
    set box [lindex [[lindex $boxes 0] getGeometry] 0]
    set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
    set left [expr {[$box xMin] == 0}]
    set right [expr {[$box xMax] == [$master getWidth]}]
    set bottom [expr {[$box yMin] == 0}]
    set top [expr {[$box yMax] == [$master getHeight]}]
    set step [expr {round(15 * $dbu)}]
    if {$left} {
        set x [expr {$origin_x - $step}]
    } elseif {$right} {
        set x [expr {$origin_x + [$master getWidth] + $step / 3}]
    } elseif {$bottom} {
        set y [expr {$origin_y - $step}]
    } elseif {$top} {
        set y [expr {$origin_y + [$master getHeight] + $step / 3}]
    } else {
        error "top: block pin [[$iterm getMTerm] getName] is on no edge"
    }
    foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $instance} {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr placed
        }
    }
}
puts "top: $placed registers put beside their pins"

# Put the clock multiplexer and the tie cell at the block's southwest corner
foreach cell [$block getInsts] {
    if {![$cell isPlaced]} {
        $cell setLocation [expr {$origin_x - round(30 * $dbu)}] [expr {$origin_y - round(30 * $dbu)}]
        $cell setPlacementStatus PLACED
    }
}
place_pins -hor_layers met3 -ver_layers met2
detailed_placement
check_placement

# Estimate the wires from the placement
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# Time the mode
read_sdc $::env(CHECK_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 3 -digits 3
report_checks -path_delay min -format end -group_path_count 3 -digits 3
puts "top: done"
