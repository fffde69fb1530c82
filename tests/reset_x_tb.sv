`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real STREAM_PERIOD = 10.0;
  localparam real STREAM_PHASE = 3.217;

  // resets are low from time 0; outputs are checked once every flop has seen
  // at least three edges of its clock in reset
  localparam real CHECK_FROM = 40.0;
  localparam real RELEASE = 203.1;
  localparam real LATER = 157.3;
  localparam real RUN_END = 6000.0;
  localparam int ORDERS = 3;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;

  initial $timeformat(-9, 3, " ns", 0);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(STREAM_PHASE);
    forever #(STREAM_PERIOD / 2) clk_stream = ~clk_stream;
  end

  function automatic real core_release(int order);
    return order == 2 ? RELEASE + LATER : RELEASE;
  endfunction

  function automatic real stream_release(int order);
    return order == 1 ? RELEASE + LATER : RELEASE;
  endfunction

  function automatic string order_name(int order);
    case (order)
      0: return "together";
      1: return "core first";
      default: return "stream first";
    endcase
  endfunction

  int unknowns [ORDERS];
  int high_in_reset [ORDERS];
  int samples [ORDERS];
  bit ready_seen [ORDERS];

  for (genvar order = 0; order < ORDERS; order++) begin : g_order

    logic rst_core_n = 1'b0;
    logic rst_stream_n = 1'b0;

    logic [31:0] in_data = '0;
    logic in_valid = 1'b0;
    logic coef_ready = 1'b1;
    logic hdr_ready = 1'b1;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;

    logic in_ready;
    logic [63:0] coef_data;
    logic [4:0] coef_block;
    logic coef_last;
    logic coef_valid;
    logic [31:0] hdr_data;
    logic hdr_status;
    logic hdr_valid;
    logic [7:0] scan_out;

    jambolan_vld dut (
      .in_data(in_data),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .coef_data(coef_data),
      .coef_block(coef_block),
      .coef_last(coef_last),
      .coef_valid(coef_valid),
      .coef_ready(coef_ready),
      .hdr_data(hdr_data),
      .hdr_status(hdr_status),
      .hdr_valid(hdr_valid),
      .hdr_ready(hdr_ready),
      .clk_core(clk_core),
      .clk_stream(clk_stream),
      .rst_core_n(rst_core_n),
      .rst_stream_n(rst_stream_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );

    initial begin
      #(core_release(order));
      rst_core_n = 1'b1;
    end

    initial begin
      #(stream_release(order));
      rst_stream_n = 1'b1;
    end

    function automatic void check(string port, logic [7:0] value, int width, bit in_reset, bit must_fall);
      string text = $sformatf("%b", value);
      text = text.substr(8 - width, 7);
      samples[order]++;
      if ($isunknown(value)) begin
        unknowns[order]++;
        if (unknowns[order] <= REPORT_LIMIT)
          $error("%s: %s is %s at %t", order_name(order), port, text, $realtime);
      end else if (in_reset && must_fall && value != '0) begin
        high_in_reset[order]++;
        if (high_in_reset[order] <= REPORT_LIMIT)
          $error("%s: %s is %s in reset at %t", order_name(order), port, text, $realtime);
      end
    endfunction

    // the stream side, on both edges
    always @(clk_stream) begin
      if ($realtime >= CHECK_FROM) begin
        check("in_ready", 8'(in_ready), 1, !(rst_core_n && rst_stream_n), 1'b1);
        if (in_ready === 1'b1)
          ready_seen[order] = 1'b1;
      end
    end

    // the core side, on both edges
    always @(clk_core) begin
      if ($realtime >= CHECK_FROM) begin
        check("coef_valid", 8'(coef_valid), 1, !(rst_core_n && rst_stream_n), 1'b1);
        check("coef_last", 8'(coef_last), 1, 1'b0, 1'b0);
        check("hdr_valid", 8'(hdr_valid), 1, !(rst_core_n && rst_stream_n), 1'b1);
        check("hdr_status", 8'(hdr_status), 1, 1'b0, 1'b0);
        check("scan_out", scan_out, 8, 1'b0, 1'b0);
      end
    end

  end

  // summary
  initial begin
    int failed;

    #(RUN_END);
    failed = 0;
    for (int order = 0; order < ORDERS; order++) begin
      if (!ready_seen[order]) begin
        $error("%s: in_ready never rose after the release", order_name(order));
      end
      $display("reset order %s: %0d samples, %0d unknown, %0d high in reset, %s",
               order_name(order), samples[order], unknowns[order], high_in_reset[order],
               (unknowns[order] || high_in_reset[order] || !ready_seen[order] || !samples[order]) ? "FAIL" : "pass");
      if (unknowns[order] || high_in_reset[order] || !ready_seen[order] || !samples[order])
        failed++;
    end
    if (failed)
      $fatal(1, "reset check failed in %0d of %0d orders", failed, ORDERS);
    $display("reset check passed in %0d orders", ORDERS);
    $finish;
  end

endmodule
