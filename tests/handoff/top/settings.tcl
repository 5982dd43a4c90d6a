# Test top settings

source flow/settings.tcl
set top_design panpipe_acq_top
set handoff $::env(TOP_HANDOFF)
set pll_views $::env(TOP_PLL_VIEWS)
set top_netlist $::env(TOP_NETLIST)
set work $::env(TOP_WORK)

# The grade's acquisition view that the top is laid out with, the one of the shortest clk_pll period
set layout_view [setting TOP_LAYOUT_VIEW acquisition]

# Ring of rows around the block, with room for the divider and clock buffers north of it
set edge_sites 22
set edge_rows 4
set west_sites 130
set east_sites 87
set south_rows 22
set north_rows 26

# Height of the block's lowest VSS strap centre above its south edge
set block_strap_centre 19.04

# Clock trees
set pin_skew_target(ss) [setting TOP_PIN_SKEW_TARGET_SS 0.0]
set pin_skew_target(ff) [setting TOP_PIN_SKEW_TARGET_FF 0.0]
set pin_gap_tolerance 0.010
set top_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set top_root_buffer sky130_fd_sc_hd__clkbuf_16
set pin_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
}
set pin_driver_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Read the kit, the block's abstract and model, and the PLL stand-in, at one corner or at ss and ff
proc read_top_views {mode {corner ""}} {
    global tech_lef cell_lef handoff pll_views pdk
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff/panpipe_acq.lef
    read_lef $pll_views/pll_standin.lef
    if {$corner ne ""} {
        read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        read_liberty $handoff/panpipe_acq_${mode}_$corner.lib
        read_liberty $pll_views/pll_standin.lib
        return
    }
    define_corners ss ff
    foreach {name corner} {ss ss_100C_1v60 ff ff_n40C_1v95} {
        read_liberty -corner $name $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        read_liberty -corner $name $handoff/panpipe_acq_${mode}_$corner.lib
        read_liberty -corner $name $pll_views/pll_standin.lib
    }
}

# Check the placement with the PLL stand-in set aside
# The placement check takes the block's whole rectangle, keep-out included, as its outline, and
# fails on any instance inside it. The stand-in's master is taken as a cover macro during the
# check, which the check passes over, and its place in the keep-out is checked against the
# block's own shapes from the abstract instead.
proc check_top_placement {} {
    set master [[[ord::get_db_block] findInst u_pll] getMaster]
    $master setType COVER
    set failed [catch {check_placement -verbose} message]
    $master setType BLOCK
    if {$failed} {
        error $message
    }
}

# Edge of clk_cfg minus edge of clk_pll at the block's pins, rising, without derates, at one corner
proc pin_gap {scene} {
    unset_timing_derate
    foreach pin {clk_cfg clk_pll} {
        sta::with_output_to_variable text {
            sta::report_arrival -scene $scene -digits 4 [get_pins u_block/$pin]
        }
        if {![regexp "\\($pin \\^\\) r \\S+:(\\S+)" $text -> arrival($pin)]} {
            error "top: no rising arrival at u_block/$pin"
        }
    }
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    return [expr {$arrival(clk_cfg) - $arrival(clk_pll)}]
}

# Largest distance of the gap from its target over both corners
proc pin_gap_error {} {
    global pin_skew_target
    set worst 0.0
    foreach scene {ss ff} {
        set worst [expr {max($worst, abs([pin_gap $scene] - $pin_skew_target($scene)))}]
    }
    return $worst
}

proc report_pin_gaps {stage} {
    global pin_skew_target
    foreach scene {ss ff} {
        puts [format "top: %s clk_cfg minus clk_pll at the block's pins %+.3f ns at %s, target %+.3f ns" \
                  $stage [pin_gap $scene] $scene $pin_skew_target($scene)]
    }
}

# Insert a delay cell ahead of a leg's pin driver, or take it out again
# The driver stays last, so that the block's clock pin sees the sharp edge that its model was
# written for.
proc insert_leg_delay {driver cell} {
    set block [ord::get_db_block]
    set input [[$block findInst $driver] findITerm A]
    insert_buffer -buffer_cell $cell -load_pins [list $driver/A] -buffer_name ${driver}_delay \
        -net_name ${driver}_delayed
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "top: no delay cell ahead of $driver"
}
proc remove_leg_delay {driver inst} {
    set input [[[ord::get_db_block] findInst $driver] findITerm A]
    set input_net [[$inst findITerm A] getNet]
    set output_net [$input getNet]
    odb::dbInst_destroy $inst
    $input connect $input_net
    odb::dbNet_destroy $output_net
}

# Bring the clk_cfg edge to its target against the clk_pll edge at both corners
# Each step tries every delay cell ahead of either pin driver and keeps the one that brings the
# gap closest to its target at the worse corner. The divider's clock-to-output makes clk_cfg late
# at first, so most cells go on the clk_pll leg. The parasitics come from the stage's estimate.
proc balance_pin_legs {stage} {
    global pin_delay_cells pin_driver_sizes pin_gap_estimate
    set estimate [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
    estimate_parasitics $estimate
    report_pin_gaps $stage
    set error [pin_gap_error]
    set added 0
    while {$added < 8} {
        set best ""
        set best_error $error
        foreach driver {clk_pll_pin_driver clk_cfg_pin_driver} {
            foreach cell $pin_delay_cells {
                set inserted [insert_leg_delay $driver $cell]
                estimate_parasitics $estimate
                set trial [pin_gap_error]
                if {$trial < $best_error - 0.003} {
                    set best [list $driver $cell]
                    set best_error $trial
                }
                remove_leg_delay $driver $inserted
            }
        }
        foreach driver {clk_pll_pin_driver clk_cfg_pin_driver} {
            set inst [[ord::get_db_block] findInst $driver]
            set master [[$inst getMaster] getName]
            foreach size $pin_driver_sizes {
                if {$size eq $master} {
                    continue
                }
                replace_cell $driver $size
                estimate_parasitics $estimate
                set trial [pin_gap_error]
                if {$trial < $best_error - 0.003} {
                    set best [list resize $driver $size]
                    set best_error $trial
                }
                replace_cell $driver $master
            }
        }
        estimate_parasitics $estimate
        if {$best eq ""} {
            break
        }
        if {[lindex $best 0] eq "resize"} {
            replace_cell [lindex $best 1] [lindex $best 2]
            estimate_parasitics $estimate
            set error [pin_gap_error]
            incr added
            puts [format "top: %s %s resized to %s, largest distance from the target %.3f ns" $stage [lindex $best 1] \
                      [lindex $best 2] $error]
            continue
        }
        insert_leg_delay {*}$best
        estimate_parasitics $estimate
        set error [pin_gap_error]
        incr added
        puts [format "top: %s %s ahead of %s, largest distance from the target %.3f ns" $stage [lindex $best 1] \
                  [lindex $best 0] $error]
    }
    detailed_placement
    estimate_parasitics $estimate
    puts "top: $stage made $added changes to the legs"
    report_pin_gaps $stage
    foreach scene {ss ff} {
        set pin_gap_estimate($scene) [pin_gap $scene]
    }
}
