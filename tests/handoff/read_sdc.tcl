# Plain reading of a hand-off SDC

set handoff $::env(CHECK_HANDOFF)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# Read the kit and the hand-off netlist
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $handoff/panpipe_acq.v
link_design panpipe_acq
puts "read_sdc: linked panpipe_acq"

# Read the constraints
read_sdc $::env(CHECK_SDC)
puts "read_sdc: read $::env(CHECK_SDC)"

# Report the worst setup path of the register crossing in each direction, whose clock edges give
# the relation that the crossing is timed in
if {[info exists ::env(CHECK_CROSSING)]} {
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        puts "read_sdc: crossing $from $to"
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -format full -digits 4
    }
}
puts "read_sdc: done"
