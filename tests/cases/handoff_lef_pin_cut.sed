/^  PIN adc_clk$/,/^  END adc_clk$/d
