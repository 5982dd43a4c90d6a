# Hand-off views

source flow/settings.tcl
set mode [setting VIEWS_MODE ""]
set corner [setting VIEWS_CORNER ""]
set views $results/views
file mkdir $views
set signoff_run [setting VIEWS_SIGNOFF build/signoff/panpipe_acq]

if {$mode eq ""} {
    read_kit
    read_db $results/eco.odb

    # Write the abstract
    # Shapes are kept apart (bloat factor 1 in place of 10) in a band along the edge a little deeper
    # than the supply pins, so that the met5 straps that end in those pins, and the gaps between
    # them, can be seen. Beyond the band every layer is closed, the keep-out too, so the keep-out
    # is cut out of every blockage below.
    set closed $views/$design.closed.lef
    write_abstract_lef -bloat_factor 1 -edge_detail [expr {$supply_pin_length + 2.0}] $closed

    # Open the keep-out on every layer
    # The kit's technology LEF has no overlap layer, so the macro stays a rectangle of the die's size
    # and the notch is the part of it that no blockage or pin covers.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [lmap value [keepout_box $block] {expr {double($value) / $dbu}}] notch_x notch_y die_x die_y
    set in [open $closed]
    set out [open $views/$design.lef w]
    set in_obs 0
    set cut 0
    foreach line [split [string trimright [read $in] \n] \n] {
        set words [string map {; ""} [string trim $line]]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
        }
        if {!$in_obs || [lindex $words 0] ne "RECT"} {
            if {$in_obs && [lindex $words 0] eq "POLYGON"} {
                error "views: the abstract has a blockage polygon, which the keep-out cut can't read"
            }
            puts $out $line
            continue
        }
        lassign [lrange $words end-3 end] x1 y1 x2 y2
        if {$x2 <= $notch_x || $y2 <= $notch_y} {
            puts $out $line
            continue
        }
        incr cut
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        if {$x1 < $notch_x} {
            puts $out "${indent}RECT $x1 $y1 $notch_x $y2 ;"
        }
        if {$y1 < $notch_y} {
            puts $out "${indent}RECT [expr {max($x1, $notch_x)}] $y1 $x2 $notch_y ;"
        }
    }
    close $in
    close $out
    file delete $closed
    puts "views: wrote $views/$design.lef, $cut blockages cut at the keep-out ($notch_x $notch_y to $die_x $die_y um)"

} else {
    # Read the kit at this corner alone
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_db $results/eco.odb

    # Read sign-off's parasitics of the layout at this corner
    read_spef $signoff_run/parasitics/$corner.spef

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
