proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
if {[info exists ::env(READ_CHIP_LEF)]} {
  read_lef $::env(READ_CHIP_LEF)
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set ports [$block getBTerms]
puts "netlist: [llength [$block getInsts]] instances, [llength $ports] ports"
if {[llength [$block getInsts]] == 0 || [llength $ports] == 0} {
  fail "netlist: empty design"
}

# abstract: outline, a bond pad pin for every port, supply pins and obstructions
if {[info exists ::env(READ_CHIP_LEF)]} {
  set chip [$db findMaster $::env(READ_TOP)]
  if {$chip eq "NULL"} {
    fail "abstract: no macro $::env(READ_TOP)"
  }
  set microns [expr {double([$db getDbuPerMicron])}]
  set def [open $::env(READ_DEF)]
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_microns
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $def
  if {![info exists x1] || ![info exists def_microns]} {
    fail "abstract: no units or die area in $::env(READ_DEF)"
  }
  set die_width [expr {($x1 - $x0) / double($def_microns)}]
  set die_height [expr {($y1 - $y0) / double($def_microns)}]
  set width [expr {[$chip getWidth] / $microns}]
  set height [expr {[$chip getHeight] / $microns}]
  puts "abstract: $width x $height um"
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "abstract: outline $width x $height um, die $die_width x $die_height um"
  }
  set pad [$db findMaster bondpad_70x70]
  set pad_width [$pad getWidth]
  set pad_height [$pad getHeight]

  set shapes 0
  set supplies 0
  foreach mterm [$chip getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDX] != $pad_width || [$box getDY] != $pad_height} {
          fail "abstract: pin [$mterm getName] has a shape of [$box getDX] x [$box getDY], not a bond pad"
        }
        incr shapes
      }
    }
  }
  foreach port $ports {
    set mterm [$chip findMTerm [$port getName]]
    if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
      fail "abstract: port [$port getName] has no bond pad pin"
    }
  }
  set obstructions [llength [$chip getObstructions]]
  puts "abstract: [llength [$chip getMTerms]] pins ($supplies supplies) on $shapes bond pads, $obstructions obstructions"
  if {$shapes != $::env(READ_BOND_PADS)} {
    fail "abstract: $shapes bond pad pins, the layout has $::env(READ_BOND_PADS) bond pads"
  }
  if {$supplies == 0 || $obstructions == 0} {
    fail "abstract: no supply pins or no obstructions"
  }
}

# supply-aware netlist: every supply pin of every cell connected
if {[info exists ::env(READ_SUPPLIES)]} {
  set open 0
  set connected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
      } else {
        incr connected
      }
    }
  }
  puts "supplies: $connected supply pins connected, $open open"
  if {$open > 0 || $connected == 0} {
    fail "supplies: $open supply pins open"
  }
}

puts "PASS $::env(READ_NETLIST)"
