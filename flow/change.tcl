# Metal-only change

source flow/settings.tcl
set base_db [setting CHANGE_BASE build/flow/eco.odb]
set patch_file $::env(CHANGE_PATCH)
set change_results [setting CHANGE_RESULTS build/change]
set base_chains [setting CHANGE_CHAINS [file dirname $base_db]/scan/chains.txt]
foreach file [list $base_db $patch_file $base_chains] {
    if {![file exists $file]} {
        error "change: no $file"
    }
}
file mkdir $change_results/reports

read_kit_corners
read_db $base_db
set_thread_count $thread_count
set block [ord::get_db_block]
puts "change: $base_db with $patch_file into $change_results"

# Time the base first, with the wires estimated from the places
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_rc
set_propagated_clock [all_clocks]
apply_derates
estimate_parasitics -placement

# Find the worst setup slack at ss and hold slack at ff through a net
proc slacks_through {name} {
    set slacks {}
    foreach {delay corner} {max ss min ff} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths]} {
            lappend slacks [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        } else {
            lappend slacks untimed
        }
    }
    return $slacks
}

# Note the slacks through the base nets that the patch names
set file [open $patch_file]
set lines [split [read $file] "\n"]
close $file
set base_slacks {}
foreach line $lines {
    set words [split [regsub -all {\s+} [string trim $line] " "] " "]
    if {[lindex $words 0] in {disconnect connect keep} && [llength $words] == 4} {
        set name [lindex $words 3]
        if {[$block findNet $name] ne "NULL" && ![dict exists $base_slacks $name]} {
            dict set base_slacks $name [slacks_through $name]
        }
    }
}

# Note every cell's master and place, and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
puts "change: [dict size $cells_before] cells, [dict size $pins_before] signal nets in the base"

# Find a pin of the patch, or stop
proc patch_iterm {line_number instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "change: line $line_number: no cell $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: line $line_number: no pin $instance/$pin"
    }
    return $iterm
}

# Lift dont_touch from a cell or net for the edit, to be put back afterwards
set lifted {}
proc lift_dont_touch {object} {
    global lifted
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

# Check that a spare is unused: its inputs on its cluster's tie-low net, its outputs open
proc check_unused {line_number inst} {
    global block
    set name [$inst getName]
    if {![regexp {^(spare_c[0-9]+)_[a-z]+[0-9]*$} $name -> cluster]} {
        error "change: line $line_number: $name is not a spare cell"
    }
    set tie_low [$block findNet ${cluster}_tie_low]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin ne "CLK"} {
            if {$net ne $tie_low} {
                error "change: line $line_number: spare $name is already used, $pin is on\
                    [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                error "change: line $line_number: spare $name is already used, $pin drives [$net getName]"
            }
        }
    }
}

# Apply the patch line by line
set used {}
set chain_inserts {}
set statements 0
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    set keyword [lindex $words 0]
    set count [llength $words]
    incr statements
    if {$keyword eq "group" && $count > 1} {
        puts "change: [string range $line 6 end]"
    } elseif {$keyword eq "rtl" && $count > 1} {
        puts "change:   [string range $line 4 end]"
    } elseif {$keyword eq "use" && $count == 3} {
        lassign $words - instance master
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            error "change: line $line_number: no spare $instance"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "change: line $line_number: $instance is a [[$inst getMaster] getName], not a $master"
        }
        if {[lsearch -exact $used $instance] >= 0} {
            error "change: line $line_number: $instance is used twice"
        }
        check_unused $line_number $inst
        lappend used $instance
    } elseif {$keyword eq "create" && $count == 2} {
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} {
            error "change: line $line_number: net $name exists already"
        }
        odb::dbNet_create $block $name
    } elseif {$keyword in {disconnect connect keep} && $count == 4} {
        lassign $words - instance pin name
        set iterm [patch_iterm $line_number $instance $pin]
        set inst [$iterm getInst]
        if {[string match spare_* $instance] && ![string match *_tie $instance]
                && [lsearch -exact $used $instance] < 0} {
            error "change: line $line_number: spare $instance is wired without a use statement"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "change: line $line_number: no net $name"
        }
        set current [$iterm getNet]
        if {$keyword eq "connect"} {
            if {$current ne "NULL"} {
                error "change: line $line_number: $instance/$pin is on [$current getName], not free to connect"
            }
            lift_dont_touch $inst
            lift_dont_touch $net
            $iterm connect $net
        } elseif {$current ne $net} {
            error "change: line $line_number: $instance/$pin is on\
                [expr {$current eq "NULL" ? "no net" : [$current getName]}], not on $name"
        } elseif {$keyword eq "disconnect"} {
            lift_dont_touch $inst
            lift_dont_touch $net
            $iterm disconnect
        }
    } elseif {$keyword eq "chain" && $count == 7 && [lindex $words 3] eq "after" && [lindex $words 5] eq "before"
              && [string is digit -strict [lindex $words 1]]} {
        lappend chain_inserts [list [lindex $words 1] [lindex $words 2] [lindex $words 4] [lindex $words 6] $line_number]
    } else {
        error "change: line $line_number: cannot read \"$line\""
    }
}
if {![llength $used]} {
    error "change: $patch_file uses no spare"
}
puts "change: $statements statements applied, [llength $used] spares used"

# Put dont_touch back, so that no later repair resizes a used spare
foreach object $lifted {
    $object setDoNotTouch 1
}

# Check that every cell kept its master and place
set cells_after [llength [$block getInsts]]
if {$cells_after != [dict size $cells_before]} {
    error "change: [dict size $cells_before] cells before the patch and $cells_after after"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        error "change: cell $name was added, moved or resized"
    }
}
puts "change: $cells_after cells before and after, every master and place unchanged"

# Find the nets whose pins changed, and check that each has one driver
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers + [llength [$net getBTerms]] == 0 || $drivers > 1} {
        error "change: changed net $name has $drivers drivers"
    }
    lappend changed $net
}
foreach name [dict keys $pins_before] {
    if {[$block findNet $name] eq "NULL"} {
        error "change: net $name is gone"
    }
}

# Take the wires off the changed nets, for the router to lay them again
set unwired 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set listing [open $change_results/changed_nets.txt w]
foreach net $changed {
    puts $listing [$net getName]
}
close $listing
puts "change: [llength $changed] nets changed, $unwired wires taken off"

# Put the new flops on their chains
set file [open $base_chains]
set chain_lines [split [string trimright [read $file] "\n"] "\n"]
close $file
foreach insert $chain_inserts {
    lassign $insert index instance after before line_number
    set found 0
    for {set position 0} {$position < [llength $chain_lines]} {incr position} {
        set words [split [string trim [lindex $chain_lines $position]] " "]
        if {[lindex $words 0] ne $index} {
            continue
        }
        set flops [lrange $words 2 end]
        set at [lsearch -exact $flops $after]
        if {$at < 0 || [lindex $flops [expr {$at + 1}]] ne $before} {
            error "change: line $line_number: $after and $before are not next to each other on chain $index"
        }
        set flops [linsert $flops [expr {$at + 1}] $instance]
        lset chain_lines $position [join [concat $index [llength $flops] $flops] " "]
        set found 1
        puts "change: chain $index now holds [llength $flops] flops, $instance after $after"
    }
    if {!$found} {
        error "change: line $line_number: no chain $index in $base_chains"
    }
    set scan_input [[[$block findInst $before] findITerm SCD] getNet]
    if {$scan_input ne [[[$block findInst $instance] findITerm Q] getNet]} {
        error "change: line $line_number: $before does not shift from $instance"
    }
}
set file [open $change_results/chains.txt w]
puts $file [join $chain_lines "\n"]
close $file

write_db $change_results/patched.odb
write_def $change_results/patched.def
write_verilog $change_results/patched.v

# Time the paths through the changed nets again
estimate_parasitics -placement
set timed {}
foreach net $changed {
    set name [$net getName]
    if {![regexp {_tie_low$} $name] && [$net getSigType] eq "SIGNAL"} {
        lappend timed $name
    }
}

# Report the worst setup and hold slack through each changed net, before and after
proc report_through {mode nets} {
    global change_results base_slacks
    set report [open $change_results/reports/timing_$mode.rpt w]
    puts $report "$mode mode, worst slack in ns through each changed net, before and after the patch"
    puts $report [format "%-56s %9s %9s %9s %9s" net "setup ss" after "hold ff" after]
    foreach name $nets {
        lassign {- -} setup_before hold_before
        if {[dict exists $base_slacks $name]} {
            lassign [dict get $base_slacks $name] setup_before hold_before
        }
        lassign [slacks_through $name] setup hold
        puts $report [format "%-56s %9s %9s %9s %9s" $name $setup_before $setup $hold_before $hold]
    }
    close $report
    puts [exec cat $change_results/reports/timing_$mode.rpt]
}
report_through acquisition $timed
report_checks -through [get_nets $timed] -path_delay max -corner ss -format full_clock_expanded -digits 3 \
    > $change_results/reports/timing_paths.rpt
report_checks -through [get_nets $timed] -path_delay min -corner ff -format full_clock_expanded -digits 3 \
    >> $change_results/reports/timing_paths.rpt

# Time the scan shift through the new flop too
# The base slacks of this mode are not noted, so only the patched ones are given.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set base_slacks {}
report_through shift $timed
puts "change: wrote $change_results/patched.def, changed_nets.txt and chains.txt"
