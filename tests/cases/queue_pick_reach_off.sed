s/^  assign request = eligible \& ~last_pick \& reach;$/  assign request = eligible \& ~last_pick;/
