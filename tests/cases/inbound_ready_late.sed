s/ready <= count_next != 2'd2;/ready <= count_next == 2'd0;/
