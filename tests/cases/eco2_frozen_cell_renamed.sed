# the release 1.2 DEF with one release 1.1 gate renamed, so that the result takes out a cell that is no filler and
# adds one that is no spare
s/^\( *- \)_045340_ \(sg13g2_\)/\1_045340x_ \2/
