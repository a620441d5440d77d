$a\
set_load 0.6 [get_nets -of_objects [get_pins {u_core/u_spi_slave/shift\\[8\\]$_DFF_PN0_/Q}]]
