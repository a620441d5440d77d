/^ sg13g2_sdf[a-z_0-9]* \\u_core\/u_modulator\/divider\$_DFF_NP0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
