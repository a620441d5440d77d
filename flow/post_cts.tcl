set block [ord::get_db_block]
set db [ord::get_db]

# Every buffer from the divider to the forwarded clock pads takes the strongest size and keeps it. In shift mode the
# tester times res_clk as data after its long way across the die, and the sizes that repair chose missed that budget.
set strong [$db findMaster sg13g2_buf_16]
set root [$block findInst u_core/u_modulator/u_clock_out]
if {$root eq "NULL"} {
  utl::error FLW 951 "the divider's output buffer u_core/u_modulator/u_clock_out is missing"
}
set nets [list [[$root findITerm X] getNet]]
set resized {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend nets [[$inst findITerm X] getNet]
    lappend resized $inst
  }
}
foreach inst [concat [list $root] $resized] {
  $inst setDoNotTouch 0
  $inst swapMaster $strong
  $inst setDoNotTouch 1
}
puts "forwarded clocks: [llength $resized] buffers behind u_clock_out, all now [$strong getName]"

source $::env(SRAM_BUFFERS_TCL)

# the constraints again, now with the tree built and the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
