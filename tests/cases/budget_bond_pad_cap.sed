0,/^\*D_NET /{
/^\*D_NET /i\
*D_NET spi_sclk 1.34\
*CONN\
*P spi_sclk I\
*I u_io_spi_sclk:pad I\
*CAP\
1 spi_sclk 1.34\
*END\

}
