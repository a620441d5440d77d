source [file join [file dirname [info script]] func.sdc]

# scan_en is left free in layout, so that the scan paths get hold repair with the functional ones
unset_case_analysis [get_ports scan_en]
