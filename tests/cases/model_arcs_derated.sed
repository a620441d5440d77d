# Times the outputs with the derates on, so that the writer's late tables read below its session: arc-offsets must fail.
/^unset_timing_derate$/d
