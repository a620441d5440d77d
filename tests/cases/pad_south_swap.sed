/^ *- u_io_adc_data_1[23] sg13g2_IOPad/ {
  s/u_io_adc_data_13 /u_io_swapped /
  s/u_io_adc_data_12 /u_io_adc_data_13 /
  s/u_io_swapped /u_io_adc_data_12 /
}
