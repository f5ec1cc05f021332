name,figure,value
cbu,power_mw,160.046
cbu,synth_cells,37246
