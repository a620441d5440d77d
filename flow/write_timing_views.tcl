read_db $::env(VIEW_DB)

# one corner a session, so that every delay of a view comes from its own corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)

# constraints as the timer reads them
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -digits 4 $::env(VIEW_SDC_OUT)
}

# timing model from the routed design and its parasitics
if {[info exists ::env(VIEW_MODEL)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  write_timing_model -library_name $::env(VIEW_MODEL_LIBRARY) $::env(VIEW_MODEL)
}
