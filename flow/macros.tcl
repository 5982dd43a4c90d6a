# SRAM placement

source flow/settings.tcl
read_kit
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
lassign [keepout_box $block] keepout_x keepout_y
set keepout_x [expr {double($keepout_x) / $dbu}]
set keepout_y [expr {double($keepout_y) / $dbu}]

# Find the SRAMs and name each by its role in the data flow
# The bin store's macros may be named u_previous0 or g_previous[0].u_previous, so take the first
# digit after the word.
set roles {
    {history(\d)} H {previous\D{0,4}(\d)} P {classes()} C
}
array set macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ne $sram_master} {
        error "macros: [$inst getName] is an unexpected block [$master getName]"
    }
    set role ""
    foreach {pattern prefix} $roles {
        if {[regexp $pattern [$inst getName] -> index]} {
            set role $prefix$index
        }
    }
    if {$role eq "" || [info exists macro($role)]} {
        error "macros: cannot give [$inst getName] a role"
    }
    set macro($role) $inst
}
foreach role {H0 H1 P0 P1 P2 P3 C} {
    if {![info exists macro($role)]} {
        error "macros: no SRAM for $role"
    }
}
set master [$macro(H0) getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Snap a coordinate to the site or row grid, away from the edge that it must clear
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

# Stack H1 and H0 in the east column under the keep-out, with their data edges facing
set east_x [snap [expr {$width - $macro_channel - $macro_width}] $core_x $site_width down]
set h1_y [snap [expr {$keepout_y - $macro_channel - $macro_height}] $core_y $row_height down]
set h0_y [snap [expr {$h1_y - $macro_data_channel - $macro_height}] $core_y $row_height down]

# Put P3 and P2 in the north row, leaving the clock pins room beside the keep-out
set north_y [snap [expr {$height - $macro_channel - $macro_height}] $core_y $row_height down]
set p3_x [snap [expr {$keepout_x - $clock_pin_gap - $macro_width}] $core_x $site_width down]
set p2_x [snap [expr {$p3_x - $macro_row_gap - $macro_width}] $core_x $site_width down]

# Put P0 below P2 and P1 below the east column, which leaves the south pin gap between them
set south_y [snap $macro_channel $core_y $row_height up]

# Put the clock switch over the south pin gap, halfway up the die
set switch_x [expr {($p2_x + $macro_width + $east_x) / 2.0}]
set switch_y [expr {$height / 2.0}]

# Put C in the west strip at the height of the switch
set west_x [snap $macro_channel $core_x $site_width up]
set classes_y [snap [expr {$switch_y - $macro_height / 2.0}] $core_y $row_height down]

set place(H1) [list $east_x $h1_y]
set place(H0) [list $east_x $h0_y]
set place(P3) [list $p3_x $north_y]
set place(P2) [list $p2_x $north_y]
set place(P1) [list $east_x $south_y]
set place(P0) [list $p2_x $south_y]
set place(C) [list $west_x $classes_y]

# Check the spacing between stacked macros
foreach {lower upper} {P1 H0 H0 H1 P0 C} {
    set gap [expr {[lindex $place($upper) 1] - [lindex $place($lower) 1] - $macro_height}]
    if {$gap < $macro_channel} {
        error "macros: only [format %.1f $gap] um between $lower and $upper"
    }
}

# Choose the flip that puts the port-0 control corner (clk0, csb0, web0, addr0) nearest the switch
# The unflipped macro has it at the lower left, with the data pins along the bottom edge. Only
# flips keep the met4 supply stripes upright, so no macro is turned.
proc corner_distance {x y orient} {
    global macro_width macro_height switch_x switch_y
    set corner_x [expr {$orient in {R0 MX} ? $x : $x + $macro_width}]
    set corner_y [expr {$orient in {R0 MY} ? $y : $y + $macro_height}]
    return [expr {hypot($corner_x - $switch_x, $corner_y - $switch_y)}]
}
foreach role [array names place] {
    lassign $place($role) x y
    # H1 keeps its data edge down and H0 up, facing each other
    switch $role {
        H1 {set choices {R0 MY}}
        H0 {set choices {MX R180}}
        default {set choices {R0 MX MY R180}}
    }
    set best ""
    foreach orient $choices {
        set distance [corner_distance $x $y $orient]
        if {$best eq "" || $distance < $best_distance} {
            set best $orient
            set best_distance $distance
        }
    }
    set name [$macro($role) getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $best -exact
    $macro($role) setPlacementStatus FIRM
    puts [format "macros: %-3s %-40s %-5s (%.2f, %.2f) control corner %.0f um from the switch" \
        $role $name $best $x $y $best_distance]
}
puts [format "macros: switch point (%.1f, %.1f)" $switch_x $switch_y]

# Keep the switch point with the design for the placement stage
odb::dbDoubleProperty_create $block switch_x $switch_x
odb::dbDoubleProperty_create $block switch_y $switch_y

# Keep logic out of the channels along the die edges and between the north macros
set north_top [expr {$north_y + $macro_height}]
set south_top [expr {$south_y + $macro_height}]
set east_right [expr {$east_x + $macro_width}]
set channels [list \
    [list $p2_x $north_top [expr {$p3_x + $macro_width}] $height] \
    [list [expr {$p2_x + $macro_width}] $north_y $p3_x $height] \
    [list [expr {$p3_x + $macro_width}] $north_y $keepout_x $height] \
    [list $p2_x 0 [expr {$p2_x + $macro_width}] $south_y] \
    [list $east_x 0 $width $south_y] \
    [list $east_right 0 $width $keepout_y] \
    [list $east_x [expr {$h1_y + $macro_height}] $width $keepout_y] \
    [list 0 $classes_y $west_x [expr {$classes_y + $macro_height}]]]
foreach region $channels {
    create_blockage -region $region -soft
}
puts "macros: [llength $channels] soft blockages over the channels"

# Cut the rows at the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/macros.odb
