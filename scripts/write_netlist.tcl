read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# bond pads, corners, pad fillers and fill cells have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_fill_|sg13g2_decap_)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST)
