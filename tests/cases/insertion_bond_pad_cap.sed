0,/^\*D_NET /{
/^\*D_NET /i\
*D_NET adc_clk 1.34\
*CONN\
*P adc_clk I\
*I u_io_adc_clk:pad I\
*CAP\
1 adc_clk 1.34\
*END\

}
