# West engine counting a word in WEST_WRITE one edge late
s/^  assign ring_write = write_q;$/  always_ff @(posedge clk) ring_write <= write_q;/
