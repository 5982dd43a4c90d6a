# Test top floorplan, macros and power grid

source tests/handoff/top/settings.tcl
read_top_views $layout_view ss_100C_1v60
read_verilog $top_netlist
link_design $top_design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Size the die around the block
set block_master [$db findMaster panpipe_acq]
set block_width [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]
set edge_x [expr {$edge_sites * $site_width}]
set edge_y [expr {$edge_rows * $row_height}]
set block_x [expr {$edge_x + $west_sites * $site_width}]
set block_y [expr {$edge_y + $south_rows * $row_height}]
set core_width [expr {($west_sites + $east_sites) * $site_width + $block_width}]
set core_height [expr {($south_rows + $north_rows) * $row_height + $block_height}]
set die_width [expr {$core_width + 2 * $edge_x}]
set die_height [expr {$core_height + 2 * $edge_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]
puts [format "top: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $block_x $block_y]

# Tracks, as in the block
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place the block
set block_inst [$block findInst u_block]
$block_inst setOrigin [um $block_x] [um $block_y]
$block_inst setPlacementStatus FIRM

# Place the PLL stand-in in the middle of the keep-out at the block's northeast corner
set keepout_side [expr {round($keepout_fraction * $block_width / $site_width) * $site_width}]
set pll_inst [$block findInst u_pll]
set pll_size [expr {double([[$pll_inst getMaster] getWidth]) / $dbu}]
set pll_margin [expr {($keepout_side - $pll_size) / 2}]
set pll_x [expr {$block_x + $block_width - $keepout_side + $pll_margin}]
set pll_y [expr {$block_y + $block_height - $keepout_side + $pll_margin}]
$pll_inst setOrigin [um $pll_x] [um $pll_y]
$pll_inst setPlacementStatus FIRM
puts [format "top: PLL stand-in at (%.2f, %.2f), %.2f um from each edge of the keep-out" $pll_x $pll_y $pll_margin]

# Cut the rows under both macros
cut_rows -halo_width_x 0 -halo_width_y 0
set row_count [llength [$block getRows]]
puts "top: $row_count rows after the cut"

# Place each top port on the die edge facing the block pin that it serves
set block_box [$block_inst getBBox]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set iterm ""
    foreach candidate [[$bterm getNet] getITerms] {
        if {[$candidate getInst] eq $block_inst} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    if {[$box xMin] <= [$block_box xMin]} {
        place_pin -pin_name $name -layer met3 -location [list 0.4 $y] -pin_size {0.8 0.3}
    } elseif {[$box yMin] <= [$block_box yMin]} {
        place_pin -pin_name $name -layer met2 -location [list $x 0.4] -pin_size {0.14 0.8}
    } else {
        error "top: port $name serves a block pin on neither the west nor the south edge"
    }
}

# Put the clock select beside the northwest corner of the block, where the clk_core registers start
place_pin -pin_name core_select -layer met3 -location [list 0.4 [expr {$block_y + $block_height}]] -pin_size {0.8 0.3}

# Put tap cells in the rows
tapcell -distance $tap_distance -tapcell_master $tap_master

# Join every supply pin to two nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, vertical met4 straps, and horizontal met5 straps on the block's own tracks
# The block's met5 straps end in its supply pins at the west and east edges, so the top's straps
# take the same heights and width and run into those pins.
set strap_offset [expr {fmod($block_y + $block_strap_centre - $edge_y, $met5_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch $met5_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Join the PLL stand-in's met4 supply stripes to the met5 straps that cross it
define_pdn_grid -name pll -macro -cells pll_standin -grid_over_boundary
add_pdn_connect -grid pll -layers {met4 met5}
pdngen

# Run each met5 strap on into the block's supply pin at the same height
# The grid stops each strap at its last via short of the block, so the part up to the pin is drawn here.
set met5 [[ord::get_db_tech] findLayer met5]
set joined 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach mpin [[$block_master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                lappend pins [list [expr {[$box xMin] + [$block_box xMin]}] [expr {[$box yMin] + [$block_box yMin]}] \
                                  [expr {[$box xMax] + [$block_box xMin]}] [expr {[$box yMax] + [$block_box yMin]}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} {
                continue
            }
            foreach pin $pins {
                lassign $pin x1 y1 x2 y2
                if {[$sbox yMin] != $y1 || [$sbox yMax] != $y2} {
                    continue
                }
                if {[$sbox xMax] <= $x1 && $x1 == [$block_box xMin] && ![info exists done(west,$y1)]} {
                    odb::dbSBox_create $swire $met5 [$sbox xMax] $y1 $x2 $y2 STRIPE
                    set done(west,$y1) 1
                    incr joined
                } elseif {[$sbox xMin] >= $x2 && $x2 == [$block_box xMax] && ![info exists done(east,$y1)]} {
                    odb::dbSBox_create $swire $met5 $x1 $y1 [$sbox xMin] $y2 STRIPE
                    set done(east,$y1) 1
                    incr joined
                }
            }
        }
    }
}
puts "top: $joined met5 straps run into the block's supply pins"

# Check that each supply net joins every pin
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "top: $net_name is not connected throughout"
    }
}

write_db $work/floorplan.odb
write_def $work/floorplan.def
