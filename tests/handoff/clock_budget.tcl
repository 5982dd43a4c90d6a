# Clock and port budgets of the top

set handoff $::env(BUDGET_HANDOFF)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set view $::env(BUDGET_VIEW)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# Time the port bounds in a small top around the block's model
# The model's setup arcs at each pin stay in place, so the timer takes them as the margin of the bound.
if {$::env(BUDGET_SIDE) eq "top"} {
    read_liberty $handoff/panpipe_acq_${view}_$corner.lib
    read_verilog $::env(BUDGET_TOP)
    link_design budget_top
    set pll_period $::env(BUDGET_PLL_PERIOD)
    create_clock -name clk_pll -period $pll_period [get_ports clk_pll]
    create_clock -name clk_cfg -period [expr {2.0 * $pll_period}] -waveform [list 0 $pll_period] [get_ports clk_cfg]
    create_clock -name clk_ref -period 41.666 [get_ports clk_ref]
    create_clock -name clk_dem -period 15.380 [get_ports clk_dem]
    source $::env(BUDGET_TOP_SDC)
    puts "budget: session top $view $corner"
    foreach pin {core_rst_n dem_slow_ack} {
        set paths [find_timing_paths -to [get_pins u_block/$pin] -path_delay max -group_path_count 1]
        if {[llength $paths] != 1 || ![[lindex $paths 0] is_path_delay]} {
            error "budget: no bounded path to u_block/$pin"
        }
        set path [lindex $paths 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "top: %s max %.4f %.4f %.4f" $pin $arrival [expr {$arrival + [get_property $path slack]}] \
                  [get_property $path slack]]
        set holds 0
        foreach path [find_timing_paths -to [get_pins u_block/$pin] -path_delay min] {
            if {$path ne "NULL"} {
                incr holds
            }
        }
        puts "top: $pin min $holds"
    }
    puts "budget: done"
    exit
}

# Read the flat block with its parasitics and constraints
read_liberty $::env(BUDGET_SRAM_LIB)
read_verilog $handoff/panpipe_acq.v
link_design panpipe_acq
read_spef $handoff/panpipe_acq_$corner.spef
set sdc $handoff/panpipe_acq_$view.sdc
read_sdc $sdc
puts "budget: session $view $corner"

# Keep the constraints' derates, to put them back after each measurement without them
set derates {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
        lappend derates $line
    }
}
close $file
if {[llength $derates] == 0} {
    error "budget: no set_timing_derate in $sdc"
}
puts "budget: derates [llength $derates]"

proc apply_derates {} {
    foreach command $::derates {
        uplevel #0 $command
    }
}

proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        error "budget: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc register_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
}

# Worst setup and hold of each direction of the crossing, with derates and uncertainties
proc report_checks_of_crossing {offset} {
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                           -group_path_count 1]
            set worst ""
            foreach path $paths {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                error "budget: no $delay path from $from to $to"
            }
            puts [format "check: %.4f %s %s %s %.4f %s %s" $offset $from $to $delay [get_property $worst slack] \
                      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Clock arrival difference at the crossing's register pairs without derates, found as the clock
# report finds them. Delta is the clk_cfg arrival less the clk_core arrival of a pair.
proc report_crossing_skew {offset} {
    unset_timing_derate

    # Name the pairs first, since reading arrivals while path ends are held crashes this timer
    set named {}
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
                       -endpoint_path_count 64 -unique_paths_to_endpoint]
        foreach path $paths {
            set launch [register_clock_pin [get_property $path startpoint]]
            set capture [register_clock_pin [get_property $path endpoint]]
            if {[llength $launch] == 1 && [llength $capture] == 1} {
                lappend named $from [get_full_name $launch] [get_full_name $capture]
            }
        }
        unset paths
    }

    set pairs 0
    foreach {from launch capture} $named {
        set launch_arrival [clock_arrival [get_pins $launch]]
        set capture_arrival [clock_arrival [get_pins $capture]]
        set difference [expr {$capture_arrival - $launch_arrival}]
        set delta [expr {$from eq "clk_cfg" ? -$difference : $difference}]
        if {$pairs == 0} {
            lassign [list $difference $delta "$launch $capture" $delta "$launch $capture"] worst low low_names high high_names
        }
        incr pairs
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {$delta < $low} {
            lassign [list $delta "$launch $capture"] low low_names
        }
        if {$delta > $high} {
            lassign [list $delta "$launch $capture"] high high_names
        }
    }
    if {$pairs == 0} {
        error "budget: no register pair between clk_cfg and clk_core"
    }
    puts [format "skew: %.4f pairs %d worst %.4f low %.4f %s high %.4f %s" $offset $pairs $worst $low $low_names \
              $high $high_names]
    apply_derates
}

# Internal delay from a port to each endpoint that the block's bound covers
# It counts from the port's external arrival, so it includes the constraints' driving cell, which
# a top counts again in its own path to the pin.
proc report_port {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    foreach path $paths {
        if {![$path is_path_delay]} {
            error "budget: a path from $port to [get_full_name [get_property $path endpoint]] has no bound of its own"
        }
        set start [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $start pin]] ne $port} {
            error "budget: a path from $port starts at [get_full_name [get_property $start pin]]"
        }
        set port_arrival [get_property $start arrival]
        set end_arrival [get_property [lindex [get_property $path points] end] arrival]
        set required [expr {$end_arrival + [get_property $path slack]}]
        puts [format "port: %s %s %s %.4f %.4f %.4f %.4f" $port [get_full_name [get_property $path endpoint]] \
                  [$path check_role] $port_arrival $end_arrival $required [get_property $path slack]]
        incr count
    }
    if {$count == 0} {
        error "budget: no bounded path from $port"
    }
}

# Crossing at each source latency of clk_cfg
if {$mode eq "acquisition"} {
    foreach offset $::env(BUDGET_OFFSETS) {
        set_clock_latency -source $offset [get_clocks clk_cfg]
        report_checks_of_crossing $offset
        report_crossing_skew $offset
    }
    set_clock_latency -source 0.0 [get_clocks clk_cfg]
}

# Ports that the timing models cannot bound
report_port core_rst_n
report_port dem_slow_ack
puts "budget: done"
