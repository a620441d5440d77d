s/^\(ROW ROW_0 CoreSite [0-9]*\) [0-9]* /\1 200000 /
