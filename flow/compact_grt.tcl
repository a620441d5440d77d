set block [ord::get_db_block]
set db [ord::get_db]

# The global route's timing repair put an sg13g2_inv_1 and an sg13g2_inv_2 on the way from the divider to the
# res_clk pad, which post_cts.tcl had sized, and sign-off then read the shift mode's res_clk 0.11 ns late. Every
# buffer and inverter there takes the strongest size again and keeps it.
set strongest [dict create buf [$db findMaster sg13g2_buf_16] inv [$db findMaster sg13g2_inv_16]]
set root [$block findInst u_core/u_modulator/u_clock_out]
if {$root eq "NULL"} {
  utl::error FLW 971 "the divider's output buffer u_core/u_modulator/u_clock_out is missing"
}
global_route -start_incremental
set nets [list [[$root findITerm X] getNet]]
set resized 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
    lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {[$inst getMaster] ne [dict get $strongest $kind]} {
      $inst setDoNotTouch 0
      $inst swapMaster [dict get $strongest $kind]
      incr resized
    }
    $inst setDoNotTouch 1
  }
}
puts "forwarded clocks: $resized cells behind u_clock_out resized to the strongest"

# A status pad's delay into the 10 pF board load grows with its input's slew, and the status group leaves the pad
# cell 4.8 ns. On this die the lock register's sg13g2_buf_2 drove the long wire to its west pad, and the pad took
# 4.84 ns at the slow corner, so a buffer that drives one of these pads takes the strongest size too.
foreach pad {u_io_irq u_io_lock} {
  foreach iterm [[[[$block findInst $pad] findITerm c2p] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne [dict get $strongest buf]} {
      $inst setDoNotTouch 0
      $inst swapMaster [dict get $strongest buf]
      puts "status outputs: [$inst getName] before $pad resized to the strongest"
    }
    $inst setDoNotTouch 1
  }
}
detailed_placement
global_route -end_incremental

source $::env(ANTENNAS_TCL)
