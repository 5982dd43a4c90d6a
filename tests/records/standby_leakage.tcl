# Leakage of every instance at one corner

foreach name {LEAKAGE_LIBERTY LEAKAGE_SRAM_LIBERTY LEAKAGE_LEFS LEAKAGE_DEF LEAKAGE_ACTIVITY LEAKAGE_OUT} {
    if {![info exists ::env($name)]} {
        puts "leakage: FAIL: $name is not set"
        exit 1
    }
}

if {[catch {
    # Read the corner's cells, the SRAM's only view and the layout
    # The sign-off run's database is of another schema than the router reads, so its DEF is read.
    read_liberty $::env(LEAKAGE_LIBERTY)
    read_liberty $::env(LEAKAGE_SRAM_LIBERTY)
    foreach lef $::env(LEAKAGE_LEFS) {
        read_lef $lef
    }
    read_def $::env(LEAKAGE_DEF)
    puts "leakage: read [llength [sta::network_leaf_instances]] instances"

    # Annotate the run's activity
    # The annotation file fills an array in the namespace ::so and then sets each pin and port from it
    # through two setters that the router lacks. They are defined here with its own command, which takes
    # transitions per ns where the file gives them per second.
    set_cmd_units -time ns
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1.0e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1.0e-9}] -duty $duty
    }
    namespace eval ::so {}
    source $::env(LEAKAGE_ACTIVITY)

    # Write each instance's leakage and count the pins that the annotation reached
    set table [open $::env(LEAKAGE_OUT) w]
    puts $table "instance\tcell\tleakage_w"
    set pins 0
    set annotated 0
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set cell [get_property $inst ref_name]
        # Mark a cell that has no Liberty view, such as a fill cell, for the caller to judge
        if {[$inst liberty_cell] eq "NULL"} {
            puts $table "$name\t$cell\t-"
            continue
        }
        puts $table "$name\t$cell\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 2]"
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} {
                incr annotated
            }
        }
    }
    close $table
    puts "leakage: PINS $pins ANNOTATED $annotated"
} message]} {
    puts "leakage: FAIL: $message"
    exit 1
}
puts "leakage: DONE"
