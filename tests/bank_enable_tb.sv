`timescale 1ns/1ps

module bank_enable_tb;

  localparam int WORDS = 8192;
  localparam real DRIVE_DELAY = 0.8;
  localparam longint CYCLE_BOUND = 200000;

  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_stream_n = 1'b0;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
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
    .clk_core(clk_core),
    .clk_stream(clk_stream),
    .rst_core_n(rst_core_n),
    .rst_stream_n(rst_stream_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .coef_data(coef_data),
    .coef_block(coef_block),
    .coef_last(coef_last),
    .coef_valid(coef_valid),
    .coef_ready(1'b1),
    .hdr_data(hdr_data),
    .hdr_status(hdr_status),
    .hdr_valid(hdr_valid),
    .hdr_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  string case_name = "tb_banks";
  real core_period = 8.474;
  logic [31:0] count_memory [4];
  logic [31:0] stream_memory [WORDS];
  logic [35:0] hdr_memory [WORDS];
  int stream_words;
  int hdr_words;
  int hdr_seen = 0;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #3.217;
    forever #5.0 clk_stream = ~clk_stream;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // header words against the model
  always @(posedge clk_core) begin
    if (rst_core_n && hdr_valid === 1'b1) begin
      if (hdr_seen >= hdr_words) fail($sformatf("header word %08h with none expected", hdr_data));
      else if ({3'd0, hdr_status, hdr_data} !== hdr_memory[hdr_seen])
        fail($sformatf("header word %0d is %0d:%08h, expected %09h", hdr_seen, hdr_status, hdr_data,
                       hdr_memory[hdr_seen]));
      hdr_seen++;
    end
    if (rst_core_n && coef_valid === 1'b1) fail($sformatf("coefficient word %016h with none expected", coef_data));
  end

  task automatic send_stream();
    int index = 0;
    @(posedge clk_stream);
    while (index < stream_words) begin
      #(DRIVE_DELAY);
      in_data = stream_memory[index];
      in_valid = 1'b1;
      @(posedge clk_stream);
      while (in_ready !== 1'b1) @(posedge clk_stream);
      index++;
    end
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  function automatic void report_case(string name, int seen);
    $display("case %s: seen %0d", name, seen);
    if (seen == 0) fail($sformatf("case %s never seen", name));
  endfunction

  initial begin
    string directory;
    void'($value$plusargs("case=%s", case_name));
    directory = {"tests/cases/", case_name, "/"};
    $readmemh({directory, "count.hex"}, count_memory);
    stream_words = int'(count_memory[0]);
    hdr_words = int'(count_memory[1]);
    if ($isunknown(count_memory[0]) || stream_words > WORDS || hdr_words > WORDS || hdr_words == 0) begin
      fail($sformatf("case %s: no usable count.hex", case_name));
      $display("BENCH FAIL");
      $finish(0);
    end
    $readmemh({directory, "stream.hex"}, stream_memory);
    $readmemh({directory, "hdr.hex"}, hdr_memory);
    $display("case %s: %0d stream words, %0d header words", case_name, stream_words, hdr_words);

    #100.0;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    send_stream();
    while (hdr_seen < hdr_words && cycle < CYCLE_BOUND) @(posedge clk_core);
    if (hdr_seen < hdr_words) fail($sformatf("%0d of %0d header words after %0d cycles", hdr_seen, hdr_words, cycle));
    repeat (200) @(posedge clk_core);
    if (dut.u_fetch.core_halted !== 1'b1) fail("core not halted at the end");

    if (!bank_enable_pkg::fetch_bound || !bank_enable_pkg::decode_bound) fail("bank enable checker not bound");
    report_case("hold_bank0_last", bank_enable_pkg::hold_bank0_last);
    report_case("hold_bank1_last", bank_enable_pkg::hold_bank1_last);
    report_case("loop_back", bank_enable_pkg::loop_back);
    report_case("branch_cross", bank_enable_pkg::branch_cross);
    report_case("jump_cross", bank_enable_pkg::jump_cross);
    report_case("write_bank0", bank_enable_pkg::write_bank0);
    report_case("write_bank1", bank_enable_pkg::write_bank1);
    $display("summary: case %s errors %0d hdr %0d cycles %0d", case_name, errors, hdr_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
