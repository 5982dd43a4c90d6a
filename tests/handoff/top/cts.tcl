# Test top clock trees

source tests/handoff/top/settings.tcl
read_top_views $layout_view
read_db $work/place.odb
read_sdc $::env(TOP_SDC)
source $platform_rc
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set block_inst [$block findInst u_block]
set pll_inst [$block findInst u_pll]

# Add a clock buffer driving a new net
# The net takes the buffer's name with _out, since a net and an instance of one name make the
# extracted SPEF ambiguous.
proc add_clock_cell {master name input x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# Take the block's north clock pins and the divider off the trees until they are built
# The two pins must meet edge-aligned, which the tree builder does not aim at across the divider, so
# both legs are driven by hand from the PLL's own net below.
set pll_net [[$pll_inst findITerm clk_out] getNet]
set cfg_net [[[$block findInst u_cfg_driver] findITerm X] getNet]
set pll_pin [$block_inst findITerm clk_pll]
set cfg_pin [$block_inst findITerm clk_cfg]
set divider_clock [[$block findInst u_cfg_divider] findITerm CLK]
foreach iterm [list $pll_pin $cfg_pin $divider_clock] {
    $iterm disconnect
}

# Take the far loads of clk_ref off its tree too
# The PLL stand-in's reference and the clk_core stand-in lie 2 to 3 mm from the port, and the
# tree builder would hold the block's clk_ref pin back to them. Each gets a branch of its own below.
set reference_loads [list [$pll_inst findITerm ref_in] [[$block findInst u_core_clock] findITerm A0]]
foreach iterm $reference_loads {
    $iterm disconnect
}

# Build the trees of the port registers
clock_tree_synthesis -buf_list $top_tree_cells -root_buf $top_root_buffer \
    -sink_clustering_size $cts_tree_cluster_size -sink_clustering_max_diameter $cts_tree_cluster_diameter

# Give each far load of clk_ref a branch from a clock buffer at the port
set port_box [[lindex [[$block findBTerm clk_ref] getBPins] 0] getBBox]
set port_net [[$block findBTerm clk_ref] getNet]
set branches {}
foreach iterm $reference_loads name {clk_ref_pll_branch clk_ref_core_branch} {
    $iterm connect [add_clock_cell sky130_fd_sc_hd__clkbuf_8 $name $port_net [$port_box xCenter] \
                        [expr {[$port_box yMax] + round(20 * $dbu)}]]
    lappend branches ${name}_out
}
detailed_placement
clock_tree_synthesis -clk_nets $branches -buf_list $top_tree_cells -root_buf $top_root_buffer

# Take the non-default rules off the trees' nets
# With double spacing, global routing overflowed and then routed the upper layers off their
# tracks, which left a spacing fault at a block pin.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Put the divider beside the block's north pins, on the PLL's net, and drive each pin from a clock
# buffer beside it
# The clk_cfg tree gets a driver of its own, so that both legs end in short wires whose delays
# the estimates follow.
set pin_box [$pll_pin getBBox]
set north_y [expr {[$pin_box yMax] + round(6 * $dbu)}]
$divider_clock connect $pll_net
[$block findInst u_cfg_divider] setLocation [expr {[$pin_box xMax] + round(12 * $dbu)}] $north_y
[$block findInst u_cfg_driver] setLocation [expr {[$pin_box xMax] + round(30 * $dbu)}] $north_y
set tree_loads {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_loads $iterm
    }
}
set tree_net [add_clock_cell sky130_fd_sc_hd__clkbuf_8 clk_cfg_tree_driver $cfg_net \
                  [expr {[$pin_box xMax] + round(40 * $dbu)}] $north_y]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_net
}
$pll_pin connect [add_clock_cell sky130_fd_sc_hd__clkbuf_8 clk_pll_pin_driver $pll_net \
                      [expr {[$pin_box xMax] + round(2 * $dbu)}] $north_y]
$cfg_pin connect [add_clock_cell sky130_fd_sc_hd__clkbuf_8 clk_cfg_pin_driver $cfg_net \
                      [expr {[$pin_box xMin] - round(10 * $dbu)}] $north_y]
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Balance the two legs at the block's north pins
balance_pin_legs cts

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_top_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_pin_gaps repaired

write_db $work/cts.odb
