foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_SHAPES) w]

proc scaled {values} {
  global dbu
  lmap value $values { format %.4f [expr {$value / $dbu}] }
}

proc microns {box} {
  scaled [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $out [join [list core {*}[microns [$block getCoreArea]]] \t]

# pads, and the supply pins of every instance, which the solver takes as wires
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]} {
    puts $out [join [list pad [string map {\\ {}} [$inst getName]] [$master getName] {*}[microns [$inst getBBox]]] \t]
  }
  set kind [expr {[$master isCore] ? "cell_pin" : "wire"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getType] ne "ROUTING"} continue
      puts $out [join [list $kind [$net getName] [$layer getName] {*}[microns $box]] \t]
    }
  }
}

# pins, wires and vias of the supply nets, with the number of cuts in each via
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      # the via's metal carries current between its ends as a wire does
      set dx [expr {[$box xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$box yMin] - [[$via getBBox] yMin]}]
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          lappend cuts [$layer getName]
          continue
        }
        set metal [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
        puts $out [join [list wire [$net getName] [$layer getName] {*}[scaled $metal]] \t]
      }
      set layers [lsort -unique $cuts]
      if {[llength $layers] != 1} { error "via [$via getName] has cuts on [llength $layers] layers" }
      puts $out [join [list via [$net getName] $layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        [llength $cuts] {*}[microns $box]] \t]
    }
  }
}
close $out
