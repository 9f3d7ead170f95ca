# East engine taking each start one edge late
/^  localparam int CAPACITY = DEPTH + 1;$/,$ {
  s/\<start\>/start_late/g
  s/\<start_base\>/start_base_late/g
  s/\<start_count\>/start_count_late/g
}
/^  localparam int CAPACITY = DEPTH + 1;$/a\
\
  logic        start_late;\
  logic [9:0]  start_base_late;\
  logic [10:0] start_count_late;\
\
  always_ff @(posedge clk) begin\
    start_late <= start;\
    start_base_late <= start_base;\
    start_count_late <= start_count;\
  end
