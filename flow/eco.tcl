# Repair of the routed design

source flow/settings.tcl

# Find sign-off's run on the routed design
set signoff_dir [setting ECO_SIGNOFF ""]
if {$signoff_dir eq ""} {
    error "eco: set ECO_SIGNOFF to the output folder of sign-off's run on the routed design"
}
set corner_spef [list ss $signoff_dir/parasitics/ss_100C_1v60.spef ff $signoff_dir/parasitics/ff_n40C_1v95.spef]
foreach {corner spef} $corner_spef {
    if {![file exists $spef]} {
        error "eco: no parasitics $spef in sign-off's run"
    }
}

# Read the antenna violations from sign-off's report
# Each violated limit follows the line with the ratio that it limits. The report holds no count, so
# the pin count in the check's log tells a whole report from a cut one.
set antenna_report $signoff_dir/antenna/antenna.rpt
set antenna_log $signoff_dir/antenna/antenna.log
foreach file [list $antenna_report $antenna_log] {
    if {![file exists $file]} {
        error "eco: no $file in sign-off's run"
    }
}
set log [open $antenna_log]
set reported_pins ""
regexp {ANT-0001\] Found (\d+) pin violations} [read $log] -> reported_pins
close $log
if {$reported_pins eq ""} {
    error "eco: $antenna_log gives no pin count, so the check did not finish"
}
set antenna_violations {}
set net ""
set pin ""
set layer ""
set ratio ""
set report [open $antenna_report]
set line_number 0
foreach line [split [read $report] \n] {
    incr line_number
    if {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
        set pin ""
        set layer ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(\S+\)\s*$} $line -> pin]} {
        set layer ""
    } elseif {[regexp {^\s+Layer:\s+(\S+)\s*$} $line -> layer]} {
        set ratio ""
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)\s*$} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \([A-Za-z ]+\)\s*(\(VIOLATED\))?\s*$} $line -> limit violated]} {
        if {$violated eq ""} {
            continue
        }
        if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq ""} {
            error "eco: $antenna_report:$line_number: violation without its net, pin, layer or ratio"
        }
        set excess [expr {$ratio / max($limit, 1e-3)}]
        if {![dict exists $antenna_violations $pin] || $excess > [dict get $antenna_violations $pin excess]} {
            dict set antenna_violations $pin [dict create net $net layer $layer ratio $ratio limit $limit excess $excess]
        }
    } elseif {[regexp -nocase {violat|^\s*(Net|Pin|Layer):|ratio} $line]} {
        error "eco: $antenna_report:$line_number: cannot read \"[string trim $line]\""
    }
}
close $report
if {$reported_pins != [dict size $antenna_violations]} {
    error "eco: $antenna_log counts $reported_pins pin violations, and $antenna_report holds [dict size $antenna_violations]"
}
dict for {pin violation} $antenna_violations {
    dict with violation {
        puts [format "eco: antenna %s on %s at %s (ratio %.2f, at most %.2f)" $net $layer $pin $ratio $limit]
    }
}
puts "eco: $reported_pins antenna pins in $antenna_report"

read_kit_corners
read_db $results/final.odb
source $platform_rc
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports $results/eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find a pin in the database by its full name
proc find_iterm {name} {
    global block
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no cell for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name"
    }
    return $iterm
}

# Check that the report is of this layout
dict for {pin violation} $antenna_violations {
    set net [[find_iterm $pin] getNet]
    if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne [string map {\\ {}} [dict get $violation net]]} {
        error "eco: $pin is not on [dict get $violation net] in $results/final.odb, so $antenna_report is of another layout"
    }
}

# Read sign-off's parasitics of the routed design at each corner
# They are read rather than extracted here, since extraction drops the router's patches from the
# database that is written below.
foreach {corner spef} $corner_spef {
    read_spef -corner $corner $spef
}

# Time the design in monitor first, the mode whose removal and hold the flow never repairs
set ::clock_tree_built 1
read_sdc $monitor_sdc_file
set_propagated_clock [all_clocks]

# Report the worst slacks and the nearest ends of the mode
proc report_eco {stage} {
    global results
    set file $results/reports/eco_${stage}.rpt
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -max >> $file
    report_tns -min >> $file
    report_checks -path_delay min -format end -group_path_count 3 >> $file
    puts "eco: $stage"
    puts [exec cat $file]
}
report_eco monitor_before

# Note each net's pins and each cell's place and master, to find the wires that the repairs break
remove_fillers
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set net_pins [$net getName] [lsort $pins]
}
set cell_places {}
foreach inst [$block getInsts] {
    dict set cell_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Split a clock cell in two: a copy on the same input takes the loads beyond the median of the
# cluster along its longer side, and each cell moves to the middle of its own loads
proc split_clock_cell {driver} {
    global block
    set net [[$driver findITerm [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? "x" : "y"}]
    set coordinates [expr {$axis eq "x" ? $xs : $ys}]
    set median [lindex $coordinates [expr {[llength $coordinates] / 2}]]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm [expr {[$copy findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $copy_net
    set sums {kept {0 0 0} moved {0 0 0}}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set position [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]
        set side [expr {$position >= $median ? "moved" : "kept"}]
        lassign [dict get $sums $side] x y count
        dict set sums $side [list [expr {$x + [$box xCenter]}] [expr {$y + [$box yCenter]}] [expr {$count + 1}]]
        if {$side eq "moved"} {
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    foreach {side inst} [list kept $driver moved $copy] {
        lassign [dict get $sums $side] x y count
        $inst setLocation [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
        $inst setPlacementStatus PLACED
    }
    puts "eco: [$driver getName] split, [lindex [dict get $sums moved] 2] of [llength $loads] loads to [$copy getName]"
}

# Strengthen the clock leaves whose sinks see the slowest edges
# Where the edge into a leaf is itself slow, the branch cell above it is split, which sharpens
# every leaf below it. Otherwise a leaf below the largest inverter is sized up, and a largest one
# is split.
set leaf_slew_limit 0.230
set branch_slew_limit 0.400
set leaf_sizes {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set leaf_worst {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_worst $name] || $slew > [dict get $leaf_worst $name]} {
        dict set leaf_worst $name $slew
    }
}
set branches {}
set leaves {}
dict for {name slew} $leaf_worst {
    if {$slew <= $leaf_slew_limit} {
        continue
    }
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [lsearch $leaf_sizes [[$driver getMaster] getName]] < 0} {
        puts "eco: leaf $name left as it is"
        continue
    }
    set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
    puts [format "eco: leaf %s at %.3f ns, %.3f ns at its input" $name $slew $input_slew]
    if {$input_slew > $branch_slew_limit} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set branches [[$iterm getInst] getName] 1
            }
        }
    } else {
        lappend leaves $driver
    }
}
foreach name [dict keys $branches] {
    split_clock_cell [$block findInst $name]
}
foreach driver $leaves {
    set size [lsearch $leaf_sizes [[$driver getMaster] getName]]
    if {$size < [llength $leaf_sizes] - 1} {
        $driver swapMaster [$db findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
        puts "eco: [$driver getName] sized up"
    } else {
        split_clock_cell $driver
    }
}
global_connect
puts "eco: [dict size $branches] clock branches split, [llength $leaves] leaves mended"

# Protect the gates under long met4 wires that sign-off found over the limit
# The router's own check reads the side-area ratio on met4 several times lower than sign-off does,
# so its repair leaves some pins over the limit. A signal pin gets a buffer beside it, whose gate is
# several times larger than the pin's. A pin on a net that carries a clock gets diodes alone, since
# a buffer there would move a leg of the switch or a branch of a tree.
set antenna_buffer sky130_fd_sc_hd__buf_8
set antenna_diodes 6
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set guarded 0
set diode_pins 0
dict for {name violation} $antenna_violations {
    set iterm [find_iterm $name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [get_pins $name]]} {
        for {set index 0} {$index < $antenna_diodes} {incr index} {
            set diode [odb::dbInst_create $block $diode_master antenna_clock_diode_[$iterm getId]_$index]
            [$diode findITerm DIODE] connect $net
            $diode setLocation [$box xCenter] [$box yCenter]
            $diode setPlacementStatus PLACED
        }
        incr diode_pins
    } else {
        insert_buffer -buffer_cell $antenna_buffer -load_pins [list $name] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name antenna_guard -net_name antenna_guard
        incr guarded
    }
}
global_connect
set antenna_cells [get_cells -quiet {antenna_guard* antenna_clock_diode_*}]
if {[llength $antenna_cells]} {
    set_dont_touch $antenna_cells
}
puts "eco: $guarded antenna buffers, [expr {$diode_pins * $antenna_diodes}] diodes on $diode_pins clock pins"

# Delay the ends of some checks that miss the hold margin at either corner
# Each round puts one delay cell before the failing pins of each net and times the design again,
# until no end misses or the rounds run out. What is left is reported for sign-off to judge.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_rounds 8
proc delay_failing_ends {roles name} {
    global delay_cell delay_rounds hold_margin dbu
    set inserted 0
    for {set round 0} {1} {incr round} {
        set failing {}
        foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -slack_max $hold_margin] {
            if {[$end check_role] ni $roles} {
                continue
            }
            set pin [$end pin]
            set label [get_full_name $pin]
            puts [format "eco: %s round %d, %s at %.3f ns" $name $round $label [sta::time_sta_ui [$end slack]]]
            if {[$pin is_top_level_port]} {
                puts "eco: $label is a port and is left as it is"
                continue
            }
            dict lappend failing [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {![dict size $failing] || $round == $delay_rounds} {
            break
        }
        dict for {net pins} $failing {
            set box [[find_iterm [get_full_name [lindex $pins 0]]] getBBox]
            insert_buffer -buffer_cell $delay_cell -load_pins $pins \
                -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                -buffer_name ${name}_delay -net_name ${name}_delay
            incr inserted
        }
    }
    set cells [get_cells -quiet ${name}_delay*]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
    puts "eco: $name, $inserted delay cells in $round rounds, [dict size $failing] nets still under the margin"
}

# Delay the clears of the reset synchronizers until removal holds in monitor
# In monitor clk_core is clk_ref through the switch and its tree, so a reset launched on clk_ref
# is released at its synchronizer before the late clk_core edge that it must follow.
delay_failing_ends {removal} removal

# Repair what else misses hold in the mode, the skew of the split clock branches included
repair_timing -hold -hold_margin 0.05
report_eco monitor_repaired

# Time the design in shift
# The first named mode takes over both corners and their parasitics, and drops the monitor
# constraints. shift.sdc counts the tester's ports from the mean clock arrival at the moment it is
# read, so it is read after the parasitics.
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
report_eco shift_before

# Delay the ends that miss hold in shift
# The tester's inputs count from the mean arrival of every tree on clk_ref, so an input into a
# register clocked late in the tree, such as the dem_slow_ack synchronizer, misses hold. Its
# functional paths are crossings with no hold check.
delay_failing_ends {hold} shift_hold
report_eco shift_repaired

# Size up the buffers whose nets come out over the slew limit
# The specification holds every pin to 1 ns at the slow corner, which the earlier repairs, working to
# the kit's 1.5 ns on estimated wires, do not aim at. Nets of the scan enable's tree came out up to
# 8% over it once extracted. They carry edges only in shift, where scan_en is free, so they are
# found here. Each buffer steps up one size until its pins keep a 5% margin, and a delay cell that
# the hold repair put before a branch of that tree gets a buffer behind it.
set signal_slew_limit 0.95
set buffer_sizes {1 2 4 6 8 12 16}
set_max_transition $signal_slew_limit [current_design]
set sized_buffers 0
for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -violators > $results/reports/eco_slew.rpt
    set report [exec cat $results/reports/eco_slew.rpt]
    set violators {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend violators $pin
        }
    }
    puts "eco: [llength [lsort -unique $violators]] pins over [format %.2f $signal_slew_limit] ns"
    set drivers {}
    foreach name [lsort -unique $violators] {
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
            puts "eco: no pin $name in the database"
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [lsearch $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }
    set sized 0
    foreach driver $drivers {
        set inst [$driver getInst]
        if {![regexp {^(sky130_fd_sc_hd__(?:clk)?buf)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
            set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $output] \
                -buffer_name slew_buffer -net_name slew_buffer
            $inst setDoNotTouch $held
            puts "eco: a buffer behind [$inst getName] ([[$inst getMaster] getName]) takes its loads"
            incr sized
            continue
        }
        set next [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
        if {$next eq "" || [$db findMaster ${family}_$next] eq "NULL"} {
            puts "eco: [$inst getName] is the largest $family"
            continue
        }
        $inst swapMaster [$db findMaster ${family}_$next]
        puts "eco: [$inst getName] sized up to ${family}_$next for its net's slew"
        incr sized
    }
    incr sized_buffers $sized
    if {!$sized} {
        break
    }
}
puts "eco: $sized_buffers nets mended for the slew limit"

# Place the new and resized cells, with the others held where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_places $name]
            && [lindex [dict get $cell_places $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_places $name]
            && [dict get $cell_places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
        dict set touched $name 1
    }
}
set unwired 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken off"

# Route the touched nets, fill the rows and join the supplies
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/eco_antennas.rpt

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Report timing on the wires as routed, at each corner with the kit's slow and fast rules
extract_parasitics -ext_model_file $rc_rules
write_spef $results/eco.spef
foreach {corner rules} [list ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                            ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/eco/$corner.spef
    read_spef -corner $corner $results/eco/$corner.spef
}
report_eco shift_routed
report_checks -path_delay max -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
