s/^  assign beat_in_set = intake_dropped || (dropped_set\[beat_epoch\] && !beat_leaving);$/  assign beat_in_set = intake_dropped || dropped_set[beat_epoch];/
