module fifo_latency_read_probe (
  input logic clk,
  input logic rst_n,
  input logic fifo_read_enable,
  input logic take_pending,
  input logic pk_word_valid,
  input logic pk_word_ready
);

  import fifo_latency_pkg::*;

  longint cycle;
  longint pending_read_cycle;
  longint word_read_cycle;

  initial read_side_bound = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      pending_read_cycle <= -1;
      word_read_cycle <= -1;
      for (int slot = 0; slot < HISTORY; slot++) take_cycle[slot] = -1;
    end else begin
      if (pk_word_valid && pk_word_ready) begin
        take_cycle[cycle % HISTORY] = cycle;
        take_read_cycle[cycle % HISTORY] = word_read_cycle;
      end
      if (take_pending) word_read_cycle <= pending_read_cycle;
      if (fifo_read_enable) pending_read_cycle <= cycle;
      cycle <= cycle + 1;
    end
  end

endmodule

module fifo_latency_checker #(
  parameter int BOUND = 6
) (
  input logic            clk,
  input logic            rst_n,
  input logic            d_valid,
  input logic [3:0]      d_bs_op,
  input logic            bs_d_ok,
  input logic            d_hold,
  input logic            d_advance,
  input logic            d_bs_value,
  input logic [1:0]      d_we,
  input logic [1:0][5:0] field_d,
  input logic            e_redirect,
  input logic [1:0]      rf_write_enable,
  input logic [1:0][5:0] rf_write_address
);

  import fifo_latency_pkg::*;

  localparam logic [3:0] BS_NONE = 4'hF;

  longint cycle;
  bit waiting;
  bit held_last;
  longint wait_start;

  // a released symbol in e, m and w
  bit stage_valid[3];
  longint stage_wait_start[3];
  longint stage_release[3];
  logic [5:0] stage_rd[3];

  logic held_on_bits;
  logic symbol_release;
  logic stays;

  initial core_side_bound = 1'b1;

  assign held_on_bits = d_valid && d_bs_op != BS_NONE && !bs_d_ok;
  assign symbol_release = d_advance && d_bs_value && d_we[0];
  assign stays = d_valid && d_hold && !e_redirect;

  // the last word that the window took during the wait
  function automatic void judge(longint start, longint release_cycle, longint write_cycle);
    longint read_cycle = -1;
    longint latency;
    for (longint take = release_cycle; take >= start && take > release_cycle - HISTORY; take--) begin
      if (take_cycle[take % HISTORY] == take) begin
        read_cycle = take_read_cycle[take % HISTORY];
        break;
      end
    end
    if (read_cycle < 0) begin
      unpaired++;
      return;
    end
    latency = write_cycle - read_cycle;
    paired++;
    if (latency > worst) worst = int'(latency);
    fifo_to_register: assert (latency <= BOUND)
    else begin
      over++;
      $error("fifo_to_register: word read in cycle %0d reached r%0d in cycle %0d, %0d cycles, bound %0d",
             read_cycle, stage_rd[2], write_cycle, latency, BOUND);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      waiting <= 1'b0;
      held_last <= 1'b0;
      wait_start <= 0;
      for (int stage = 0; stage < 3; stage++) stage_valid[stage] <= 1'b0;
    end else begin
      if (stage_valid[2]) begin
        if (!rf_write_enable[0] || rf_write_address[0] != stage_rd[2])
          $error("fifo_to_register: symbol for r%0d released in cycle %0d not written in cycle %0d", stage_rd[2],
                 stage_release[2], cycle);
        judge(stage_wait_start[2], stage_release[2], cycle);
      end

      for (int stage = 2; stage > 0; stage--) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_wait_start[stage] <= stage_wait_start[stage - 1];
        stage_release[stage] <= stage_release[stage - 1];
        stage_rd[stage] <= stage_rd[stage - 1];
      end
      stage_valid[0] <= symbol_release && waiting && held_last;
      stage_wait_start[0] <= wait_start;
      stage_release[0] <= cycle;
      stage_rd[0] <= field_d[0];

      // the bundle in d is the same next cycle only while it holds
      if (stays && held_on_bits) begin
        if (!waiting) wait_start <= cycle;
        waiting <= 1'b1;
        held_last <= 1'b1;
      end else if (stays) begin
        held_last <= 1'b0;
      end else begin
        waiting <= 1'b0;
        held_last <= 1'b0;
      end

      cycle <= cycle + 1;
    end
  end

endmodule

bind jvld_packet fifo_latency_read_probe u_fifo_latency_read_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .fifo_read_enable (fifo_read_enable),
  .take_pending     (take_pending),
  .pk_word_valid    (pk_word_valid),
  .pk_word_ready    (pk_word_ready)
);

bind jvld_decode fifo_latency_checker u_fifo_latency_checker (
  .clk              (clk),
  .rst_n            (rst_n),
  .d_valid          (d_valid),
  .d_bs_op          (d_bs_op),
  .bs_d_ok          (bs_d_ok),
  .d_hold           (d_hold),
  .d_advance        (d_advance),
  .d_bs_value       (d_bs_value),
  .d_we             (d_we),
  .field_d          (field_d),
  .e_redirect       (e_redirect),
  .rf_write_enable  (rf_write_enable),
  .rf_write_address (rf_write_address)
);
