set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

# Each core supply pad gets a strap of its own to the core ring, so that no signal pad carries core current.
# The strap crosses the ring on the top metal that the ring does not use on that side, in a gap between the
# grid's straps. Inside the pad it meets the pad's VSS rail on TopMetal1 and its VDD pin on TopMetal2.
set strap_width [expr {int($::env(PAD_STRAP_WIDTH) * $dbu)}]
set clearance [expr {3 * $dbu}]

# shapes of both supply nets on one layer, as intervals across a band beside the core
proc blocked_spans {layer vertical low high} {
  set spans {}
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          if {[$box yMax] > $low && [$box yMin] < $high} { lappend spans [list [$box xMin] [$box xMax]] }
        } else {
          if {[$box xMax] > $low && [$box xMin] < $high} { lappend spans [list [$box yMin] [$box yMax]] }
        }
      }
    }
  }
  return $spans
}

# a strap position inside the pad's pin, clear of every span, nearest the pad's middle
proc free_position {spans first last width clearance} {
  set middle [expr {($first + $last) / 2}]
  set best ""
  for {set start $first} {$start + $width <= $last} {incr start 100} {
    set clear 1
    foreach span $spans {
      if {$start < [lindex $span 1] + $clearance && $start + $width > [lindex $span 0] - $clearance} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($start + $width / 2 - $middle) < abs($best + $width / 2 - $middle))} {
      set best $start
    }
  }
  return $best
}

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set box [$inst getBBox]

  # the pad's inner edge, the core edge opposite it, and the direction out of the core
  if {[$box yMin] >= [$core yMax]} {
    lassign [list 1 [$box yMin] [$core yMax] 1] vertical edge core_edge outward
  } elseif {[$box yMax] <= [$core yMin]} {
    lassign [list 1 [$box yMax] [$core yMin] -1] vertical edge core_edge outward
  } elseif {[$box xMin] >= [$core xMax]} {
    lassign [list 0 [$box xMin] [$core xMax] 1] vertical edge core_edge outward
  } else {
    lassign [list 0 [$box xMax] [$core xMin] -1] vertical edge core_edge outward
  }
  set cross_layer [expr {$vertical ? $top1 : $top2}]
  set pad_first [expr {($vertical ? [$box xMin] : [$box yMin]) + 8 * $dbu}]
  set pad_last [expr {($vertical ? [$box xMax] : [$box yMax]) - 8 * $dbu}]
  set spans [blocked_spans $cross_layer $vertical [expr {min($edge, $core_edge)}] [expr {max($edge, $core_edge)}]]
  set start [free_position $spans $pad_first $pad_last $strap_width $clearance]
  if {$start eq ""} {
    utl::error FLW 941 "no room for a supply strap to pad [$inst getName]"
  }
  set end [expr {$start + $strap_width}]

  # depths into the pad from its inner edge: VSS rail from 2 to 20 um, VDD pin on TopMetal2 from 23.5 to 38.5 um
  set patches {}
  if {$net eq [$block findNet VSS]} {
    set depth 19
    if {!$vertical} { lappend patches [list $top1 3 19] }
  } elseif {$vertical} {
    set depth -3
    lappend patches [list $top2 -10 37]
  } else {
    set depth 37
  }

  set wire [odb::dbSWire_create $net ROUTED]
  set shapes [concat [list [list $cross_layer [expr {($core_edge - $edge) * $outward / double($dbu) + 2}] $depth]] $patches]
  foreach shape $shapes {
    lassign $shape layer near far
    set a [expr {$edge + $outward * int($near * $dbu)}]
    set b [expr {$edge + $outward * int($far * $dbu)}]
    if {$vertical} {
      odb::dbSBox_create $wire $layer $start [expr {min($a, $b)}] $end [expr {max($a, $b)}] STRIPE
    } else {
      odb::dbSBox_create $wire $layer [expr {min($a, $b)}] $start [expr {max($a, $b)}] $end STRIPE
    }
  }
  incr count
}
puts "pad supply: $count straps from the core supply pads"

# vias where the straps cross the ring and meet their patches
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_grid -existing
add_pdn_connect -grid pad_grid -layers {TopMetal1 TopMetal2}
pdngen
