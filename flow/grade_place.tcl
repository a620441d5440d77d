# each datapath reset stage at the centre of its registers, scan chains as on the released part, the status
# registers beside their pads, then the spare clusters and the stages that a spare now covers
source $::env(RESET_STAGES_TCL)
source $::env(SCAN_STITCH_TCL)
source $::env(STATUS_REGISTERS_TCL)
if {$::env(SPARE_CLUSTERS) > 0} {
  source $::env(SPARE_CELLS_TCL)
  source $::env(RESET_STAGES_TCL)
}
