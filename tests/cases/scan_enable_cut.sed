/^ sg13g2_sdf[a-z_0-9]* \\u_core\/u_adc_capture\/sample\[5\]\$_DFF_PP0_ /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
