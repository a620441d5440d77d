# Adds the cells that the parasitics load but the logical netlist leaves out, from the table of
# 'model_ports.py spef-cells', where the cell has a timing view. Call it before read_spef.
proc add_spef_cells {table} {
  set file [open $table]
  if {[gets $file] ne "instance\tcell\tpin\tnet"} {
    puts "FAIL parasitics: no cell table in $table"
    exit 1
  }
  set added {}
  set skipped 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      puts "FAIL parasitics: unparsed line in $table: $line"
      exit 1
    }
    lassign $fields instance cell pin net
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell eq ""} {
      incr skipped
      continue
    }
    if {[get_cells -quiet $instance] eq ""} {
      make_instance $instance $lib_cell
      lappend added $instance
    }
    if {[get_nets -quiet $net] eq "" || [get_lib_pins -quiet [get_name $lib_cell]/$pin] eq ""} {
      puts "FAIL parasitics: cannot connect $instance/$pin to $net"
      exit 1
    }
    connect_pin $net $instance/$pin
  }
  close $file
  puts "parasitics: [llength $added] cells added from the parasitics, $skipped pins of cells without a timing view"
}
