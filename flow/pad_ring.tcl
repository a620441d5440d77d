# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows inside the seal ring and the bond pads
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# package order, south and north from west to east, east and west from south to north
place_pads -row IO_SOUTH {
  u_io_s_iovdd0 u_io_mod_code u_io_mod_clk u_io_adc_ovr
  u_io_adc_data_13 u_io_adc_data_12 u_io_adc_data_11 u_io_adc_data_10 u_io_adc_data_9 u_io_adc_data_8
  u_io_adc_data_7 u_io_adc_clk u_io_adc_data_6 u_io_adc_data_5 u_io_adc_data_4 u_io_adc_data_3
  u_io_adc_data_2 u_io_adc_data_1 u_io_adc_data_0 u_io_s_iovss0
}
place_pads -row IO_NORTH {
  u_io_n_vdd0 u_io_n_vss0 u_io_n_iovdd0 u_io_n_iovss0 u_io_n_vdd1 u_io_n_vss1 u_io_n_iovdd1
  u_io_res_data_3 u_io_res_data_2 u_io_res_valid u_io_res_clk u_io_res_data_1 u_io_res_data_0
  u_io_n_iovss1 u_io_n_vdd2 u_io_n_vss2 u_io_n_iovdd2 u_io_n_iovss2 u_io_n_vdd3 u_io_n_vss3
}
place_pads -row IO_EAST {
  u_io_e_vdd0 u_io_e_vss0 u_io_scan_in_0 u_io_scan_in_1 u_io_scan_in_2 u_io_scan_in_3
  u_io_e_iovdd0 u_io_e_iovss0 u_io_scan_en u_io_test_mode u_io_e_vdd1 u_io_e_vss1
  u_io_scan_out_0 u_io_scan_out_1 u_io_scan_out_2 u_io_scan_out_3 u_io_e_iovdd1 u_io_e_iovss1
  u_io_e_vdd2 u_io_e_vss2
}
place_pads -row IO_WEST {
  u_io_w_vdd0 u_io_w_vss0 u_io_rst_n u_io_sync_in u_io_w_iovdd0 u_io_w_iovss0 u_io_irq u_io_lock
  u_io_w_vdd1 u_io_w_vss1 u_io_w_iovdd1 u_io_w_iovss1 u_io_spi_cs_n u_io_spi_sclk u_io_spi_mosi
  u_io_spi_miso u_io_w_iovdd2 u_io_w_iovss2 u_io_w_vdd2 u_io_w_vss2
}

# every pad of the netlist must stand in the ring
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    utl::error FLW 901 "pad [$inst getName] is missing from the pad lists"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_io_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Signal ports move from the bond pads' TopMetal2 to their Metal5, which the pad stack joins, so that no signal
# stands on the top metals that carry the supplies.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    set boxes [$pin getBoxes]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "TopMetal2"} continue
    set box [lindex $boxes 0]
    set lower [odb::dbBPin_create $bterm]
    odb::dbBox_create $lower $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $lower setPlacementStatus [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
  }
}
