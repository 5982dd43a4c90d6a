# Failing endpoints of a layout at a mode's constraints

source flow/settings.tcl

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [input GRADE_PATHS_DEF build/flow/eco.def]
set spef [input GRADE_PATHS_SPEF ""]
set sdc [input GRADE_PATHS_SDC constraints/acquisition_fast.sdc]
set out_file [input GRADE_PATHS_OUT build/records/grade_paths.tsv]
set slack_limit [input GRADE_PATHS_SLACK 0.0]

# Read the layout at the slow corner with its extracted parasitics, or estimate them from placement
foreach path [list $layout $sdc {*}[expr {$spef eq "" ? "" : $spef}]] {
    if {![file exists $path]} {
        puts "grade paths: FAIL no file $path"
        exit 1
    }
}
# A routed layout's port budgets count from the built tree's mean arrivals, as sign-off's do
read_kit ss_100C_1v60
read_def $layout
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "grade paths: $layout with $spef at $sdc"
} else {
    read_sdc $sdc
    source $platform_rc
    estimate_parasitics -placement
    puts "grade paths: $layout with parasitics estimated from placement at $sdc"
}

# Classify each data pin's cell
proc cell_kind {master} {
    if {[regexp {__(fa|ha|maj3|fah|fahcin|fahcon)_} $master]} {
        return adder
    }
    if {[regexp {__x(n)?or[23]_} $master]} {
        return xor
    }
    return other
}

# Walk each failing endpoint's worst path; the others give their slack alone, for the histogram
proc word {name} {
    regsub {/[^/]*$} $name {} register
    regsub {\$.*$} $register {} register
    regsub -all {\[[0-9]+\]} $register {} register
    return $register
}

proc walk {end} {
    set path [$end path]
    set start [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set launch_name [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_full_name $launch]}]
    set capture [$end target_clk]
    set capture_name [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_full_name $capture]}]
    set check setup
    if {[$end is_gated_clock]} {
        set check gate
    } elseif {[$end is_path_delay]} {
        set check max_delay
    } elseif {[$end is_output_delay]} {
        set check output
    }
    set cells 0
    set adders 0
    set xors 0
    set max_fanout 0
    set fanout_net ""
    set macro 0
    set end_pin [lindex [$path pins] 0]
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[string match *u_macro/* $name]} {
            set macro 1
        }
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr cells
            set master [get_property [get_cells -of_objects $pin] ref_name]
            switch [cell_kind $master] {
                adder { incr adders }
                xor { incr xors }
            }
            set net [get_nets -of_objects $pin]
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            if {$loads > $max_fanout} {
                set max_fanout $loads
                set fanout_net [get_full_name $net]
            }
        }
        if {$pin eq $start} {
            break
        }
    }

    # A word that feeds its own input in one cycle is a loop
    set end_name [get_full_name $end_pin]
    set loop 0
    if {![$end_pin is_top_level_port]} {
        set own [word $end_name]
        foreach source [get_fanin -to $end_pin -startpoints_only -flat] {
            if {[word [get_full_name $source]] eq $own} {
                set loop 1
                break
            }
        }
    }
    return [list [format %.3f [expr {[$end slack] * 1e9}]] $end_name [get_full_name $start] $launch_name \
        $capture_name $check $cells $adders $xors $max_fanout $fanout_net $macro $loop]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000.0]
puts "grade paths: [llength $ends] endpoints, those at or below $slack_limit ns walked"
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out [join {slack_ns endpoint startpoint launch capture check cells adders xors max_fanout fanout_net macro loop} \t]
set walked 0
foreach end $ends {
    if {[$end slack] <= $slack_limit * 1e-9} {
        puts $out [join [walk $end] \t]
        incr walked
    } else {
        puts $out [join [list [format %.3f [expr {[$end slack] * 1e9}]] [get_full_name [get_property $end endpoint]]] \t]
    }
}

# The worst path into each named group of registers, whatever its slack
foreach pattern [input GRADE_PATHS_FOCUS ""] {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "grade paths: FAIL no pin matches $pattern"
        exit 1
    }
    set focus [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $focus]} {
        puts "grade paths: FAIL no timed path to $pattern"
        exit 1
    }
    puts $out [join [concat [walk [lindex $focus 0]] [list focus $pattern]] \t]
}
close $out
puts "grade paths: walked $walked, wrote $out_file"
exit 0
