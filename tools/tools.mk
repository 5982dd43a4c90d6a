# Tool commands

# Synthesis: the script takes the top, the output folder, the constraints and the RTL files
SYNTHESIS := gatesyn tools/synth.tcl

# Place and route: the layout's Tcl stages, in OpenROAD's commands
LAYOUT := laypnr -no_init -no_splash -threads 4 -exit

# Simulation: sources, then plusargs
SIMULATOR := poppy sim

# Equivalence: the netlist, the synthesis stages and a work folder
EQUIVALENCE := python3 tools/equivalence.py
