# the committed exception list of the frozen comparison with its first name gone
0,/^  "/{/^  "/d}
