# Power grid

source flow/settings.tcl
read_kit
read_db $results/pins.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Join the cell and SRAM supply pins to two nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, vertical straps on met4 and horizontal straps on met5 out to the die edge
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's vertical met4 supply stripes to the met5 straps that cross it
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Make block pins on met5 where the straps meet the west and east edges, and along the lowest strap of each net
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set lowest ""
    set pins 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$sbox xMin] <= [$die xMin]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$sbox xMin] [$sbox yMin] [expr {[$sbox xMin] + $pin_length}] [$sbox yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
            if {[$sbox xMax] >= [$die xMax]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [expr {[$sbox xMax] - $pin_length}] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
            if {$lowest eq "" || [$sbox yMin] < [lindex $lowest 1]} {
                set lowest [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    if {$lowest eq ""} {
        error "pdn: $net_name has no met5 strap"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer met5] {*}$lowest
    $pin setPlacementStatus FIRM
    incr pins
    puts "pdn: $net_name has [expr {$pins - 1}] edge pins and one south strap pin"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/pdn.odb
write_def $results/pdn.def
