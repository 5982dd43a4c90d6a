# Original and mutated register port
#
# Run by run.py as "yosys -c prepare.tcl" in the work folder, with NOTIFY_RTL (the RTL files),
# NOTIFY_REGISTER (the register whose logic is mutated) and NOTIFY_LINE (the line of
# rtl/axi_slave.sv whose condition is stuck at 1).

set rtl $::env(NOTIFY_RTL)
set register $::env(NOTIFY_REGISTER)
set line $::env(NOTIFY_LINE)

# Return the objects of a selection
proc selected {expression} {
  yosys tee -q -o selection.txt select -list {*}$expression
  set handle [open selection.txt r]
  set text [string trim [read $handle]]
  close $handle
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}

# Read the register port as synthesis reads it
yosys read_slang {*}$rtl --top register_port
yosys proc
yosys opt_clean

# Name the register file's write and read strobes and its class-word load enable
yosys cd register_port
set load [selected {w:u_register_file.class_address %ci1 t:$dff %i %ci1:+$dff[D] %ci1 t:$mux %i %ci1:+$mux[S] w:* %i}]
if {[llength $load] != 1} {
  error "prepare: expected one load enable of class_address, found [llength $load]"
}
yosys rename [lindex [split [lindex $load 0] /] 1] observed_class_load
yosys rename u_register_file.perform_write observed_perform_write
yosys rename u_register_file.perform_read observed_perform_read
yosys cd

# Copy it and stick the condition of the given line at 1 in the given register's logic
yosys rename register_port original_port
yosys copy original_port mutated_port
yosys cd mutated_port
set cone "w:u_axi_slave.$register %ci1 t:\$dff %i %ci1:+\$dff\[D\] %ci*:+\$mux\[A,B,Y\] t:\$mux %i"
set cells [selected [concat $cone [list a:src=*axi_slave.sv:$line.* %i]]]
if {[llength $cells] != 1} {
  error "prepare: expected one multiplexer of line $line in the logic of $register, found [llength $cells]"
}
set cell [lindex [split [lindex $cells 0] /] 1]
puts "prepare: condition of $cell (rtl/axi_slave.sv:$line) stuck at 1 in the logic of u_axi_slave.$register"
yosys connect -port $cell \\S 1'1
yosys cd

# Expose every register but the mutated one and the register file's copy of request_write
foreach module {original_port mutated_port} {
  yosys expose -dff $module/w:* $module/w:u_axi_slave.$register $module/w:u_register_file.write_captured %u %d
}

# Compare the two copies and bring out the strobes of each
yosys miter -equiv -flatten original_port mutated_port notify_miter
yosys cd notify_miter
foreach name {perform_write perform_read class_load} {
  yosys rename gold.observed_$name original_$name
  yosys rename gate.observed_$name mutated_$name
  yosys expose w:original_$name w:mutated_$name
}
yosys cd
yosys write_rtlil ports.il
