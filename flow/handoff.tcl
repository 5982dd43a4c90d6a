# Hand-off netlists and constraints

source flow/settings.tcl
set step [setting HANDOFF_STEP ""]
set handoff [setting HANDOFF_DIR ""]
if {$handoff eq ""} {
    error "handoff: set HANDOFF_DIR to the hand-off folder"
}
file mkdir $handoff
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Turn one argument into SDC text: queries as written, numbers rounded to a femtosecond, the rest quoted
proc sdc_word {word queries} {
    if {[dict exists $queries $word]} {
        return $word
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        set word [string trimright [format %.6f $word] 0]
        return [string trimright $word .]
    }
    return [list $word]
}

# Find the comment that governs a command: the nearest comment lines above it in its paragraph
proc comment_above {lines line} {
    set index [expr {$line - 2}]
    while {$index >= 0 && [string trim [lindex $lines $index]] ne "" &&
           ![string match "#*" [string trim [lindex $lines $index]]]} {
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
        incr index -1
    }
    if {$last == $index} {
        return {}
    }
    return [list [expr {$index + 1}] [lrange $lines [expr {$index + 1}] $last]]
}

if {$step eq "netlist"} {
    read_kit
    read_db $results/eco.odb

    # Find the cells without signal pins: taps, decaps and fill
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $physical [$master getName]] >= 0} {
            continue
        }
        set signals [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
    puts "handoff: cells without signal pins: $physical"

    # Write the netlist for timing without them, and the netlist for layout comparison with supply pins and every cell
    write_verilog -remove_cells $physical $handoff/$design.v
    write_verilog -include_pwr_gnd $handoff/$design.pg.v
    puts "handoff: wrote $handoff/$design.v and $handoff/$design.pg.v"

} elseif {$step eq "constraints"} {
    set mode [setting HANDOFF_MODE ""]
    set source_sdc constraints/$mode.sdc
    if {![file exists $source_sdc]} {
        error "handoff: no constraints $source_sdc for HANDOFF_MODE '$mode'"
    }

    # Read the kit and sign-off's parasitics at every corner
    # The budgets' reference registers are chosen with every corner loaded, so that each one stays near
    # the mean clock arrival at all three, where sign-off chooses one a corner.
    define_corners {*}$corners
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach corner $corners {
        read_liberty -corner $corner $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        read_liberty -corner $corner $sram_lib
    }
    read_db $results/eco.odb
    foreach corner $corners {
        read_spef -corner $corner $handoff/${design}_$corner.spef
    }

    # Read the mode behind the clock tree, as sign-off reads it
    set ::clock_tree_built 1
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]

    # Record the mode's commands with their arguments evaluated, in a second interpreter
    # The constraints run there again with every SDC command recorded and every object query kept as
    # text. The sign-off helper is not read: its at_mean_arrival answers from this session's tree.
    set recorder [interp create]
    interp alias $recorder reference_pin {} handoff_reference_pin
    proc handoff_reference_pin {clock} {
        if {[info commands ::at_mean_arrival] eq ""} {
            error "handoff: the constraints call at_mean_arrival without the helper that defines it"
        }
        set words [::at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "handoff: $clock reaches no register of the built tree"
        }
        return [get_full_name [lindex $words [expr {$at + 1}]]]
    }
    $recorder eval {
        set commands {}
        set queries {}
        set sources {}

        # Record an SDC command with the place that it was written
        proc record {name words} {
            global commands
            set frame [info frame -2]
            if {![dict exists $frame file]} {
                error "handoff: $name was not written in a constraints file"
            }
            lappend commands [list [file normalize [dict get $frame file]] [dict get $frame line] $name $words]
        }
        foreach name {
            create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
            set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
            set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_input_delay
            set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
            set_clock_groups set_disable_timing set_clock_sense set_sense group_path set_data_check
        } {
            proc $name {args} "record $name \$args"
        }

        # Keep object queries as text
        foreach name {
            get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
            all_inputs all_outputs all_clocks all_registers current_design
        } {
            proc $name {args} [format {
                set query "\[[concat %s $args]\]"
                dict set ::queries $query 1
                return $query
            } [list $name]]
        }

        # Replace the sign-off helper's budget reference by the register it chooses on this layout
        proc at_mean_arrival {clock} {
            set query "\[get_pins [list [reference_pin $clock]]\]"
            dict set ::queries $query 1
            return [list -clock $clock -reference_pin $query]
        }
        proc mean_clock_arrival {args} {
            error "handoff: mean_clock_arrival gives a number of one layout, which the hand-off SDC can't carry"
        }

        # Read the project's own files, and none of the helper's
        rename source original_source
        proc source {file} {
            if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
                return
            }
            lappend ::sources [file normalize $file]
            uplevel 1 [list original_source $file]
        }
        proc unknown {args} {
            error "handoff: the hand-off SDC writer does not know the command [lindex $args 0]"
        }
    }
    $recorder eval [list source $source_sdc]
    set commands [$recorder eval {set commands}]
    set queries [$recorder eval {set queries}]
    set sources [$recorder eval {set sources}]
    set grade_cfg_period [$recorder eval {expr {[info exists cfg_period] ? $cfg_period : ""}}]
    interp delete $recorder

    # Write the commands, each paragraph under its written comment
    set output $handoff/${design}_$mode.sdc
    set out [open $output w]
    puts $out "# Panpipe-ACQ [string map {_fast ""} $mode] mode"
    puts $out ""
    if {$grade_cfg_period ne ""} {
        set grade_pll_period [expr {$grade_cfg_period / 2.0}]
        puts $out "# Speed grade with clk_pll at [sdc_word $grade_pll_period {}] ns and clk_cfg at\
            [sdc_word $grade_cfg_period {}] ns"
        puts $out ""
    }
    puts $out "# Written by the hand-off stage from the mode's constraints, with their comments, on the routed layout."
    puts $out "# Each port budget counts from its clock's arrival at the register given by -reference_pin, the"
    puts $out "# register nearest the mean arrival of the block's tree. Read it with the hand-off netlist."
    set file_lines {}
    set written_comment {}
    set count 0
    foreach entry $commands {
        lassign $entry file line name words
        if {![dict exists $file_lines $file]} {
            set handle [open $file]
            dict set file_lines $file [split [read $handle] \n]
            close $handle
        }
        set comment [comment_above [dict get $file_lines $file] $line]
        if {$comment ne "" && [list $file [lindex $comment 0]] ne $written_comment} {
            puts $out ""
            foreach text [lindex $comment 1] {
                puts $out [string trim $text]
            }
            set written_comment [list $file [lindex $comment 0]]
        } elseif {$comment eq "" && $written_comment ne ""} {
            puts $out ""
            set written_comment {}
        }
        puts $out [join [concat [list $name] [lmap word $words {sdc_word $word $queries}]] " "]
        incr count
    }
    puts $out ""
    puts $out "# Propagate every clock through the built tree"
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
    puts "handoff: wrote $output, $count commands from $source_sdc and [llength $sources] sourced files"

} else {
    error "handoff: HANDOFF_STEP must be netlist or constraints"
}
