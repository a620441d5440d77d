# the release 1.3 configuration with its clock-tree exception on another spare flip-flop than the plan's register
s/spare_c37_flop/spare_c36_flop/
