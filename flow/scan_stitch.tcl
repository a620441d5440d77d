set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# clock root of a flop, through buffers, inverters and clock gates, and whether its edge is inverted
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    set source [driver_of $net]
    if {$source eq "NULL"} { return "[$net getName]:$inverted" }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$cell findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return "[$cell getName]:$inverted"
    }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  set location [$other getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc synchronizer_stage {inst} {
  regexp {(^|/)stage1(\$|$)} [string map {\\ {}} [$inst getName]]
}

# the pads fix every pin, so the flow skips its first placement, which the stitching needs
global_placement -skip_io -density $::env(PLACE_DENSITY)

# scan flops with their places and clock domains
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set domain [clock_domain $inst]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
  dict incr domains $domain
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
puts "scan: [llength $flops] flops in [dict size $domains] clock domains: $domains"

set chains 0
while {[$block findInst u_io_scan_in_$chains] ne "NULL"} { incr chains }
if {$chains == 0 || [llength $flops] < $chains} {
  utl::error FLW 931 "found $chains scan inputs for [llength $flops] scan flops"
}

# one band of rows for each chain, from south to north
set flops [lsort -real -index 2 $flops]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {40 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * [llength $flops] / $chains}] [expr {($c + 1) * [llength $flops] / $chains - 1}]]

  # a snake over an even number of strips, so that the chain starts and ends on the east side
  set bottom [lindex $band 0 2]
  set top [lindex $band end 2]
  set strips [expr {max(1, int(round(($top - $bottom) / double(2 * $strip_height)))) * 2}]
  set keyed {}
  foreach flop $band {
    set strip [expr {min($strips - 1, ([lindex $flop 2] - $bottom) * $strips / max(1, $top - $bottom))}]
    set x [lindex $flop 1]
    lappend keyed [list {*}$flop $strip [expr {$strip % 2 ? $x : -$x}]]
  }
  set keyed [lsort -integer -index 4 [lsort -integer -index 5 $keyed]]

  # each other clock domain stays together, where its first flop falls in the snake
  set order {}
  set placed [dict create]
  foreach flop $keyed {
    set domain [lindex $flop 3]
    if {$domain eq $main_domain} {
      lappend order $flop
    } elseif {![dict exists $placed $domain]} {
      dict set placed $domain 1
      foreach other $keyed {
        if {[lindex $other 3] eq $domain} { lappend order $other }
      }
    }
  }

  # a chain never ends on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [synchronizer_stage [lindex $order $k 0]]} {incr k -1} {}
  if {$k < 0} { utl::error FLW 932 "scan chain $c holds only synchronizer stages" }
  if {$k < $last} { set order [linsert [lreplace $order $k $k] end [lindex $order $k]] }

  # stitch from the scan input pad to the scan output gate, with a lock-up latch at each change of domain
  set net [net_of [[$block findInst u_io_scan_in_$c] findITerm p2c] scan_in_$c]
  set previous {}
  set lockups 0
  set position 0
  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_${c}_$lockups]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_${c}_${lockups}_tie]
      set high [odb::dbNet_create $block scan_lockup_${c}_${lockups}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${c}_${lockups}_q]
      [$latch findITerm Q] connect $net
      place_beside $latch $launch
      place_beside $tie $launch
      puts $report "chain $c lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] scan_${c}_$position]
    incr position
    set previous $flop
    puts $report "chain $c flop [$inst getName]"
  }

  # the last flop drives the scan output gate in place of its tie-low input
  set gate [$block findInst u_core/u_scan_gate_$c]
  if {$gate eq "NULL"} { utl::error FLW 933 "scan output gate u_core/u_scan_gate_$c is missing" }
  set input [$gate findITerm B]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  lappend lengths [llength $order]
  puts "scan: chain $c has [llength $order] flops and $lockups lock-up latches"
}
close $report

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 934 "scan chains differ in length: $lengths"
}

# the lock-up latches and their ties are new cells, so their supply pins need the grid's rules again
global_connect
