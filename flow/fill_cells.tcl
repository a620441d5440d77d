# Fill the rows before detailed routing, so that the router sees the fillers' rails. No decap cells, which break
# the kit's Metal1 spacing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
