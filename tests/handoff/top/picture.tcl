# Routed test top picture

set handoff $::env(TOP_HANDOFF)
set work $::env(TOP_WORK)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $handoff/panpipe_acq.lef
read_lef $::env(TOP_PLL_VIEWS)/pll_standin.lef
read_def $work/route.def

# Leave the supply wiring out, since the straps would hide the signal routes
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Draw the whole die
save_image -resolution 2.0 $work/top.png
puts "picture: wrote $work/top.png"
