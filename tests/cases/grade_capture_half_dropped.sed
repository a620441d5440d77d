# the grade's map capture with its half select held at 0
s/half <= capture_half\[b\];/half <= 1'b0;/
