# Removes one spare cell from the final DEF: the spare check must fail on the missing cell.
/^    - spare_c0_buf sg13g2_buf_1 /d
