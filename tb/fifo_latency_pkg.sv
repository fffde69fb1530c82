package fifo_latency_pkg;

  localparam int HISTORY = 64;

  bit read_side_bound = 1'b0;
  bit core_side_bound = 1'b0;

  // window takes by core cycle, with the cycle in which the word was read from the fifo
  longint take_cycle[HISTORY];
  longint take_read_cycle[HISTORY];

  int paired = 0;
  int worst = 0;
  int over = 0;
  int unpaired = 0;

endpackage
