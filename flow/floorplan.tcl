# Floorplan

source flow/settings.tcl
read_kit
read_verilog $netlist
link_design $design

# Sum the cell and macro areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.0f $cell_area] um2, $macro_count macros [format %.0f $macro_area] um2"

# Size the outline from the area, less the keep-out at the northeast corner
# The outline is W by W/aspect less a square of keepout_fraction * W, so its free area is
# W^2 (1/aspect - fraction^2).
set free_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($free_area / (1.0 / $aspect - $keepout_fraction * $keepout_fraction))}]
set height [expr {$width / $aspect}]

# Snap the core to whole sites and rows
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set sites [expr {round(($width - 2 * $margin_x) / $site_width)}]
set rows [expr {round(($height - 2 * $margin_y) / $row_height)}]

# Hold the outline of the RTL freeze
puts "floorplan: the netlist's area gives $sites sites by $rows rows, held at $outline_sites by $outline_rows"
set sites $outline_sites
set rows $outline_rows
set width [expr {$sites * $site_width + 2 * $margin_x}]
set height [expr {$rows * $row_height + 2 * $margin_y}]
set keepout [expr {round($keepout_fraction * $width / $site_width) * $site_width}]
set outline_area [expr {$width * $height - $keepout * $keepout}]
puts [format "floorplan: die %.2f x %.2f um, keep-out %.2f um, utilization %.2f%%" \
    $width $height $keepout [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Shorten the rows that reach into the keep-out
# Each row ends a site short of it, since the cells' nwell reaches 0.19 um past their outline.
set keepout_clear_sites 1
lassign [keepout_box $block] keepout_x keepout_y die_x die_y
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site_obj [$row getSite]
    set spacing [$row getSpacing]
    set count [expr {($keepout_x - [$box xMin]) / $spacing - $keepout_clear_sites}]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site_obj $origin_x $origin_y $orient HORIZONTAL $count $spacing
    }
    incr cut_rows
}
puts "floorplan: $cut_rows rows shortened at the keep-out"

# Block the keep-out for cells and for every routing layer, the grid included
odb::dbBlockage_create $block $keepout_x $keepout_y $die_x $die_y
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keepout_x $keepout_y $die_x $die_y
    }
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
