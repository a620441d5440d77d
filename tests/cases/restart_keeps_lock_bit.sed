# a restart that leaves the lock bits of the channels disabled in the period it cuts short
/^    end else if (period_start) begin$/s/period_start/period_start \&\& !period_restart/
