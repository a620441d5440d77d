/^      lock_hysteresis <= '0;$/s/'0;/27'd1;/
