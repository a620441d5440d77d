read_db $::env(VIEW_DB)

# chip abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# netlists
# The logical netlist leaves out the cells without logic (fill, decap, antenna diodes, pad fillers, bond pads), as
# the flow's own netlist does. The supply-aware one keeps every cell, so that LVS finds them all.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)

# parasitics
foreach {rules spef} $::env(VIEW_EXTRACTIONS) {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
