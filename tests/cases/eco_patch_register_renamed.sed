# the new netlist with one register of release 1.0 renamed, so that the routed design's register has no match
s/\\u_core\/u_reg_file\/lock_threshold\[3\]\$_DFFE_PP0P_ /\\u_core\/u_reg_file\/lock_limit[3]$_DFFE_PP0P_ /
