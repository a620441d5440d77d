# the release 1.1 DEF with one gate moved into the middle of the map0 SRAM, where the nearest candidate centre of
# the plan stands 199 um away, beyond the 145 um radius
s/^\(    - _059283_ sg13g2_and2_1 + PLACED ( \)934080 1474200\( ) N ;\)/\1760000 2010000\2/
