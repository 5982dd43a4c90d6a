# Layout picture

source flow/settings.tcl
set def_file [setting FLOW_PICTURE_DEF $results/place.def]
set image [file normalize [setting FLOW_PICTURE $results/panpipe_acq.png]]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Leave the supply wiring out of this session, since its rails would hide the cells
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Draw the whole die, fine enough that the cells are drawn
save_image -resolution [setting FLOW_PICTURE_RESOLUTION 2.6] $image
puts "picture: wrote $image"
