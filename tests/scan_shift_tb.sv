`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int RANDOM_BITS = 64;

  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_stream_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire in_ready;
  wire [63:0] coef_data;
  wire [4:0] coef_block;
  wire coef_last;
  wire coef_valid;
  wire [31:0] hdr_data;
  wire hdr_status;
  wire hdr_valid;

  jambolan_vld dut (
    .in_data(32'd0),
    .in_valid(1'b0),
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
    .clk_core(clk_core),
    .clk_stream(clk_stream),
    .rst_core_n(rst_core_n),
    .rst_stream_n(rst_stream_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int checked [CHAINS];
  logic [15:0] drive_state [CHAINS];
  logic [15:0] expect_state [CHAINS];
  int span;

  // the pattern of one chain: a fill of zeros, a walking one placed by
  // chain, a fill of ones, a pseudo-random run that no other chain shares
  // and ones again, which the output gates must hold off once test_mode falls
  function automatic logic [15:0] seed(int chain);
    return 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
  endfunction

  function automatic bit is_random(int index);
    return index >= 3 * span && index < 4 * span + RANDOM_BITS;
  endfunction

  function automatic bit pattern(int chain, int index, logic [15:0] state);
    if (index < span)
      return 1'b0;
    if (index < 2 * span)
      return index == span + chain;
    if (index < 3 * span)
      return 1'b1;
    if (is_random(index))
      return state[0];
    return 1'b1;
  endfunction

  function automatic logic [15:0] step(logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // every SRAM enable at each rising edge of the shift: a macro that is
  // enabled while scan_en is high reads, and can write with shifted data
  localparam int ENABLES = 8;
  int enabled_edges [ENABLES];
  wire [ENABLES-1:0] sram_enable = {
`ifdef PROGRAM_BANKS_1024X64
    dut.\u_fetch.u_bank0.g_1024x64.u_macro .A_MEN,
    dut.\u_fetch.u_bank1.g_1024x64.u_macro .A_MEN,
`else
    dut.\u_fetch.u_bank0.g_512x64.u_macro .A_MEN,
    dut.\u_fetch.u_bank1.g_512x64.u_macro .A_MEN,
`endif
    dut.\u_lsu.u_count.g_256x64.u_macro .A_MEN,
    dut.\u_lsu.u_param.g_256x32.u_macro .A_MEN,
    dut.\u_coef_asm.g_bank[0].u_bank.g_256x64.u_macro .A_MEN,
    dut.\u_coef_asm.g_bank[1].u_bank.g_256x64.u_macro .A_MEN,
    dut.\u_fifo.g_512x32.u_macro .A_MEN,
    dut.\u_fifo.g_512x32.u_macro .B_MEN
  };
  localparam string ENABLE_NAMES [ENABLES] = '{"program bank 0 A_MEN", "program bank 1 A_MEN",
    "nonzero counts A_MEN", "parameters A_MEN", "coefficient bank 0 A_MEN", "coefficient bank 1 A_MEN",
    "FIFO A_MEN", "FIFO B_MEN"};

  task automatic tick();
    #(PERIOD / 2);
    for (int pin = 0; pin < ENABLES; pin++)
      if (scan_en && sram_enable[ENABLES - 1 - pin] !== 1'b0)
        enabled_edges[pin]++;
    clk_core = 1'b1;
    clk_stream = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
    clk_stream = 1'b0;
  endtask

  initial begin
    int chains;
    int longest;
    int total;
    int failed;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "the netlist's chain count is missing or is not %0d", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity))
        $fatal(1, "no length or polarity for chain %0d", chain);
      length[chain] = flops;
      invert[chain] = polarity[0];
      if (length[chain] > longest)
        longest = length[chain];
    end

    span = longest + CHAINS + 2;
    total = 4 * span + RANDOM_BITS + longest + 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive_state[chain] = seed(chain);
      expect_state[chain] = seed(chain);
      first_mismatch[chain] = -1;
    end

    // shift: at each cycle the output shows the bit driven length cycles ago
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          int index;
          logic expected;
          index = cycle - length[chain];
          expected = pattern(chain, index, expect_state[chain]) ^ invert[chain];
          if (is_random(index))
            expect_state[chain] = step(expect_state[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            if (mismatches[chain] < 3)
              $display("chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle, drive_state[chain]);
        if (is_random(cycle))
          drive_state[chain] = step(drive_state[chain]);
      end
      tick();
    end

    // outputs are gated off outside test mode
    test_mode = 1'b0;
    #(PERIOD / 4);
    if (scan_out !== '0)
      $error("scan_out is %b with test_mode low", scan_out);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("chain %0d: no length from the netlist, FAIL", chain);
        failed++;
      end else if (mismatches[chain] || checked[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d, FAIL", chain, length[chain],
                 mismatches[chain], checked[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits, pass", chain, length[chain], checked[chain]);
      end
    end
    for (int pin = 0; pin < ENABLES; pin++) begin
      if (enabled_edges[pin]) begin
        $display("sram enable %s: not low at %0d of %0d shift edges, FAIL", ENABLE_NAMES[pin], enabled_edges[pin], total);
        failed++;
      end else begin
        $display("sram enable %s: low at all %0d shift edges, pass", ENABLE_NAMES[pin], total);
      end
    end
    if (failed)
      $fatal(1, "scan shift failed on %0d of %0d chains and enables", failed, CHAINS + ENABLES);
    if (scan_out !== '0)
      $fatal(1, "scan outputs not gated");
    $display("scan shift passed on %0d chains in %0d cycles", CHAINS, total);
    $finish;
  end

endmodule
