# the testbench predicting mode changes by the rule of 32 cycles after the period's end
/^  localparam int MODE_DECISION = 38;$/s/38/32/
