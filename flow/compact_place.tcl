# scan chains as on the released part, then the spare clusters, which join no chain
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_CELLS_TCL)
