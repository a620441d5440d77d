# the testbench's model clearing a disabled channel's lock bit only at a full period's end, not at a restart
/the period cut short, or stopped before/,/^$/d
