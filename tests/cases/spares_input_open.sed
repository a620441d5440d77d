# the result's DEF with one spare input taken off its tie net, so that the input floats
s/ ( spare_c0_nand2 A )//
