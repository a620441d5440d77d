# Lays the compact part's GatPoly fill only 0.1 um past its Activ fill: the fill rule check must fail on GFil.j.
s/stacked = activ_fill.sized(um(0.2))/stacked = activ_fill.sized(um(0.1))/
