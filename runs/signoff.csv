name,figure,value
panpipe_acq,synth_cells,35878
