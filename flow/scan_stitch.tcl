# Scan chain stitching

source flow/settings.tcl
read_kit
read_db $results/place.odb
read_sdc constraints/shift.sdc
source $platform_rc
apply_derates
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_dir $results/scan
file mkdir $scan_dir

# Find the cell that starts the clock tree of a clock pin
# Buffers, inverters and clock gates are followed upstream; a mux, the switch's root inverter or a
# port ends the walk, since each of these starts a tree of its own.
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] ne "u_clock_switch.u_root"
            && [regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp)_} $master -> kind]} {
            set input [$inst findITerm [expr {$kind in {dlclkp sdlclkp} ? "CLK" : "A"}]]
            set net [$input getNet]
            continue
        }
        return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    return ""
}

# Collect the scan flops by clock tree, falling-edge flops apart
array set trees {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    if {[string match *dlclkp* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set root [tree_root $clock_pin]
    if {$root eq ""} {
        error "scan_stitch: no clock reaches [$inst getName]"
    }
    lappend trees($root) [list $inst $falling]
    incr flop_count
}
foreach root [lsort [array names trees]] {
    puts "scan_stitch: [llength $trees($root)] flops on the tree of $root"
}

# Order flops along a serpentine of horizontal bands, so that each stretch of a chain stays local
proc serpentine {members} {
    global scan_band dbu
    set band [expr {round($scan_band * $dbu)}]
    set keyed {}
    foreach member $members {
        set box [[lindex $member 0] getBBox]
        set row [expr {[$box yCenter] / $band}]
        set x [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
        lappend keyed [list $row $x $member]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Put each synchronizer's second stage straight after its first stage
# A first stage then feeds nothing but its second stage, so no chain ends on one.
proc keep_synchronizers {members} {
    array set by_name {}
    foreach member $members {
        set by_name([[lindex $member 0] getName]) $member
    }
    array set placed {}
    set ordered {}
    foreach member $members {
        set name [[lindex $member 0] getName]
        if {[info exists placed($name)]} {
            continue
        }
        if {[regexp {second_stage} $name]} {
            set first [string map {second_stage first_stage} $name]
            if {[info exists by_name($first)]} {
                continue
            }
        }
        lappend ordered $member
        set placed($name) 1
        if {[regexp {first_stage} $name]} {
            set second [string map {first_stage second_stage} $name]
            if {![info exists by_name($second)]} {
                error "scan_stitch: $name has no second stage on its own tree"
            }
            lappend ordered $by_name($second)
            set placed($second) 1
        }
    }
    if {[llength $ordered] != [llength $members]} {
        error "scan_stitch: [llength $members] flops became [llength $ordered] when synchronizers were paired"
    }
    return $ordered
}

# Order each tree: falling-edge flops first, so that every crossing to another tree leaves a rising-edge flop
proc tree_order {members} {
    set falling [lsearch -all -inline -index 1 $members 1]
    set rising [lsearch -all -inline -index 1 $members 0]
    return [concat [keep_synchronizers [serpentine $falling]] [keep_synchronizers [serpentine $rising]]]
}

# Give the small trees one chain each, in order of size, and share the core tree out to even lengths
set core_root u_clock_switch.u_root/Y
if {![info exists trees($core_root)]} {
    error "scan_stitch: no flop on the clk_core tree"
}
set small_roots [lsort -command {apply {{a b} {
    expr {[llength $::trees($b)] - [llength $::trees($a)]}
}}} [lsearch -all -inline -not [array names trees] $core_root]]
if {[llength $small_roots] > $scan_chains} {
    error "scan_stitch: [llength $small_roots] small trees for $scan_chains chains"
}
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head($chain) {}
}
set chain 0
foreach root $small_roots {
    set head($chain) [tree_order $trees($root)]
    incr chain
}
set core_order [tree_order $trees($core_root)]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set take [expr {max(0, $chain_length - [llength $head($chain)])}]
    if {$chain == $scan_chains - 1} {
        set take [expr {[llength $core_order] - $start}]
    }
    set body($chain) [lrange $core_order $start [expr {$start + $take - 1}]]
    incr start $take
}
# Keep a synchronizer pair from being split between two chains
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set last [lindex $body($chain) end]
    if {[regexp {first_stage} [[lindex $last 0] getName]]} {
        set next [expr {$chain + 1}]
        lappend body($chain) [lindex $body($next) 0]
        set body($next) [lrange $body($next) 1 end]
    }
}

# Make a net on an output pin that has none
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell beside an instance, on its row
proc place_beside {inst anchor} {
    set box [$anchor getBBox]
    $inst setOrient [$anchor getOrient]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever the clock tree changes
set lockup [$db findMaster $lockup_master]
set port_buffer [$db findMaster $scan_port_buffer]
set out_gate [$db findMaster sky130_fd_sc_hd__and2_4]
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net eq "NULL"} {
    error "scan_stitch: test_mode drives nothing"
}
set lockups 0
set chain_file [open $scan_dir/chains.txt w]
puts $chain_file "# chain, flop count, flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [concat $head($chain) $body($chain)]
    if {![llength $members]} {
        error "scan_stitch: chain $chain is empty"
    }

    # Buffer scan_in at its pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm X] connect $previous
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xCenter] [expr {[$pin_box yMax] + round(10 * $dbu)}]
    $in_buffer setPlacementStatus PLACED

    set previous_root ""
    set previous_inst ""
    set names {}
    foreach member $members {
        set inst [lindex $member 0]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm CLK_N]
        }
        set root [tree_root $clock_pin]
        if {$previous_root ne "" && $root ne $previous_root} {
            # Hold the bit through the high phase of the launching tree's clock
            set launch_clock [$previous_inst findITerm CLK]
            if {$launch_clock eq "NULL"} {
                error "scan_stitch: [$previous_inst getName] launches on the falling edge into another tree"
            }
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [$launch_clock getNet]
            set previous [odb::dbNet_create $block "scan_lockup_net_$lockups"]
            [$latch findITerm Q] connect $previous
            place_beside $latch $previous_inst
            incr lockups
        }
        set data_pin [$inst findITerm SCD]
        if {[$data_pin getNet] ne "NULL"} {
            $data_pin disconnect
        }
        $data_pin connect $previous
        set previous [output_net [$inst findITerm Q]]
        set previous_root $root
        set previous_inst $inst
        lappend names [$inst getName]
    }

    # Gate scan_out with test_mode in place of the netlist's constant, since a chain's last flop may have no reset
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match *conb_1 [[$inst getMaster] getName]]} {
                $iterm disconnect
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $inst
                }
            }
        }
    } else {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $out_port connect $out_net
    }
    set gate [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_net
    [$gate findITerm X] connect $out_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $gate setLocation [$pin_box xCenter] [expr {[$pin_box yMax] + round(10 * $dbu)}]
    $gate setPlacementStatus PLACED

    puts $chain_file "$chain [llength $names] [join $names { }]"
    puts "scan_stitch: chain $chain: [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
}
close $chain_file
puts "scan_stitch: $flop_count flops on $scan_chains chains, $lockups lockup latches"

# Join the new cells to the supplies and make their places legal
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Buffer each long hop of a chain at its far end
# A scan input has a small gate, so that a hop across the die on met4 breaks the side-area antenna
# rule, which diodes barely relax. The buffer's larger gate takes the long wire instead.
set hop_limit [expr {round(250.0 * $dbu)}]
set hop_buffer sky130_fd_sc_hd__buf_8
set hop_buffers 0
foreach inst [$block getInsts] {
    set data_pin [$inst findITerm SCD]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [[$data_pin getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set source [[$iterm getInst] getBBox]
        set hop [expr {abs([$source xCenter] - [$box xCenter]) + abs([$source yCenter] - [$box yCenter])}]
        if {$hop > $hop_limit} {
            insert_buffer -buffer_cell $hop_buffer -load_pins [list [$inst getName]/SCD] \
                -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                -buffer_name scan_hop -net_name scan_hop
            incr hop_buffers
        }
    }
}
puts "scan_stitch: $hop_buffers long hops buffered"

# Put a buffer between every other signal port and the logic that it meets
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_pll clk_cfg clk_ref clk_dem}} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell $scan_port_buffer -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "scan_stitch: buffered [$bterm getName]"
    }
}
detailed_placement

# Buffer scan_en, test_mode, the chains and the port nets
# Shift mode leaves scan_en free. test_mode is held by case analysis in every mode, which would
# leave its net unbuffered, so that is lifted for this repair. The margin keeps the scan enable's
# wide tree within the slew limit after the later steps move its loads.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $scan_slew_margin
detailed_placement
check_placement -verbose

# Check that scan_en now reaches its loads through a tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
puts "scan_stitch: scan_en drives $enable_loads pins directly"
if {$enable_loads > 64} {
    error "scan_stitch: scan_en has no buffer tree"
}

write_db $results/stitch.odb
write_def $results/stitch.def
write_verilog $scan_dir/panpipe_acq.v
report_design_area
