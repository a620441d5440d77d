/readback,flat_ports_/,/read_timing.tcl)/s/READ_SPEF_CELLS=[^ ]* //
