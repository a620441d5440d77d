# scan chains as on the released part, the status registers beside their pads, then the spare clusters
source $::env(SCAN_STITCH_TCL)
source $::env(STATUS_REGISTERS_TCL)
if {$::env(SPARE_CLUSTERS) > 0} {
  source $::env(SPARE_CELLS_TCL)
}
