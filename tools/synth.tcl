# Synthesis of the flat block

# Take the top, the output folder, the constraints and the RTL files from the command line
lassign $argv top output_dir sdc_file
set sources [lrange $argv 3 end]
file mkdir $output_dir
puts "synth: $top from [llength $sources] files into $output_dir"

# Read the slow cells first, since they set the units, and the SRAM's run-time view last
set kit_dir build/kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Bar probe and power-domain cells, and and2_0, which the layout bars too
# Beside o21ai_0 and decap cells and2_0 breaks the npc.2 spacing rule; at high effort synthesis
# chose 137 of them, and the layout's DRC found 18 such pairs.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_thread_count 4

# Keep every register of the RTL under its own name and polarity, so that the equivalence and
# sign-off checks pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top {*}$sources
link_design $top

# Keep the hand-instantiated kit cells (clock gates, clock muxes, the switch's NOR gate and root inverter)
set hand_cells [get_cells -hierarchical -filter "is_macro == false && defined(liberty_cell)"]
puts "synth: [llength $hand_cells] hand-instantiated cells kept"
if {[llength $hand_cells]} {
    set_dont_touch $hand_cells
}

# Read the main mode's constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $sdc_file

# Build, with the stages that guide the equivalence check
# High effort met the faster grade's period at placement, where medium missed it by 0.44 ns, with
# 968 cells fewer.
synthesize -effort high -stages $output_dir/stages
report_results
report_cell_usage > $output_dir/cells.txt
report_design_area > $output_dir/area.txt
report_checks -path_count 20 > $output_dir/timing.txt
report_wns > $output_dir/wns.txt

# Write the netlist
write_netlist $output_dir/$top.v
puts "synth: wrote $output_dir/$top.v"
