# Core clock insertion and skew

source flow/settings.tcl

# Pick the inputs from the environment
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [input CLOCK_REPORT_DB build/flow/cts_trial.odb]
set spef [input CLOCK_REPORT_SPEF ""]
set report_file [input CLOCK_REPORT_FILE build/owncheck/clock_report/clock_report.rpt]
set corner [input CLOCK_REPORT_CORNER ss_100C_1v60]

# Limits of the specification, in ns
set insertion_limit 3.5
set skew_limit 0.6
set crossing_limit 0.6
# Sign-off's bound on a port register's offset from its clock's mean arrival
set dem_offset_limit 0.5

# SRAM wrappers by label
set srams {
    H0 u_guard_search.u_history0
    H1 u_guard_search.u_history1
    P0 u_bin_store.u_previous0
    P1 u_bin_store.u_previous1
    P2 u_bin_store.u_previous2
    P3 u_bin_store.u_previous3
    C  u_class_table.u_classes
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
set misses 0
set unmeasured 0

proc note {text} {
    puts $text
    puts $::report $text
}

# Count anything that cannot be measured as a failure
proc unmeasured {text} {
    note "clock report: cannot measure: $text"
    incr ::unmeasured
}

proc finish {} {
    if {$::misses == 0 && $::unmeasured == 0} {
        note "clock report: PASS"
        close $::report
        exit 0
    }
    note "clock report: FAIL ($::misses missed, $::unmeasured not measured)"
    close $::report
    exit 1
}

proc verdict {value limit} {
    if {$value <= $limit} {
        return "within"
    }
    incr ::misses
    return "OVER"
}

# Read the layout with its clock tree
note "clock report: database $database"
if {![file exists $database]} {
    unmeasured "no database $database"
    finish
}
note "clock report: corner $corner"
if {[catch {read_kit $corner} message]} {
    unmeasured "no kit views at corner $corner ($message)"
    finish
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
source $platform_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the layout as routed once any net has wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Give every clock its built tree and every net its parasitics
proc load_parasitics {} {
    global spef
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        if {![file exists $spef]} {
            unmeasured "no parasitics file $spef"
            finish
        }
        read_spef $spef
        note "clock report: parasitics from $spef"
    } else {
        estimate_parasitics -placement
        note "clock report: parasitics estimated from the placement"
    }
    check_annotation
}

# Refuse a clock net whose driver has no parasitics or only part of them
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set clock_drivers {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] == 1 && [llength [get_property $object clocks]] > 0} {
            lappend clock_drivers $name
        }
    }
    if {[llength $clock_drivers] > 0} {
        unmeasured "[llength $clock_drivers] clock net drivers lack parasitics, such as [lrange $clock_drivers 0 2]"
        finish
    }
}

# Read the clock arrival at a pin, failing on a pin that no clock reaches
proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        unmeasured "no clock arrival at [get_full_name $pin]"
        return ""
    }
    return $value
}

# Check whether a tie cell holds a pin
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Latest and earliest arrival over every sink of a clock, with the pins that give them
# Clock pins that a tie cell holds, such as the SRAMs' unused port 1, are left out.
proc sink_spread {clock} {
    set pins {}
    set held 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[tied $pin]} {
            incr held
        } else {
            lappend pins $pin
        }
    }
    if {$held > 0} {
        note "clock report: $held $clock clock pins held by tie cells left out"
    }
    if {[llength $pins] == 0} {
        unmeasured "$clock reaches no register"
        return {}
    }
    set latest -1.0e9
    set earliest 1.0e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    return [list [llength $pins] $earliest $earliest_pin $latest $latest_pin]
}

# Check that clk_core starts at the switch's root inverter and runs from the given pin
proc check_core_clock {mode port} {
    set clock [get_clocks -quiet clk_core]
    if {[llength $clock] == 0} {
        unmeasured "no clk_core in the constraints"
        finish
    }
    set source [get_full_name [get_property $clock sources]]
    if {$source ne "u_clock_switch.u_root/Y" || ![get_property $clock is_generated]
        || ![get_property $clock is_propagated] || [llength [get_clocks -quiet $port]] == 0} {
        unmeasured "clk_core is not a propagated clock generated from $port at u_clock_switch.u_root/Y ($source)"
        finish
    }

    # The switch's own delay, from the pin to the root inverter's output
    set switch_delay [clock_arrival [get_pins u_clock_switch.u_root/Y]]
    if {$switch_delay eq "" || $switch_delay <= 0.0} {
        unmeasured "no delay from $port through the switch"
        finish
    }
    note [format "%s: %s reaches the root inverter's output after %.3f ns" $mode $port $switch_delay]
}

# Refuse a layout whose root inverter still drives the sinks directly
proc check_tree {} {
    set root_net [get_nets -quiet -of_objects [get_pins u_clock_switch.u_root/Y]]
    if {[llength $root_net] != 1} {
        unmeasured "no net on u_clock_switch.u_root/Y"
        finish
    }
    set loads [llength [get_pins -quiet -of_objects $root_net -filter "direction==input"]]
    if {$loads > 64} {
        unmeasured "the root inverter drives $loads pins, so no clock tree is built"
        finish
    }
}

# Arrivals at the spare flip-flops, which are counted among the sinks above
proc report_spares {mode} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[string match spare_* [get_full_name $pin]]} {
            set arrival [clock_arrival $pin]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {[llength $arrivals] == 0} {
        note "$mode: no spare flip-flops on clk_core"
        return
    }
    set arrivals [lsort -real $arrivals]
    note [format "%s: %d spare flip-flops among the sinks, %.3f to %.3f ns" $mode [llength $arrivals] \
              [lindex $arrivals 0] [lindex $arrivals end]]
}

# Centre of an instance, in microns
proc place_of {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [format "%.0f, %.0f" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Routed length of a net on each layer, longest first, or its pins' half perimeter before routing
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$::routed} {
            return ""
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [[lindex [$bterm getBPins] 0] getBBox]
        }
        set xs [lsort -integer [lmap box $boxes {$box xCenter}]]
        set ys [lsort -integer [lmap box $boxes {$box yCenter}]]
        set perimeter [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        return [format "placed, %.0f half perimeter" [expr {$perimeter / double($::dbu)}]]
    }
    set lengths {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    set parts {}
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        if {$length >= $::dbu} {
            lappend parts [format "%s %.0f" $layer [expr {$length / double($::dbu)}]]
        }
    }
    return [join $parts ", "]
}

# Clock pins of a clock's sinks, latest first, with their derated arrivals
proc latest_sinks {clock count} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![tied $pin]} {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1.0e6} {
                lappend arrivals [list $arrival $pin]
            }
        }
    }
    return [lrange [lsort -real -decreasing -index 0 $arrivals] 0 [expr {$count - 1}]]
}

# Read the pins of a clock path from the timer's expanded report, up to the named pin
proc clock_path_records {text last} {
    set records {}
    set started 0
    foreach line [split $text "\n"] {
        if {!$started} {
            set started [string match "---*" [string trim $line]]
            continue
        }
        if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \(rise edge\)\s*$} $line]
            || [regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+clock source latency\s*$} $line]} {
            continue
        }
        if {![regexp {^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.+)\)\s*$} $line -> numbers edge name cell]} {
            error "unread line in the clock path: [string trim $line]"
        }
        set numbers [regexp -all -inline {\S+} $numbers]
        if {[llength $numbers] == 5} {
            lassign $numbers fanout cap slew delay time
            set kind driver
        } elseif {[llength $numbers] == 3} {
            lassign $numbers slew delay time
            set fanout ""
            set cap ""
            set kind load
        } else {
            error "unread line in the clock path: [string trim $line]"
        }
        lappend records [dict create kind $kind name $name cell $cell edge $edge fanout $fanout cap $cap \
                             slew $slew delay $delay time $time]
        if {$name eq $last} {
            return $records
        }
    }
    error "the clock path does not reach $last"
}

# Split the latest sink's clock path into the trunk, the switch and each level of the tree
# The tree below the root inverter is the sink's own clock path. The part above it, the generated
# clock's source latency, is read from the expanded launch path of a register on clk_core, the
# latest that has a timed path, since the timer expands a generated clock only there.
proc report_branch {mode port latest_pin latest} {
    set gate [dict get {clk_pll u_clock_switch.u_pll_gate clk_ref u_clock_switch.u_ref_gate} $port]
    set root_pin u_clock_switch.u_root/Y
    set upper {}
    foreach entry [latest_sinks clk_core 200] {
        sta::redirect_string_begin
        report_checks -from [lindex $entry 1] -path_delay max -format full_clock_expanded \
            -fields {input_pin fanout cap slew} -digits 3
        set text [sta::redirect_string_end]
        if {[string match "*Startpoint:*" $text]} {
            if {[catch {clock_path_records $text $root_pin} upper]} {
                unmeasured "branch of $latest_pin: $upper, from [get_full_name [lindex $entry 1]]"
                return
            }
            break
        }
    }
    if {[llength $upper] == 0} {
        unmeasured "branch of $latest_pin: none of the 200 latest clk_core registers starts a timed path"
        return
    }
    sta::redirect_string_begin
    report_path -max -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 3 [get_pins $latest_pin] rise
    set text [sta::redirect_string_end]
    if {[catch {clock_path_records $text $latest_pin} lower]} {
        unmeasured "branch of $latest_pin: $lower"
        return
    }
    if {[dict get [lindex $lower 0] name] ne $root_pin
        || abs([dict get [lindex $lower 0] time] - [dict get [lindex $upper end] time]) > 0.002} {
        unmeasured "branch of $latest_pin: its clock path does not start at the root inverter's output as the source path ends"
        return
    }
    set records [concat $upper [lrange $lower 1 end]]
    set first [lindex $records 0]
    if {[dict get $first name] ne $port || [dict get $first kind] ne "driver"} {
        unmeasured "branch of $latest_pin: its clock path starts at [dict get $first name], not at $port"
        return
    }
    if {abs([dict get [lindex $records end] time] - $latest) > 0.002} {
        unmeasured [format "branch of %s: its clock path ends at %.3f ns, not at its arrival of %.3f ns" \
                        $latest_pin [dict get [lindex $records end] time] $latest]
        return
    }

    # Pair each driver with the load that the path takes next
    set rows {}
    set part trunk
    set marks {}
    for {set index 0} {$index < [llength $records] - 1} {incr index} {
        set driver [lindex $records $index]
        set load [lindex $records [expr {$index + 1}]]
        if {[dict get $driver kind] ne "driver" || [dict get $load kind] ne "load"} {
            unmeasured "branch of $latest_pin: no load after [dict get $driver name] in its clock path"
            return
        }
        incr index
        set name [dict get $driver name]
        if {$name eq $port} {
            set bterm [sta::sta_to_db_port [get_ports $port]]
            set net [$bterm getNet]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set place [format "%.0f, %.0f" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
        } else {
            set pin [get_pins $name]
            set net [[sta::sta_to_db_pin $pin] getNet]
            set place [place_of [get_cells -of_objects $pin]]
        }
        set instance [lindex [split $name /] 0]
        if {$instance eq $gate} {
            set part switch
            dict set marks gate [dict get $driver time]
            dict set marks gate_input [expr {[dict get $driver time] - [dict get $driver delay]}]
        }
        if {$instance eq "u_clock_switch.u_root"} {
            dict set marks root [dict get $driver time]
        }
        set layers [wire_layers $net]
        if {$layers eq ""} {
            unmeasured "branch of $latest_pin: net [$net getName] of $name has no wire in a routed layout"
            return
        }
        lappend rows [list $part $name [dict get $driver cell] $place [dict get $driver fanout] $layers \
                          [dict get $driver delay] [dict get $load delay] [dict get $load time] [dict get $load slew]]
        if {$instance eq "u_clock_switch.u_root"} {
            set part tree
        }
    }
    foreach mark {gate root} {
        if {![dict exists $marks $mark]} {
            unmeasured "branch of $latest_pin: its clock path does not pass the switch's [dict get {gate {leg gate} root {root inverter}} $mark]"
            return
        }
    }

    # Print the stages, the three parts and the latest sinks
    set sink [lindex $records end]
    lappend rows [list sink $latest_pin [dict get $sink cell] [place_of [get_cells -of_objects [get_pins $latest_pin]]] \
                      "" "" "" "" [dict get $sink time] [dict get $sink slew]]
    set sinks [latest_sinks clk_core 8]
    set name_width 12
    set wire_width 9
    foreach row $rows {
        set name_width [expr {max($name_width, [string length [lindex $row 1]])}]
        set wire_width [expr {max($wire_width, [string length [lindex $row 5]])}]
    }
    foreach entry $sinks {
        set name_width [expr {max($name_width, [string length [get_full_name [lindex $entry 1]]])}]
    }
    note [format "%s: latest branch from %s, derated, %s" $mode $port $::corner]
    set format "| %-6s | %-${name_width}s | %-10s | %-10s | %6s | %-${wire_width}s | %6s | %6s | %8s | %6s |"
    note [format $format part driver cell "x, y (um)" fanout "wire (um)" "cell" "wire" arrival slew]
    foreach row $rows {
        lassign $row part name cell place fanout layers cell_delay wire_delay time slew
        regsub {^sky130_fd_sc_hd__} $cell {} cell
        note [format $format $part $name $cell $place $fanout $layers $cell_delay $wire_delay $time $slew]
    }
    note [format "%s: from %s, pin to leg gate %.3f ns, switch %.3f ns, root to sink %.3f ns, insertion %.3f ns" \
              $mode $port [dict get $marks gate_input] [expr {[dict get $marks root] - [dict get $marks gate_input]}] \
              [expr {$latest - [dict get $marks root]}] $latest]
    set format "| %-${name_width}s | %8s | %-10s | %-28s |"
    note [format $format "latest sinks" arrival "x, y (um)" leaf]
    foreach entry $sinks {
        lassign $entry arrival pin
        set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        note [format $format [get_full_name $pin] [format %.3f $arrival] [place_of [get_cells -of_objects $pin]] $leaf]
    }
}

# Insertion from the pin through the switch, with the derates, and skew without them
proc report_mode {mode port} {
    global insertion_limit skew_limit
    check_core_clock $mode $port
    check_tree
    set spread [sink_spread clk_core]
    if {[llength $spread] == 0} {
        return
    }
    lassign $spread sinks earliest earliest_pin latest latest_pin
    note [format "%s: insertion from %s to %d sinks (%d SRAM clk0 among them), %.3f to %.3f ns (latest %s), limit %.1f ns: %s" \
              $mode $port $sinks [sram_sinks] $earliest $latest $latest_pin $insertion_limit \
              [verdict $latest $insertion_limit]]
    report_branch $mode $port $latest_pin $latest

    report_spares $mode
    report_srams $mode
    report_gates $mode

    unset_timing_derate
    lassign [sink_spread clk_core] sinks earliest earliest_pin latest latest_pin
    set skew [expr {$latest - $earliest}]
    note [format "%s: without derates, insertion %.3f to %.3f ns and skew %.3f ns (%s to %s), limit %.1f ns: %s" \
              $mode $earliest $latest $skew $earliest_pin $latest_pin $skew_limit [verdict $skew $skew_limit]]
}

# Clock pin of the register that owns a path's start or end pin
proc register_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
}

# clk_cfg against clk_core at the registers of the register crossing, both ways, without derates
proc report_crossing {} {
    global crossing_limit
    set pairs 0
    set worst 0.0
    set worst_text ""
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
                       -endpoint_path_count 64 -unique_paths_to_endpoint]
        foreach path $paths {
            set launch [register_clock_pin [get_property $path startpoint]]
            set capture [register_clock_pin [get_property $path endpoint]]
            if {[llength $launch] != 1 || [llength $capture] != 1} {
                continue
            }
            set launch_arrival [clock_arrival $launch]
            set capture_arrival [clock_arrival $capture]
            if {$launch_arrival eq "" || $capture_arrival eq ""} {
                continue
            }
            set difference [expr {$capture_arrival - $launch_arrival}]
            incr pairs
            if {abs($difference) > abs($worst) || $worst_text eq ""} {
                set worst $difference
                set worst_text [format "%s (%s, %.3f ns) to %s (%s, %.3f ns)" [get_full_name $launch] $from \
                                    $launch_arrival [get_full_name $capture] $to $capture_arrival]
            }
        }
    }
    if {$pairs == 0} {
        unmeasured "no register pair between clk_cfg and clk_core"
        return
    }
    note [format "acquisition: clk_cfg to clk_core at %d crossing register pairs, worst %.3f ns from %s, limit %.1f ns: %s" \
              $pairs $worst $worst_text $crossing_limit [verdict [expr {abs($worst)}] $crossing_limit]]
}

# Count the SRAMs' clk0 pins among the clk_core sinks, failing on any that is missing
proc sram_sinks {} {
    set names {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        dict set names [get_full_name $pin] 1
    }
    set found 0
    foreach {label wrapper} $::srams {
        if {[dict exists $names $wrapper.u_macro/clk0]} {
            incr found
        } else {
            unmeasured "clk0 of $label ($wrapper.u_macro/clk0) is not a clk_core sink"
        }
    }
    return $found
}

# Clock pins of the registers whose names start with a prefix
proc register_pins {prefix} {
    set pins {}
    foreach cell [get_cells -quiet ${prefix}*] {
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] == 1} {
            lappend pins $pin
        }
    }
    return $pins
}

# Earliest and latest arrival over some clock pins, or nothing when one cannot be read
proc arrival_range {pins what} {
    if {[llength $pins] == 0} {
        unmeasured "no $what"
        return {}
    }
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            return {}
        }
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Each SRAM's clk0 beside its address and capture registers, and the cell that drives clk0
# The clock tree stage makes each SRAM's own gate its clk0 leaf, so any other driver fails, once
# for both modes.
set wrong_drivers {}
proc report_srams {mode} {
    set rows {}
    foreach {label wrapper} $::srams {
        set macro_pin [get_pins -quiet $wrapper.u_macro/clk0]
        if {[llength $macro_pin] != 1} {
            unmeasured "no SRAM $label at $wrapper.u_macro"
            continue
        }
        set clk0 [clock_arrival $macro_pin]
        set address [arrival_range [register_pins $wrapper.request_address] "address registers of $label"]
        set capture [arrival_range [register_pins $wrapper.read_data] "capture registers of $label"]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $macro_pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            unmeasured "clk0 of $label has [llength $driver] drivers"
            continue
        }
        if {$clk0 eq "" || [llength $address] == 0 || [llength $capture] == 0} {
            continue
        }
        set driver_name [get_full_name $driver]
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
        if {$driver_name eq "$wrapper.u_clock_gate.u_cell/GCLK" && [string match sky130_fd_sc_hd__sdlclkp_* $driver_cell]} {
            set check "own gate"
        } else {
            set check "NOT ITS GATE"
            if {![dict exists $::wrong_drivers $label]} {
                incr ::misses
                dict set ::wrong_drivers $label $driver_name
            }
        }
        regsub {^sky130_fd_sc_hd__} $driver_cell {} driver_cell
        lappend rows [list $label $clk0 {*}$address {*}$capture $driver_name $driver_cell $check]
    }
    if {[llength $rows] == 0} {
        unmeasured "no SRAM clk0 could be read"
        return
    }

    # Print one row for each SRAM
    set name_width 12
    foreach row $rows {
        set name_width [expr {max($name_width, [string length [lindex $row 8]])}]
    }
    note [format "%s: SRAM clk0 beside address and capture registers, derated, %s" $mode $::corner]
    set format "| %-5s | %7s | %-22s | %-22s | %-${name_width}s | %-10s | %-12s |"
    note [format $format SRAM clk0 "address (ns)" "capture (ns)" "clk0 driver" cell check]
    foreach row $rows {
        lassign $row label clk0 address_count address_first address_last capture_count capture_first capture_last \
            driver_name driver_cell check
        note [format $format $label [format %.3f $clk0] \
                  [format "%2d, %.3f to %.3f" $address_count $address_first $address_last] \
                  [format "%2d, %.3f to %.3f" $capture_count $capture_first $capture_last] \
                  $driver_name $driver_cell $check]
    }
}

# Register and macro clock pins below a clock gate, through buffers and inverters
# Gates below another gate are counted, not followed. Loads of cells without outputs, such as
# antenna diodes, are no sinks.
proc gate_sinks {gate} {
    set sinks {}
    set gates_below 0
    set others {}
    set queue [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                continue
            }
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set library_cell [get_property $cell liberty_cell]
            if {[llength $outputs] == 0} {
                continue
            } elseif {[get_property $library_cell is_clock_gate]} {
                incr gates_below
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                lappend queue {*}$outputs
            } else {
                lappend others [get_full_name $load]
            }
        }
    }
    return [list $sinks $gates_below $others]
}

# Every clock gate cell with the count and arrivals of its sinks, derated
proc report_gates {mode} {
    set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
    if {[llength $gates] == 0} {
        unmeasured "no clock gate cell in the design"
        return
    }
    set rows {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set output_arrival [clock_arrival $output]
        lassign [gate_sinks $gate] sinks gates_below others
        if {[llength $others] > 0} {
            note "$mode: $name also drives [llength $others] pins that are no sinks, such as [lrange $others 0 2]"
        }
        set range [arrival_range $sinks "register or macro below $name"]
        if {$output_arrival eq "" || [llength $range] == 0} {
            continue
        }
        set clocks [lmap clock [get_property $output clocks] {get_name $clock}]
        set cell [get_property $gate ref_name]
        regsub {^sky130_fd_sc_hd__} $cell {} cell
        lappend rows [list $name $cell [join $clocks ", "] $output_arrival $gates_below {*}$range]
    }
    if {[llength $rows] == 0} {
        return
    }

    # Print one row for each gate
    set name_width 12
    foreach row $rows {
        set name_width [expr {max($name_width, [string length [lindex $row 0]])}]
    }
    note [format "%s: %d clock gates and their sinks, derated, %s" $mode [llength $gates] $::corner]
    set format "| %-${name_width}s | %-10s | %-8s | %7s | %11s | %5s | %8s | %8s |"
    note [format $format "clock gate" cell clock output "gates below" sinks earliest latest]
    foreach row [lsort -dictionary -index 0 $rows] {
        lassign $row name cell clocks output_arrival gates_below count first last
        note [format $format $name $cell $clocks [format %.3f $output_arrival] $gates_below $count \
                  [format %.3f $first] [format %.3f $last]]
    }
}

# clk_dem: each port register's offset from the mean arrival of every clk_dem flip-flop, without derates
# The gated storage counts towards the mean. A port that is timed against another clock, or whose
# first register is on another clock, is named and left out.
proc report_dem {mode} {
    global dem_offset_limit
    unset_timing_derate
    set clock [get_clocks -quiet clk_dem]
    if {[llength $clock] == 0 || ![get_property $clock is_propagated]} {
        unmeasured "no propagated clk_dem in the constraints"
        return
    }

    # Mean over the rising-edge flip-flops, clock gates aside
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk_dem -edge_triggered -clock_pins] {
        set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
        if {[tied $pin] || [get_property $library_cell is_clock_gate]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            return
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        unmeasured "clk_dem reaches no flip-flop"
        return
    }
    set mean [expr {$total / $count}]

    # Port registers, from the paths of the demodulator inputs
    set ports [get_ports -quiet -filter "direction == input" dem_*]
    if {[llength $ports] == 0} {
        unmeasured "no dem_* input ports"
        return
    }
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
    set registers {}
    foreach path $paths {
        set port [get_full_name [get_property $path startpoint]]
        set endpoint [get_full_name [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        if {$start_clock eq "" || $start_clock eq "NULL" || [get_name $start_clock] ne "clk_dem"} {
            note "$mode: $port is not timed against clk_dem, so it is left out"
            continue
        }
        set capture [register_clock_pin [get_property $path endpoint]]
        if {[llength $capture] != 1} {
            unmeasured "the path from $port ends at $endpoint, which is no register"
            continue
        }
        set clocks [lmap clock [get_property $capture clocks] {get_name $clock}]
        if {"clk_dem" ni $clocks} {
            note "$mode: $port reaches [get_full_name $capture] on [join $clocks {, }], not on clk_dem, so it is left out"
            continue
        }
        dict set registers [get_full_name $capture] $port
    }
    if {[dict size $registers] == 0} {
        unmeasured "no clk_dem port register on a path from the dem_* inputs"
        return
    }

    # Offsets, largest first
    set rows {}
    foreach {name port} $registers {
        set arrival [clock_arrival [get_pins $name]]
        if {$arrival eq ""} {
            return
        }
        lappend rows [list $name $port $arrival [expr {$arrival - $mean}]]
    }
    set rows [lsort -real -decreasing -index 4 [lmap row $rows {linsert $row end [expr {abs([lindex $row 3])}]}]]
    set worst [lindex $rows 0]
    set offsets [lsort -real [lmap row $rows {lindex $row 3}]]
    note [format "%s: clk_dem mean arrival %.3f ns over %d flip-flops, without derates, %s" $mode $mean $count $::corner]
    note [format "%s: clk_dem port registers %d, offsets %.3f to %.3f ns (worst %s), limit %.1f ns: %s" \
              $mode [llength $rows] [lindex $offsets 0] [lindex $offsets end] [lindex $worst 0] $dem_offset_limit \
              [verdict [lindex $worst 4] $dem_offset_limit]]
    set name_width 12
    foreach row $rows {
        set name_width [expr {max($name_width, [string length [lindex $row 0]])}]
    }
    set format "| %-${name_width}s | %-18s | %7s | %7s |"
    note [format $format "port register" port arrival offset]
    foreach row $rows {
        lassign $row name port arrival offset
        note [format $format $name $port [format %.3f $arrival] [format %+.3f $offset]]
    }
}

# Acquisition: clk_core from clk_pll, and the register crossing
set_mode acquisition
read_sdc constraints/acquisition.sdc
load_parasitics
report_mode acquisition clk_pll
report_crossing
report_dem acquisition

# Monitor: clk_core from clk_ref, in a scene of its own with the same libraries
set libraries {}
foreach library [get_libs *] {
    lappend libraries [get_name $library]
}
set_mode monitor
read_sdc constraints/monitor.sdc
define_scene monitor -mode monitor -liberty $libraries
load_parasitics
report_mode monitor clk_ref

finish
