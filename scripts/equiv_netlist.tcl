read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# scan outputs leave with their nets, since the check holds test mode off and they only carry the chains
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

# bond pads, corners and pad fillers have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
