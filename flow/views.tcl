# Hand-off views

source flow/settings.tcl
set mode [setting VIEWS_MODE ""]
set corner [setting VIEWS_CORNER ""]
set views $results/views
file mkdir $views
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

if {$mode eq ""} {
    read_kit
    read_db $results/eco.odb

    # Write the abstract
    # Shapes are kept apart (bloat factor 1 in place of 10) in a band along the edge a little deeper
    # than the supply pins, so that the met5 straps that end in those pins, and the gaps between
    # them, can be seen. Beyond the band every layer is closed, the keep-out included.
    write_abstract_lef -bloat_factor 1 -edge_detail [expr {$supply_pin_length + 2.0}] $views/$design.lef
    puts "views: wrote $views/$design.lef"

} elseif {$corner eq ""} {
    read_kit_corners
    read_db $results/eco.odb

    # Extract the parasitics at the slow and fast corners
    foreach {name rules} {ss max ff min} {
        extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
        write_spef $views/${mode}_$name.spef
        read_spef -corner $name $views/${mode}_$name.spef
        file delete $views/${mode}_$name.spef
    }

    # Write the mode's constraints behind the clock tree
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${design}_$mode.sdc
    puts "views: wrote $views/${design}_$mode.sdc"

} else {
    # Read the kit at this corner alone
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_db $results/eco.odb

    # Extract the parasitics
    extract_parasitics -ext_model_file $rcx_rules.[dict get $corner_rules $corner].calibre -for_timing

    # Read the mode without its port drivers
    # The model's arcs must start at the ports, where the top's own drivers will stand, and its tables
    # are indexed by the slew there. The tool cannot take a driving cell off, so set_driving_cell is
    # made to do nothing while the constraints are read.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach port [all_inputs] {
        if {[get_property $port slew_max] > 0} {
            error "views: [get_full_name $port] still has a driving cell"
        }
    }

    # Write the timing model
    set model $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner $model
    puts "views: wrote $model"
}
