# Drivers, loads, limits and derates

# Clock drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_pll clk_cfg clk_ref clk_dem}]

# Other drivers and every load
set data_inputs [get_ports -filter "direction == input" {core_rst_n test_mode scan_* dem_* axi_*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Limit every net's transition. The SRAMs' address and mask pins are held to this limit in place
# of their Liberty's 0.04 ns, which no cell can drive at the slow corner.
set_max_transition 1.0 [current_design]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since they have a typical view only
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
