# Layout settings

# Pick an environment override or a default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design panpipe_acq
set netlist [setting FLOW_NETLIST build/synth/panpipe_acq.v]
set sdc_file [setting FLOW_SDC constraints/acquisition_fast.sdc]
set monitor_sdc_file [setting FLOW_MONITOR_SDC constraints/monitor_fast.sdc]
set results [setting FLOW_RESULTS build/flow]
file mkdir $results

# Kit views
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Take the SRAM views with antenna areas and without the pin slew limit where they were made
set kit_views [setting FLOW_KIT_VIEWS build/kit]
if {[file exists $kit_views/$sram_master.lef]} {
    set sram_lef $kit_views/$sram_master.lef
    set sram_lib $kit_views/$sram_master.lib
} else {
    set sram_lef $pdk/sky130_sram_macros/lef/$sram_master.lef
    set sram_lib $pdk/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
}
set platform_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set utilization 0.46
set aspect 1.25
set keepout_fraction 0.20
set core_margin_rows 2
set core_margin_sites 12
# Outline held at the RTL freeze, 2,683.64 x 2,146.08 um, which the chip's floorplan has taken
set outline_sites 5810
set outline_rows 785
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Macros
set macro_channel 40.0
set macro_data_channel 60.0
set macro_row_gap 60.0
set clock_pin_gap 60.0
set macro_halo 2.0

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_min_tracks 4

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set supply_pin_length 10.0

# Placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.80
set thread_count [setting FLOW_THREADS 4]
# and2_0 breaks the npc.2 spacing rule beside decap cells, which fill the gaps after it
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__and2_0
}

# Scan chains
set scan_chains 8
set scan_band 40.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_port_buffer sky130_fd_sc_hd__buf_4
set scan_slew_margin 20

# Spare cells
# A cluster sits at a register on a grid of spare_pitch, and more are added until every register has
# one within spare_reach (Manhattan). Flip-flops join only clusters within spare_region of the switch.
set spare_pitch 300.0
set spare_reach 300.0
set spare_region 1350.0
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_flop_cells {flop0 sky130_fd_sc_hd__sdfxtp_1 flop1 sky130_fd_sc_hd__sedfxtp_1}
set spare_gate_cells {
    nand0 sky130_fd_sc_hd__nand2_1 nand1 sky130_fd_sc_hd__nand2_1 nor0 sky130_fd_sc_hd__nor2_1
    nor1 sky130_fd_sc_hd__nor2_1 inv0 sky130_fd_sc_hd__inv_1 inv1 sky130_fd_sc_hd__inv_1
    mux0 sky130_fd_sc_hd__mux2_1 aoi0 sky130_fd_sc_hd__a21oi_1 oai0 sky130_fd_sc_hd__o21ai_1
    buf0 sky130_fd_sc_hd__buf_2 delay0 sky130_fd_sc_hd__dlygate4sd3_1
    diode0 sky130_fd_sc_hd__diode_2 diode1 sky130_fd_sc_hd__diode_2
}

# Clock tree trial
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 64
set cts_cluster_diameter 300
set trunk_pin_offset 15.0
set switch_gate_cell sky130_fd_sc_hd__dlclkp_4
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_split 0.5
set insertion_limit 3.5
set skew_limit 0.6

# Clock trees
# Inverters cost one stage where a buffer costs two, and large leaf clusters keep the
# tree to few levels over the 2 mm that it spans.
set cts_tree_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_tree_cluster_size 64
set cts_tree_cluster_diameter 400
# Delay cells for clk_cfg, largest first
set cfg_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
}
set cfg_delay_slew 0.8
# Root of the ungated core tree and of the spare branch, and the delay cells ahead of the core tree,
# clock buffers first since that delay also drives half of the wire to the tree
set cts_core_root_cell sky130_fd_sc_hd__clkinv_16
set core_delay_cells [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 $cfg_delay_cells]
set crossing_limit 0.6
set hold_margin 0.10
set setup_margin 0.0

# Reset trunk from the core_rst_n pin to the clock switch
set reset_trunk_cell sky130_fd_sc_hd__buf_6
set reset_trunk_step 250.0

# Routing
# Capacity is kept in hand on met1 and met2, where pins and rails crowd the tracks. The adjustments
# are set before global routing only, since the placer would read them too and pack the rest of
# the rows.
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_margin 80
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rc_rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# Timing derates
set ocv_derate 0.05
set sram_derate 0.10

# Read the kit, at the slow corner unless another is named
proc read_kit {{corner ""}} {
    global pdk tech_lef cell_lef sram_lef slow_lib sram_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {$corner eq ""} {
        read_liberty $slow_lib
    } else {
        read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    }
    read_liberty $sram_lib
}

# Read the kit at the slow corner for setup and the fast corner for hold
# The SRAM has a typical view only, which serves both corners.
proc read_kit_corners {} {
    global tech_lef cell_lef sram_lef slow_lib fast_lib sram_lib
    define_corners ss ff
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty -corner ss $slow_lib
    read_liberty -corner ss $sram_lib
    read_liberty -corner ff $fast_lib
    read_liberty -corner ff $sram_lib
}

# Time with on-chip variation, and with the SRAM's typical view made slower
proc apply_derates {} {
    global ocv_derate sram_derate sram_master
    set_timing_derate -early [expr {1.0 - $ocv_derate}]
    set_timing_derate -late [expr {1.0 + $ocv_derate}]
    set sram_cells [get_lib_cells */$sram_master]
    set_timing_derate -cell_delay -late [expr {(1.0 + $sram_derate) * (1.0 + $ocv_derate)}] $sram_cells
}

# Find the keep-out square at the northeast corner of the die, in database units
proc keepout_box {block} {
    global keepout_fraction site_width
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set side [expr {round(round($keepout_fraction * $width / $site_width) * $site_width * $dbu)}]
    return [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
}

# Find the registers and macros that a clock net reaches through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp|clkdlybuf)} [[$inst getMaster] getName]]} {
                lappend sinks $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}
