s/^  assign dv_queue = entry_queue\[0\];$/  assign dv_queue = {1'b0, entry_queue[0][3:0]};/
