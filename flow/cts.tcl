# Clock trees

source flow/settings.tcl
source tools/layout_options.tcl
read_kit_corners
read_db $results/spares.odb
read_sdc $sdc_file
source $platform_rc
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Keep a site free each side of every tie cell at each legalization, since conb_1 beside some
# cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $results/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Follow the clock tree and the SRAM's address path upstream
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc polarity_net {net} {
    set inverted 0
    for {set level 0} {$level < 4} {incr level} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            return ""
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$driver findITerm A] getNet]
        if {!$inverted} {
            return $net
        }
    }
    return ""
}
proc gated_branch {net} {
    while {$net ne "NULL"} {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__sdlclkp_} $master]} {
            return 1
        }
        if {![regexp {__clk(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc address_register {inst} {
    set net [[$inst findITerm {addr0[0]}] getNet]
    while {$net ne "NULL"} {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "cts: no address register found for [$inst getName]"
}

# Place each SRAM's clock gate at the macro's clk0 pin
# Each macro's clk0 is driven by its own gate, which becomes that clock's leaf: the tree is built
# to the gates, and each gate is then moved up to the net two inverters above its leaf, where its
# delay takes the place of those stages. Port 1 clocks are held low.
set sram_gates {}
set history_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set clock_net [[$inst findITerm clk0] getNet]
    set gate ""
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "" || [llength [$clock_net getITerms]] != 2} {
        error "cts: clk0 of [$inst getName] is not driven by a clock gate of its own"
    }
    set pin_box [[$inst findITerm clk0] getBBox]
    $gate setLocation [$pin_box xCenter] [$pin_box yCenter]
    set register_clock [[[address_register $inst] findITerm CLK] getNet]
    if {[regexp {__sdlclkp_} [[[tree_driver $register_clock] getMaster] getName]]} {
        [$gate findITerm CLK] disconnect
        lappend history_gates [list $inst $gate]
    } else {
        lappend sram_gates [list $inst $gate]
    }
}
puts "cts: [llength $sram_gates] SRAM clock gates placed at their clk0 pins, [llength $history_gates] of gated units taken off the tree"

# Take the spare flip-flops off the root net until the other trees are built
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        lappend spare_clock_pins $iterm
    }
}
puts "cts: [llength $spare_clock_pins] spare flip-flops taken off the tree"

# Take the leg gates off their pins until the trees are built
# Built through the gates, the core tree was claimed by a leg's tree, which then stopped short
# of its root on this netlist. Each gate gets its own trunk buffer below.
foreach gate {u_clock_switch.u_pll_gate u_clock_switch.u_ref_gate} {
    [[$block findInst $gate] findITerm CLK] disconnect
}

# Remove clock buffers and inverters that are left without loads, working upstream
proc prune_clock_cells {net} {
    global block
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Move each search unit's clock gate to the middle of its registers
# The placer leaves a gate beside its enable logic, up to 0.6 mm from the registers that it
# clocks, and the tree below it then starts there. The gated branches hold three quarters of the
# core's sinks and set its latency.
foreach gate {u_guard_clock_gate.u_cell u_frequency_clock_gate.u_cell} {
    set inst [$block findInst $gate]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
            incr count
        }
    }
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    puts [format "cts: %s moved to (%.1f, %.1f) among its %d registers" $gate [expr {$x / $count / $dbu}] \
              [expr {$y / $count / $dbu}] $count]
}

# Move each FIFO word's clock gate to the middle of its word
foreach inst [$block getInsts] {
    if {![string match *.g_word* [$inst getName]] || ![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
            incr count
        }
    }
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
}
detailed_placement

# Build every tree at the slow corner, for latency and skew alone
# Built against the data paths at the faster grade's period, the tree builder stopped on an error
# on the clk_core and clk_ref trees, so its options leave them out and timing repair follows the tree.
clock_tree_synthesis -buf_list $cts_tree_cells -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_tree_cluster_size -sink_clustering_max_diameter $cts_tree_cluster_diameter {*}$cts_tool_options

# Build the core tree again without the gated branches, then hang the gates on the root net
# Built in one pass, the tree puts the gates at its third or fourth level and pads the ungated
# branches to match, so that the gated branches, which are the latest, start 0.4 to 0.6 ns after
# the root. Hung on the root net, the gates start them at once. The ungated tree grows from an
# inverter: below a clock buffer the builder adds an inverter of fanout one to keep the polarity,
# and the far west branch then took three stages, 0.6 ns, to its first fork.
set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
set gate_pins {}
foreach gate {u_guard_clock_gate.u_cell u_frequency_clock_gate.u_cell} {
    set iterm [[$block findInst $gate] findITerm CLK]
    set old [$iterm getNet]
    $iterm disconnect
    lappend gate_pins $iterm
    prune_clock_cells $old
}
clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $cts_tree_cells -root_buf $cts_core_root_cell \
    -sink_clustering_size $cts_tree_cluster_size -sink_clustering_max_diameter $cts_tree_cluster_diameter {*}$cts_tool_options
set core_root ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set core_root [[$iterm getInst] getName]
    }
}
foreach iterm $gate_pins {
    $iterm connect $root_net
}

# Give the spare flip-flops a branch of their own on the ungated tree
# Built with the other ungated sinks, spares spread over the whole core drew that tree out, and the
# builder balanced all of it to them, 0.35 ns later. Their branch starts at the root net and is
# balanced to the other sinks by delay cells at its root below.
set spare_net [odb::dbNet_create $block clk_core_spare]
$spare_net setSigType CLOCK
set spare_root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clk_core_spare_root]
[$spare_root findITerm A] connect $root_net
[$spare_root findITerm X] connect $spare_net
set root_box [[$block findInst u_clock_switch.u_root] getBBox]
$spare_root setLocation [$root_box xMax] [$root_box yMin]
$spare_root setPlacementStatus PLACED
foreach iterm $spare_clock_pins {
    $iterm connect $spare_net
}
clock_tree_synthesis -clk_nets [list [$spare_net getName]] -buf_list $cts_tree_cells -root_buf $cts_core_root_cell \
    -sink_clustering_size $cts_tree_cluster_size -sink_clustering_max_diameter $cts_tree_cluster_diameter {*}$cts_tool_options

# Give the history SRAMs' clock gates a branch of their own from the root net
# Their address registers hang below the guard search's gate, so no ungated sink stands near them.
# In the ungated tree the two gates drew it out to the east column, and the builder balanced all of
# it to them, 0.2 ns later. Their branch is balanced to their address registers by delay cells below.
set history_net [odb::dbNet_create $block clk_core_history]
$history_net setSigType CLOCK
set history_root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clk_core_history_root]
[$history_root findITerm A] connect $root_net
[$history_root findITerm X] connect $history_net
$history_root setLocation [$root_box xMax] [$root_box yMax]
$history_root setPlacementStatus PLACED
foreach pair $history_gates {
    [[lindex $pair 1] findITerm CLK] connect $history_net
}
clock_tree_synthesis -clk_nets [list [$history_net getName]] -buf_list $cts_tree_cells -root_buf $cts_core_root_cell \
    -sink_clustering_size $cts_tree_cluster_size -sink_clustering_max_diameter $cts_tree_cluster_diameter {*}$cts_tool_options

# Drive each leg gate from a trunk of its own: a clock inverter at the pin and another halfway
# The tree builder places the first trunk buffer away from the pin, adds more on the way to the
# switch, and balances the clk_pll leg's own flops against the core tree with a long chain. Two
# inverters take the 1 to 1.5 mm of trunk straight to the leg gate, each driving half of it, and
# reach the gate 0.1 ns sooner at the slow corner than one clock buffer at the pin, because the
# gate then sees a sharp edge. The leg's flops need no balancing, since they reach the core only
# through synchronizers and their own gate. The rest of each pin's tree keeps its first buffer,
# moved to the pin as well.
set die [$block getDieArea]
set trunk_inverter [$db findMaster $trunk_cell]
foreach {port loads} {
    clk_pll {u_clock_switch.u_pll_gate/CLK u_clock_switch.u_pll_leg_clock_mux.u_cell/A0}
    clk_ref {u_clock_switch.u_ref_gate/CLK}
} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set inward [expr {round($trunk_pin_offset * $dbu)}]
    set y [expr {[$pin_box yCenter] > ([$die yMax] / 2) ? [$pin_box yCenter] - $inward : [$pin_box yCenter] + $inward}]
    foreach iterm [$port_net getITerms] {
        set first [$iterm getInst]
        $first setLocation [$pin_box xCenter] $y
        $first setPlacementStatus PLACED
    }
    set trunk [odb::dbInst_create $block $trunk_inverter ${port}_leg_trunk_driver]
    set trunk_net [odb::dbNet_create $block ${port}_leg_trunk]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $port_net
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation [$pin_box xCenter] $y
    $trunk setPlacementStatus PLACED
    set gate_box [[[$block findInst [lindex [split [lindex $loads 0] /] 0]] findITerm CLK] getBBox]
    set receiver [odb::dbInst_create $block $trunk_inverter ${port}_leg_trunk_receiver]
    set leg_net [odb::dbNet_create $block ${port}_leg]
    $leg_net setSigType CLOCK
    [$receiver findITerm A] connect $trunk_net
    [$receiver findITerm Y] connect $leg_net
    $receiver setLocation [$gate_box xCenter] [expr {round($y + $trunk_split * ([$gate_box yCenter] - $y))}]
    $receiver setPlacementStatus PLACED
    foreach load $loads {
        lassign [split $load /] name pin
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $leg_net
        prune_clock_cells $old
    }
    puts "cts: ${port}_leg_trunk at $port drives [join $loads {, }]"
}
global_connect

# Give each small tree behind a test clock mux a buffer of its own, so that no clock is left without a tree
foreach mux {u_clock_switch.u_pll_leg_clock_mux.u_cell u_cfg_clock_mux.u_cell u_dem_clock_mux.u_cell} {
    set net [get_nets -of_objects [get_pins $mux/X]]
    set buffered 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match *clk* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net $net -buffer_name ${mux}_tree -net_name ${mux}_tree
        puts "cts: buffered the small tree behind $mux"
    }
}

# Move each SRAM clock gate up its branch to the nearest net with the registers' polarity
# A leaf inverter's input net has the other polarity, so the gate goes two inverters up and its
# delay takes the place of theirs. The history SRAMs' gates take the guard search's enable in, and
# hang on the ungated tree instead of a second gate in series.
foreach pair $sram_gates {
    lassign $pair inst gate
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    set tap [polarity_net $leaf]
    if {$tap eq "" || [gated_branch $tap]} {
        error "cts: no ungated tree net with the registers' polarity above the clock gate of [$inst getName]"
    }
    set leaf_name [$leaf getName]
    $clock_pin disconnect
    $clock_pin connect $tap
    prune_clock_cells $leaf
    puts "cts: [$gate getName] moved up from $leaf_name to [$tap getName]"
}
global_connect
detailed_placement

# Check that every clk0 is driven by its gate, on a clock tree
foreach pair [concat $sram_gates $history_gates] {
    lassign $pair inst gate
    set clock_net [[$inst findITerm clk0] getNet]
    if {[tree_driver $clock_net] ne $gate || [[$gate findITerm CLK] getNet] eq "NULL"
        || [tree_driver [[$gate findITerm CLK] getNet]] eq ""} {
        error "cts: clk0 of [$inst getName] is not driven by its clock gate on the tree"
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take a delay cell out again, joining its loads to its input net
proc remove_delay_cell {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}

# Delay each moved gate to the mean of its SRAM's address registers
# Two inverters of the upper tree take more than the gate, so clk0 came up to 0.25 ns early.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}
proc address_pins {inst} {
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    set pins [get_pins -of_objects [get_cells $wrapper.request_address*] -filter "name == CLK"]
    if {![llength $pins]} {
        error "cts: no address registers found for [$inst getName]"
    }
    return $pins
}
proc sram_gap {inst} {
    unset_timing_derate
    set gap [expr {[mean_arrival [address_pins $inst]] - [get_property [get_pins [$inst getName]/clk0] arrival_max_rise]}]
    apply_derates
    return $gap
}
foreach pair $sram_gates {
    lassign $pair inst gate
    set gate_name [$gate getName]
    set box [$gate getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set gap [sram_gap $inst]
    set delays 0
    while {$delays < 3 && $gap > 0.1} {
        set best ""
        set best_gap $gap
        foreach cell $cfg_delay_cells {
            insert_buffer -buffer_cell $cell -load_pins [list $gate_name/CLK] -buffer_name ${gate_name}_delay \
                -net_name ${gate_name}_delay -location $location
            estimate_parasitics -placement
            set trial_gap [sram_gap $inst]
            set inserted [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {abs($trial_gap) < abs($best_gap) - 0.02} {
                set best $cell
                set best_gap $trial_gap
            }
            remove_delay_cell [$inserted getInst]
        }
        if {$best eq ""} {
            break
        }
        insert_buffer -buffer_cell $best -load_pins [list $gate_name/CLK] -buffer_name ${gate_name}_delay \
            -net_name ${gate_name}_delay -location $location
        estimate_parasitics -placement
        set gap [sram_gap $inst]
        incr delays
    }
    puts [format "cts: %s with %d delay cells, clk0 %.3f ns ahead of its address registers" $gate_name $delays $gap]
}
detailed_placement
estimate_parasitics -placement

# Find the clock pin of the register that a path starts or ends at; none for a port or an SRAM
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        return ""
    }
    foreach name {CLK CLK_N} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $clock_pin]} {
            return $clock_pin
        }
    }
    return ""
}

# Mean rising arrival, without derates, over the registers of the paths between clk_cfg and clk_core
proc crossing_arrivals {} {
    set cfg_pins {}
    set core_pins {}
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 2000 -endpoint_path_count 1] {
            set start [register_clock_pin [get_property $path startpoint]]
            set end [register_clock_pin [get_property $path endpoint]]
            if {$start eq "" || $end eq ""} {
                continue
            }
            if {$from eq "clk_cfg"} {
                lappend cfg_pins {*}$start
                lappend core_pins {*}$end
            } else {
                lappend core_pins {*}$start
                lappend cfg_pins {*}$end
            }
        }
    }
    unset_timing_derate
    set means {}
    foreach pins [list $cfg_pins $core_pins] {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        lappend means [expr {$total / max(1, [llength $pins])}]
    }
    apply_derates
    return [concat $means [llength $cfg_pins]]
}


# Delay the spare branch to the mean of the other clk_core sinks
proc spare_gap {} {
    set spare_sum 0.0
    set spare_count 0
    set core_sum 0.0
    set core_count 0
    unset_timing_derate
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
            continue
        }
        if {[string match spare_* [get_full_name $pin]]} {
            set spare_sum [expr {$spare_sum + $arrival}]
            incr spare_count
        } else {
            set core_sum [expr {$core_sum + $arrival}]
            incr core_count
        }
    }
    apply_derates
    return [expr {$core_sum / max(1, $core_count) - $spare_sum / max(1, $spare_count)}]
}
set spare_delays 0
set spare_gap [spare_gap]
puts [format "cts: spare branch %.3f ns ahead of the other clk_core sinks" $spare_gap]
while {$spare_delays < 8 && $spare_gap > 0.1} {
    set best ""
    set best_gap $spare_gap
    foreach cell $cfg_delay_cells {
        insert_buffer -buffer_cell $cell -load_pins [list clk_core_spare_root/A] \
            -buffer_name clk_core_spare_delay -net_name clk_core_spare_delay \
            -location [list [expr {[$root_box xMax] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
        estimate_parasitics -placement
        set trial_gap [spare_gap]
        set inserted [[[[$block findInst clk_core_spare_root] findITerm A] getNet] getFirstOutput]
        if {abs($trial_gap) < abs($best_gap) - 0.02} {
            set best $cell
            set best_gap $trial_gap
        }
        remove_delay_cell [$inserted getInst]
    }
    if {$best eq ""} {
        break
    }
    insert_buffer -buffer_cell $best -load_pins [list clk_core_spare_root/A] \
        -buffer_name clk_core_spare_delay -net_name clk_core_spare_delay \
        -location [list [expr {[$root_box xMax] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
    estimate_parasitics -placement
    set spare_gap [spare_gap]
    incr spare_delays
    puts [format "cts: %s ahead of the spare branch, %.3f ns ahead of the other sinks" $best $spare_gap]
}
detailed_placement
estimate_parasitics -placement

# Delay the history SRAMs' branch to the mean of their address registers
set history_address_pins {}
set history_clock_pins {}
foreach pair $history_gates {
    set inst [lindex $pair 0]
    lappend history_clock_pins [get_pins [$inst getName]/clk0]
    lappend history_address_pins {*}[address_pins $inst]
}
proc history_gap {} {
    global history_address_pins history_clock_pins
    unset_timing_derate
    set gap [expr {[mean_arrival $history_address_pins] - [mean_arrival $history_clock_pins]}]
    apply_derates
    return $gap
}
set history_delays 0
set history_gap [history_gap]
puts [format "cts: history SRAM clocks %.3f ns ahead of their address registers" $history_gap]
while {$history_delays < 8 && $history_gap > 0.1} {
    set best ""
    set best_gap $history_gap
    foreach cell $cfg_delay_cells {
        insert_buffer -buffer_cell $cell -load_pins [list clk_core_history_root/A] \
            -buffer_name clk_core_history_delay -net_name clk_core_history_delay \
            -location [list [expr {[$root_box xMax] / double($dbu)}] [expr {[$root_box yMax] / double($dbu)}]]
        estimate_parasitics -placement
        set trial_gap [history_gap]
        set inserted [[[[$block findInst clk_core_history_root] findITerm A] getNet] getFirstOutput]
        if {abs($trial_gap) < abs($best_gap) - 0.02} {
            set best $cell
            set best_gap $trial_gap
        }
        remove_delay_cell [$inserted getInst]
    }
    if {$best eq ""} {
        break
    }
    insert_buffer -buffer_cell $best -load_pins [list clk_core_history_root/A] \
        -buffer_name clk_core_history_delay -net_name clk_core_history_delay \
        -location [list [expr {[$root_box xMax] / double($dbu)}] [expr {[$root_box yMax] / double($dbu)}]]
    estimate_parasitics -placement
    set history_gap [history_gap]
    incr history_delays
    puts [format "cts: %s ahead of the history SRAM branch, %.3f ns ahead of their address registers" $best $history_gap]
}
detailed_placement
estimate_parasitics -placement

# Delay the ungated tree until its latest sink is just ahead of the latest gated one
# From its inverter the ungated tree comes up to 0.4 ns ahead of the gated trees, which hold three
# quarters of the sinks and set the insertion, and its SRAM leaves would then set the skew.
set core_sinks {}
foreach inst [clock_sinks [[[$block findInst $core_root] findITerm Y] getNet]] {
    dict set core_sinks [$inst getName] 1
}
proc core_gap {} {
    global core_sinks
    set core_latest -1.0e9
    set other_latest -1.0e9
    unset_timing_derate
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
            continue
        }
        if {[dict exists $core_sinks [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
            set core_latest [expr {max($core_latest, $arrival)}]
        } elseif {![string match spare_* [get_full_name $pin]]} {
            set other_latest [expr {max($other_latest, $arrival)}]
        }
    }
    apply_derates
    return [expr {$other_latest - $core_latest}]
}
set core_box [[$block findInst $core_root] getBBox]
set core_locations [list \
    [list [expr {([$root_box xCenter] + [$core_box xCenter]) / 2.0 / $dbu}] \
          [expr {([$root_box yCenter] + [$core_box yCenter]) / 2.0 / $dbu}]] \
    [list [expr {[$core_box xCenter] / double($dbu)}] [expr {[$core_box yCenter] / double($dbu)}]]]
set core_delays 0
set core_gap [core_gap]
puts [format "cts: ungated tree %.3f ns ahead of the gated trees" $core_gap]

# Try each cell halfway between the switch and the tree's root and beside the root. Halfway it also
# drives half of the long wire in place of the root inverter, which can bring the tree earlier.
while {$core_delays < 4 && $core_gap > 0.1} {
    set best ""
    set best_gap $core_gap
    foreach location $core_locations {
        foreach cell $core_delay_cells {
            insert_buffer -buffer_cell $cell -load_pins [list $core_root/A] -buffer_name clk_core_tree_delay \
                -net_name clk_core_tree_delay -location $location
            estimate_parasitics -placement
            set trial_gap [core_gap]
            set inserted [[[[$block findInst $core_root] findITerm A] getNet] getFirstOutput]
            if {$trial_gap >= 0.0 && $trial_gap < $best_gap - 0.02} {
                set best [list $cell $location]
                set best_gap $trial_gap
            }
            remove_delay_cell [$inserted getInst]
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best cell location
    insert_buffer -buffer_cell $cell -load_pins [list $core_root/A] -buffer_name clk_core_tree_delay \
        -net_name clk_core_tree_delay -location $location
    estimate_parasitics -placement
    set core_gap [core_gap]
    incr core_delays
    puts [format "cts: %s at (%.0f, %.0f) ahead of the ungated tree, %.3f ns ahead of the gated trees" \
        $cell {*}$location $core_gap]
}
detailed_placement
estimate_parasitics -placement

# Delay the clk_cfg tree, which starts early at its own pin, to meet clk_core at the register crossing
# Each step tries every cell and keeps the one that brings the two trees closest, since a cell's
# delay depends on the tree that it drives. A cell that leaves a slow edge on the long wire to the
# tree's root buffer is passed over: the clock pin slew limit is 1 ns at the slow corner.
set mux_box [[$block findInst u_cfg_clock_mux.u_cell] getBBox]
set mux_pin [[$block findInst u_cfg_clock_mux.u_cell] findITerm X]
proc insert_delay_cell {cell} {
    global mux_box mux_pin dbu
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins u_cfg_clock_mux.u_cell/X]] \
        -buffer_name cfg_tree_delay -net_name cfg_tree_delay \
        -location [list [expr {[$mux_box xMax] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
    detailed_placement
    estimate_parasitics -placement
    foreach iterm [[$mux_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts: no delay cell behind u_cfg_clock_mux.u_cell"
}
set delay_cells 0
lassign [crossing_arrivals] cfg_mean core_mean crossing_pins
set gap [expr {$core_mean - $cfg_mean}]
puts [format "cts: crossing clk_cfg %.3f ns, clk_core %.3f ns over %d pins, gap %.3f ns" \
          $cfg_mean $core_mean $crossing_pins $gap]
while {$delay_cells < 12 && $gap > 0.0} {
    set best ""
    set best_gap $gap
    foreach cell $cfg_delay_cells {
        set inserted [insert_delay_cell $cell]
        lassign [crossing_arrivals] cfg_mean core_mean crossing_pins
        set trial_gap [expr {$core_mean - $cfg_mean}]
        set slew [get_property [get_pins [$inserted getName]/X] slew_max]
        puts [format "cts: with %s the gap would be %.3f ns, slew %.3f ns" $cell $trial_gap $slew]
        if {abs($trial_gap) < abs($best_gap) - 0.02 && $slew <= $cfg_delay_slew} {
            set best $cell
            set best_gap $trial_gap
        }
        remove_delay_cell $inserted
        detailed_placement
        estimate_parasitics -placement
    }
    if {$best eq ""} {
        break
    }
    insert_delay_cell $best
    lassign [crossing_arrivals] cfg_mean core_mean crossing_pins
    set gap [expr {$core_mean - $cfg_mean}]
    incr delay_cells
    puts [format "cts: %s ahead of the clk_cfg tree, crossing clk_cfg %.3f ns, clk_core %.3f ns, gap %.3f ns" \
              $best $cfg_mean $core_mean $gap]
}
puts "cts: $delay_cells delay cells ahead of the clk_cfg tree"
if {abs($gap) > $crossing_limit} {
    puts "cts: WARNING crossing gap [format %.3f $gap] ns over the limit"
}

# Report the core tree with the constraints' derates, and its spread without them
proc core_spread {} {
    set earliest 1.0e9
    set latest -1.0e9
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
            continue
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}
set report [open $results/reports/cts.rpt w]
lassign [core_spread] earliest latest
set root [get_property [get_pins u_clock_switch.u_root/Y] arrival_max_rise]
puts $report [format "clk_core from clk_pll, derated: root %.3f ns, sinks %.3f to %.3f ns" $root $earliest $latest]
unset_timing_derate
lassign [core_spread] earliest latest
puts $report [format "clk_core from clk_pll, no derates: sinks %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
apply_derates
puts $report [format "crossing gap %.3f ns, %d delay cells" $gap $delay_cells]
close $report
puts [exec cat $results/reports/cts.rpt]

# Drive core_rst_n from the south pin to the clock switch through a planned trunk
# Left to repair, the 1.1 mm from the pin to the switch's reset muxes took twelve mixed buffers and
# 3.6 ns at ss. The trunk's buffers stand on the line from the pin to the switch, at most
# reset_trunk_step apart, and each reset load hangs on the nearest of them.
# Each net takes a name apart from its buffer's, because sign-off's parasitics check counted the
# nets that shared their buffers' names as unextracted.
set reset_port [$block findBTerm core_rst_n]
set reset_net [$reset_port getNet]
set reset_sinks {}
set reset_old {}
set pending [list $reset_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf)_} $master]} {
            lappend reset_old $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend reset_sinks $iterm
        }
    }
}
foreach inst $reset_old {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
foreach iterm $reset_sinks {
    $iterm disconnect
}
set pin_box [[lindex [$reset_port getBPins] 0] getBBox]
set start_x [$pin_box xCenter]
set start_y [expr {[[$block getCoreArea] yMin] + round($row_height * $dbu)}]
set end_x [expr {round([[odb::dbDoubleProperty_find $block switch_x] getValue] * $dbu)}]
set end_y [expr {round([[odb::dbDoubleProperty_find $block switch_y] getValue] * $dbu)}]
set length [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
set steps [expr {max(1, int(ceil($length / ($reset_trunk_step * $dbu))))}]
set trunk {}
set input_net $reset_net
for {set index 0} {$index <= $steps} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster $reset_trunk_cell] core_rst_n_trunk_$index]
    set output_net [odb::dbNet_create $block core_rst_n_trunk_net_$index]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $index / $steps)}] \
        [expr {round($start_y + ($end_y - $start_y) * $index / $steps)}]
    $buffer setPlacementStatus PLACED
    lappend trunk [list $buffer $output_net]
    set input_net $output_net
}
foreach iterm $reset_sinks {
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach pair $trunk {
        set place [[lindex $pair 0] getLocation]
        set distance [expr {hypot([lindex $place 0] - [$box xCenter], [lindex $place 1] - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $pair 1]
            set best_distance $distance
        }
    }
    $iterm connect $best
}
global_connect
detailed_placement
foreach pair $trunk {
    [lindex $pair 0] setDoNotTouch 1
    [lindex $pair 1] setDoNotTouch 1
}
puts [format "cts: core_rst_n trunk of %d %s over %.0f um to the switch, %d loads, %d old buffers removed" \
          [llength $trunk] $reset_trunk_cell [expr {$length / $dbu}] [llength $reset_sinks] [llength $reset_old]]

# Time the ports against the built tree
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the buffer at each signal port
# A setup repair once took out the buffer behind core_rst_n and put the reset synchronizers on
# the port net itself.
set port_nets [get_nets -of_objects [concat [get_ports -filter "direction == input" {core_rst_n test_mode scan_* dem_* axi_*}] \
                                         [all_outputs]]]
set_dont_touch $port_nets

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Report timing after the repairs
report_worst_slack -max > $results/reports/cts_wns.rpt
report_tns -max >> $results/reports/cts_wns.rpt
report_worst_slack -min >> $results/reports/cts_wns.rpt
report_tns -min >> $results/reports/cts_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $results/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $results/reports/cts_paths.rpt

# Repair hold in shift mode too
# There the tester's ports count from the mean of every tree on clk_ref, and the clk_cfg tree,
# delayed above, clocks its port registers later. The shift constraints replace those of
# acquisition in this session from here on.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set report [open $results/reports/cts_wns.rpt a]
puts $report "shift mode"
close $report
report_worst_slack -min >> $results/reports/cts_wns.rpt
report_tns -min >> $results/reports/cts_wns.rpt

write_db $results/cts.odb
write_def $results/cts.def
report_design_area
puts [exec cat $results/reports/cts_wns.rpt]
