# Scan flop swap

source flow/settings.tcl
read_kit
read_db $results/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which every scan flop takes now; the chains are stitched after placement
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_replace: no scan_en port"
}
set enable_net [$enable_port getNet]

# Swap each flop for its scan twin, which has the same pins plus SCD and SCE
set swapped 0
array set swaps {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        error "scan_replace: $master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
    incr swaps($master_name)
}
foreach master_name [lsort [array names swaps]] {
    puts "scan_replace: $swaps($master_name) $master_name"
}
puts "scan_replace: $swapped flops swapped"

# Count the clock gates, which keep their kit cells
set gates {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *dlclkp* $master_name]} {
        lappend gates $master_name
    }
}
foreach master_name [lsort -unique $gates] {
    puts "scan_replace: [llength [lsearch -all $gates $master_name]] $master_name clock gates"
}

global_connect
write_db $results/scan.odb
