# The early sinks join the clock pad through chains of their own: one chain a memory and one for the status
# registers, each a buffer beside the pad and repeaters at a fixed step along an L from the pad to the sinks,
# upright through the corridor at the pad's column and then across below the sinks. The tree builder would
# balance them with the registers' tree again, so the chains are laid here after it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(EARLY_CLOCK_BUFFER)]
set step [expr {round($::env(EARLY_CLOCK_STEP) * $dbu)}]

set pad [$block findInst $::env(EARLY_CLOCK_PAD)]
set root [[$pad findITerm p2c] getNet]
set pin_box [[$pad findITerm p2c] getBBox]
set core [$block getCoreArea]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [$core yMin]

# sinks by group: each memory, and the status registers together
set groups [dict create]
foreach sink $::early_clock_sinks {
  lassign $sink inst_name pin_name
  set inst [$block findInst $inst_name]
  set group [expr {[[$inst getMaster] isBlock] ? $inst_name : "status"}]
  dict lappend groups $group [$inst findITerm $pin_name]
}

set count 0
dict for {group iterms} $groups {
  # the sinks' mean point, just below their lowest pin
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  set end_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set end_y [expr {max($start_y, [tcl::mathfunc::min {*}$ys] - round(20 * $dbu))}]

  # points along the L at the step, the last beside the sinks
  set points {}
  set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
  for {set distance 0} {$distance < $length} {incr distance $step} {
    if {$distance <= abs($end_y - $start_y)} {
      lappend points [list $start_x [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]]
    } else {
      set across [expr {$distance - abs($end_y - $start_y)}]
      lappend points [list [expr {$start_x + ($end_x > $start_x ? $across : -$across)}] $end_y]
    }
  }
  lappend points [list $end_x $end_y]

  set net $root
  set name [string trim [regsub -all {[^A-Za-z0-9_]+} $group _] _]
  set number 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master early_clock_${name}_$number]
    set out [odb::dbNet_create $block early_clock_${name}_${number}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
    incr number
    incr count
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "early clock: $group, [llength $iterms] pins after $number buffers over [expr {$length / $dbu}] um"
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match early_clock_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "early clock: [llength $::early_clock_sinks] sinks on [dict size $groups] chains of $count buffers"
source [file join [file dirname [info script]] capture_delay.tcl]

source [file join [file dirname [info script]] post_cts.tcl]
source [file join [file dirname [info script]] forwarded_delay.tcl]
