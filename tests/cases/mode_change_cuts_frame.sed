# a mode change that does not wait for the map frame being queued
/^  assign mode_change = /s/mode_pending && !frame_active && /mode_pending \&\& /
