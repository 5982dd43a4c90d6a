# Port timing of the flat block or of its timing model

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set handoff $::env(CHECK_HANDOFF)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# Read the flat netlist with its parasitics, or the model in a wrapper of the same ports
if {$side eq "flat"} {
    read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_verilog $handoff/panpipe_acq.v
    link_design panpipe_acq
    read_spef $handoff/panpipe_acq_$corner.spef
} else {
    read_liberty $handoff/panpipe_acq_$::env(CHECK_MODE)_$corner.lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design panpipe_acq_wrapper
}
read_sdc $::env(CHECK_SDC)
puts "port_timing: $side [current_design] at $corner"

# Report the worst path of each port in each clock group
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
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

# Report the clock latency at the registers without derates, as the model's clock tree paths give it
if {$side eq "flat"} {
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    report_clock_latency -digits 4
}
puts "port_timing: done"
