# Drops the writer's measured pessimism from the comparison: the outputs' setup must fail as too pessimistic.
s/ --writer [^ ]*//
