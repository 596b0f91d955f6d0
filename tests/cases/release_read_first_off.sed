s/^  assign read_first = source_valid$/  assign read_first = 1'b0 \&\& source_valid/
