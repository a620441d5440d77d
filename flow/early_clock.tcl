# Early branch of core_clk for the SRAMs and the status registers. The tree builder balances every sink of a net,
# also behind a buffer, so these sinks leave the root net before the tree is built and join a tree of their own
# after it.
# The SRAMs' read takes 7.27 ns at the slow corner and fits an 8 ns cycle only when their clock comes earlier
# than that of the registers that take the read data (specification, Speed grade 125 MHz).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set pad [$block findInst $::env(EARLY_CLOCK_PAD)]
if {$pad eq "NULL"} { utl::error FLW 971 "no clock pad $::env(EARLY_CLOCK_PAD)" }
set root [[$pad findITerm p2c] getNet]

# sinks: every clock pin of a memory on the root net, and the clock pin of each register that drives a status pad
set sinks {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} { lappend sinks $iterm }
}
set memory_pins [llength $sinks]
foreach name $::env(EARLY_CLOCK_STATUS_PADS) {
  set status_pad [$block findInst $name]
  if {$status_pad eq "NULL"} { utl::error FLW 972 "no status pad $name" }
  # back from the pad's core pin through the buffers and inverters that placement repair put there
  set net [[$status_pad findITerm c2p] getNet]
  set driver {}
  while {$driver eq {}} {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq {} || [[$source getMaster] isSequential]} {
      set driver $source
      break
    }
    set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  if {$driver eq {} || ![[$driver getMaster] isSequential]} {
    utl::error FLW 973 "the core pin of $name is not driven by a register"
  }
  set clock_pin [$driver findITerm CLK]
  if {[$clock_pin getNet] ne $root} { utl::error FLW 974 "[$driver getName] is not clocked from the root net" }
  lappend sinks $clock_pin
}
if {$memory_pins == 0} { utl::error FLW 975 "no memory clock pin on [$root getName]" }

# off the root net while the registers' tree is built, and on a tree of their own after it (early_clock_tree.tcl)
set ::early_clock_sinks {}
foreach iterm $sinks {
  lappend ::early_clock_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "early clock: $memory_pins memory clock pins and [expr {[llength $sinks] - $memory_pins}] status registers off [$root getName] for the tree"
