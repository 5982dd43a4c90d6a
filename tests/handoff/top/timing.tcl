# Routed test top timing, one mode and corner

set side $::env(TOP_SIDE)
set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set handoff $::env(TOP_HANDOFF)
set pll_views $::env(TOP_PLL_VIEWS)
set work $::env(TOP_WORK)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# Read the kit, the PLL stand-in and the block, as its model or as its final netlist
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pll_views/pll_standin.lib
if {$side eq "flat"} {
    read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_verilog $handoff/panpipe_acq.v
} else {
    read_liberty $handoff/panpipe_acq_${view}_$corner.lib
}
read_verilog $work/route.v
link_design panpipe_acq_top

# Read the top's extracted wires, and the block's sign-off parasitics under its instance
read_spef $work/top_$corner.spef
if {$side eq "flat"} {
    read_spef -path u_block $work/block_$corner.spef
}
read_sdc $::env(TOP_TIMING_SDC)
puts "timing: $side $view at $corner"

# Report the worst paths
puts [format "timing: worst setup %.4f" [worst_slack -max]]
puts [format "timing: worst hold %.4f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators

# Report the worst path through each of the block's signal pins in each check
set clock_pins {clk_pll clk_cfg clk_ref clk_dem}
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in $clock_pins || $name in {VDD VSS}} {
        continue
    }
    set direction [get_property $pin direction]
    foreach delay {max min} {
        if {$side eq "model" && $direction eq "input"} {
            set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
            if {$path eq "NULL"} {
                continue
            }
            set clocks {}
            foreach property {startpoint_clock endpoint_clock} {
                set clock [get_property $path $property]
                lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
            }
            puts "path: $name $delay [get_property $path slack] [join $clocks]"
        }
    }
}

# Report the clock arrivals without derates: at the block's clock pins, and over the port registers
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
if {$side eq "model"} {
    foreach name $clock_pins {
        set arrival [get_property [get_pins u_block/$name] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1.0e6} {
            puts [format "arrival: pin %s rise %.4f" $name $arrival]
        }
    }
}
foreach clock [all_clocks] {
    set earliest 1.0e9
    set latest -1.0e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_block/* $name] || [string match u_cfg_divider/* $name]
            || [lsearch -exact [get_name [get_property $pin clocks]] [get_name $clock]] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
            continue
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {$latest > -1.0e9} {
        puts [format "arrival: registers %s %.4f %.4f" [get_name $clock] $earliest $latest]
    }
}
puts "timing: done"
