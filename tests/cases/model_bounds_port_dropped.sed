/^spi_cs_n\t/d
