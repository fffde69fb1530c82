`timescale 1ns/1ps

module jambolan_vld_tb;

  localparam int MEMORY_WORDS = 1 << 18;
  localparam bit [7:0] SYNC_CODE = 8'hA5;
  localparam int T_BITS = 1;
  localparam int T_PROG = 2;
  localparam int T_LOOP = 3;
  localparam int T_TASK = 4;
  localparam int T_STATUS = 5;
  localparam int T_START = 6;
  localparam bit [31:0] HALT_SLOT = 32'hC800_0000;

  // inputs change 0.8 ns after the clock edge, since inputs changed at the edge race
  // the design's gated clocks in verilator and reach some flip-flops a cycle early.
  localparam real DRIVE_DELAY = 0.8;

  // ports
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic rst_core_n;
  logic rst_stream_n;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] coef_data;
  logic [4:0] coef_block;
  logic coef_last;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [31:0] hdr_data;
  logic hdr_status;
  logic hdr_valid;
  logic hdr_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .coef_ready(coef_ready),
    .hdr_data(hdr_data),
    .hdr_status(hdr_status),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.474;
  real stream_period = 10.0;
  real stream_phase = 3.217;
  bit configured = 1'b0;
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks
  initial begin
    wait (configured);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (configured);
    #(stream_phase);
    forever begin
      clk_stream = 1'b1;
      #(stream_period / 2.0);
      clk_stream = 1'b0;
      #(stream_period / 2.0);
    end
  end

  longint core_cycle = 0;
  realtime core_edge = 0.0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge = $realtime;
  end

  // errors and end of run
  int errors = 0;
  int total_hdr = 0;
  int total_coef = 0;
  int total_status = 0;
  int total_accepted = 0;
  int total_resets = 0;
  int count_noise = 0;
  int count_inside_status = 0;
  int count_waits = 0;
  int count_swaps = 0;
  int count_length_errors = 0;
  int count_empty_bits = 0;
  bit run_over = 1'b0;

  // fifo-to-register checker, bound to the units only where the build adds it
  function automatic void report_latency();
    bit read_side = fifo_latency_pkg::read_side_bound;
    bit core_side = fifo_latency_pkg::core_side_bound;
    if (!read_side && !core_side) begin
      $display("fifo_to_register latency: not bound in this build");
      return;
    end
    if (!read_side || !core_side) begin
      fail($sformatf("fifo_to_register latency: bound on one side only (read %0d, core %0d)", read_side, core_side));
      return;
    end
    $display("fifo_to_register latency: %0d symbols after a wait for a word, worst %0d cycles, %0d above the bound, %0d holds on bits ended without a word",
             fifo_latency_pkg::paired, fifo_latency_pkg::worst, fifo_latency_pkg::over, fifo_latency_pkg::unpaired);
    if (fifo_latency_pkg::over > 0) fail("fifo_to_register latency above the bound");
    if (fifo_latency_pkg::paired > 0) $display("FIGURE fifo_to_register_cycles %0d", fifo_latency_pkg::worst);
  endfunction

  task automatic end_run();
    run_over = 1'b1;
    $display("summary: test %s seed %0d errors %0d hdr %0d coef %0d status %0d words_in %0d resets %0d unchecked %0d %0d",
             test_name, seed, errors, total_hdr, total_coef, total_status, total_accepted, total_resets, discarded_hdr,
             discarded_coef);
    $display("stimulus: noise %0d, status inside slices %0d (held %0d), configuration swaps %0d, length errors %0d, empty bits packets %0d, slow NAL units %0d",
             count_noise, count_inside_status, count_waits, count_swaps, count_length_errors, count_empty_bits, count_starved);
    report_latency();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  always @(posedge clk_core) if (errors >= 20 && !run_over) end_run();

  // case files
  class packet;
    bit [31:0] head;
    bit [31:0] body[$];
    int idle;
    int nal;
  endclass

  class case_data;
    string name;
    packet packets[$];
    int trailing_idle;
    bit [31:0] hdr[$];
    bit [70:0] coef[$];
    int mbs;
    bit split_ok;
    int nal_first[$];
    int nal_last[$];
    int nal_kind[$];
    int nal_hdr_first[$];
    int nal_hdr_count[$];
    int nal_coef_first[$];
    int nal_coef_count[$];
    int nal_mbs[$];
    bit nal_clean[$];
    int prog_max;
    bit has_status;
    bit [31:0] status_word;
  endclass

  logic [31:0] stream_memory [MEMORY_WORDS];
  logic [35:0] hdr_memory [MEMORY_WORDS];
  logic [71:0] coef_memory [MEMORY_WORDS];
  logic [31:0] count_memory [4];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int packet_type(bit [31:0] head);
    return int'(head[23:20]);
  endfunction

  function automatic bit [31:0] header(int kind, int argument, int length);
    return {SYNC_CODE, 4'(kind), 12'(argument), 8'(length)};
  endfunction

  function automatic case_data load_case(string name);
    case_data c = new();
    string directory = {"tests/cases/", name, "/"};
    int stream_words;
    int hdr_words;
    int coef_words;
    int index;
    int idle;
    int open_nal;
    int position;
    c.name = name;
    c.split_ok = 1'b0;
    c.prog_max = -1;
    if (!file_exists({directory, "count.hex"}) || !file_exists({directory, "stream.hex"}) ||
        !file_exists({directory, "hdr.hex"}) || !file_exists({directory, "coef.hex"})) begin
      fail($sformatf("case %s is missing files", name));
      return null;
    end
    $readmemh({directory, "count.hex"}, count_memory);
    stream_words = int'(count_memory[0]);
    hdr_words = int'(count_memory[1]);
    coef_words = int'(count_memory[2]);
    c.mbs = int'(count_memory[3]);
    if (stream_words > MEMORY_WORDS || hdr_words > MEMORY_WORDS || coef_words > MEMORY_WORDS) begin
      fail($sformatf("case %s is larger than the bench memories", name));
      return null;
    end
    $readmemh({directory, "stream.hex"}, stream_memory);
    if (hdr_words > 0) $readmemh({directory, "hdr.hex"}, hdr_memory);
    if (coef_words > 0) $readmemh({directory, "coef.hex"}, coef_memory);
    c.has_status = file_exists({directory, "status.hex"});
    if (c.has_status) begin
      $readmemh({directory, "status.hex"}, count_memory);
      c.status_word = count_memory[0];
    end
    for (int i = 0; i < hdr_words; i++) begin
      if ($isunknown(hdr_memory[i]) || hdr_memory[i][32]) begin
        fail($sformatf("case %s hdr line %0d is unknown or a status word", name, i));
        return null;
      end
      c.hdr.push_back(hdr_memory[i][31:0]);
    end
    for (int i = 0; i < coef_words; i++) begin
      if ($isunknown(coef_memory[i])) begin
        fail($sformatf("case %s coef line %0d is unknown", name, i));
        return null;
      end
      c.coef.push_back(coef_memory[i][70:0]);
    end

    // packets
    index = 0;
    idle = 0;
    open_nal = -1;
    while (index < stream_words) begin
      packet p;
      bit [31:0] word = stream_memory[index];
      index++;
      if ($isunknown(word)) begin
        fail($sformatf("case %s stream word %0d is unknown", name, index - 1));
        return null;
      end
      if (word == 0) begin
        idle++;
        continue;
      end
      if (word[31:24] != SYNC_CODE || packet_type(word) < T_BITS || packet_type(word) > T_START) begin
        fail($sformatf("case %s stream word %0d is not a packet header: %08h", name, index - 1, word));
        return null;
      end
      p = new();
      p.head = word;
      p.idle = idle;
      p.nal = -1;
      idle = 0;
      for (int k = 0; k < int'(word[7:0]); k++) p.body.push_back(stream_memory[index + k]);
      index += int'(word[7:0]);
      if (packet_type(word) == T_BITS) begin
        if (open_nal < 0) begin
          open_nal = c.nal_first.size();
          c.nal_first.push_back(c.packets.size());
          c.nal_last.push_back(-1);
          c.nal_kind.push_back(-1);
        end
        p.nal = open_nal;
        if (c.nal_kind[open_nal] < 0 && p.body.size() > 0) c.nal_kind[open_nal] = int'(p.body[0][28:24]);
        if (word[19]) begin
          c.nal_last[open_nal] = c.packets.size();
          open_nal = -1;
        end
      end
      if (packet_type(word) == T_PROG) begin
        int top = int'(word[17:8]) + int'(word[7:0]) / 2 - 1;
        if (top > c.prog_max) c.prog_max = top;
      end
      c.packets.push_back(p);
    end
    c.trailing_idle = idle;
    if (open_nal >= 0) begin
      fail($sformatf("case %s ends inside a NAL unit", name));
      return null;
    end

    // expected words per nal unit
    position = 0;
    c.split_ok = 1'b1;
    foreach (c.nal_first[n]) begin
      int first = position;
      int coef_count = 0;
      int mbs = 0;
      bit clean = 1'b0;
      if (c.nal_kind[n] == 1 || c.nal_kind[n] == 5) begin
        while (position < c.hdr.size()) begin
          bit [7:0] tag = c.hdr[position][31:24];
          if (tag == 8'h1F) coef_count += 4 * int'(c.hdr[position][23:0]);
          position++;
          if (tag == 8'h0F) begin
            mbs = int'(c.hdr[position - 1][23:0]);
            clean = 1'b1;
            break;
          end
          if (tag == 8'h0E) break;
        end
      end else begin
        while (position < c.hdr.size() && c.hdr[position][31:24] == 8'h0E) position++;
      end
      c.nal_hdr_first.push_back(first);
      c.nal_hdr_count.push_back(position - first);
      c.nal_coef_count.push_back(coef_count);
      c.nal_mbs.push_back(mbs);
      c.nal_clean.push_back(clean);
    end
    position = 0;
    foreach (c.nal_coef_count[n]) begin
      c.nal_coef_first.push_back(position);
      position += c.nal_coef_count[n];
    end
    if (c.nal_hdr_count.size() == 0 ||
        c.nal_hdr_first[$] + c.nal_hdr_count[$] != c.hdr.size() || position != c.coef.size()) begin
      c.split_ok = 1'b0;
    end
    $display("case %s: %0d stream words, %0d packets, %0d NAL units, %0d hdr, %0d coef, %0d macroblocks, split %0d",
             name, stream_words, c.packets.size(), c.nal_first.size(), c.hdr.size(), c.coef.size(), c.mbs,
             c.split_ok);
    return c;
  endfunction

  // expected output
  typedef struct packed {
    logic barrier;
    logic [31:0] word;
  } hdr_item_t;

  typedef struct packed {
    logic barrier;
    logic [70:0] word;
  } coef_item_t;

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] mask;
    int min_position;
    int max_position;
    logic add_junk;
    logic [1:0] length_pair;
  } status_item_t;

  hdr_item_t expected_hdr[$];
  coef_item_t expected_coef[$];
  status_item_t expected_status[$];

  bit measuring = 1'b0;
  longint latency_max = 0;
  longint latency_min = 1000000;
  int latency_count = 0;
  int hdr_position = 0;
  int build_position = 0;
  int build_coef_position = 0;
  int coef_position = 0;
  int status_seen = 0;
  int status_pushed = 0;
  int junk_words = 0;
  bit junk_counting = 1'b0;
  bit pair_length_seen;
  int discarded_hdr = 0;
  int discarded_coef = 0;
  longint first_slice_cycle = -1;
  longint last_slice_cycle = -1;
  longint last_output_cycle = 0;
  longint last_accept_cycle = 0;

  // parser state in status replies
  localparam int CORE_HALTED = 0;
  localparam int CORE_RUNNING = 1;
  localparam int CORE_SYNC = 2;
  int core_state = CORE_HALTED;
  int pending_discards = 0;
  bit pending_length = 1'b0;
  bit pending_bitstream = 1'b0;

  function automatic void new_epoch();
    expected_hdr.delete();
    expected_coef.delete();
    expected_status.delete();
    hdr_position = 0;
    build_position = 0;
    coef_position = 0;
    build_coef_position = 0;
    status_seen = 0;
    status_pushed = 0;
    core_state = CORE_HALTED;
    pending_discards = 0;
    pending_length = 1'b0;
    pending_bitstream = 1'b0;
  endfunction

  function automatic void expect_nal(case_data c, int n);
    hdr_item_t h;
    coef_item_t k;
    for (int i = 0; i < c.nal_hdr_count[n]; i++) begin
      h.barrier = 1'b0;
      h.word = c.hdr[c.nal_hdr_first[n] + i];
      expected_hdr.push_back(h);
    end
    for (int i = 0; i < c.nal_coef_count[n]; i++) begin
      k.barrier = 1'b0;
      k.word = c.coef[c.nal_coef_first[n] + i];
      expected_coef.push_back(k);
    end
    build_position += c.nal_hdr_count[n];
    build_coef_position += c.nal_coef_count[n];
  endfunction

  function automatic void expect_everything(case_data c);
    hdr_item_t h;
    coef_item_t k;
    foreach (c.hdr[i]) begin
      h.barrier = 1'b0;
      h.word = c.hdr[i];
      expected_hdr.push_back(h);
    end
    foreach (c.coef[i]) begin
      k.barrier = 1'b0;
      k.word = c.coef[i];
      expected_coef.push_back(k);
    end
    build_position += c.hdr.size();
    build_coef_position += c.coef.size();
  endfunction

  function automatic void expect_barrier();
    hdr_item_t h;
    coef_item_t k;
    h.barrier = 1'b1;
    h.word = '0;
    k.barrier = 1'b1;
    k.word = '0;
    expected_hdr.push_back(h);
    expected_coef.push_back(k);
  endfunction

  function automatic void expect_reply(int min_position, int max_position, bit halted, bit waiting,
                                       bit add_junk = 1'b0, bit [1:0] length_pair = 2'd0);
    status_item_t s;
    int discards = pending_discards > 65535 ? 65535 : pending_discards;
    s.word = {pending_bitstream, 1'b0, pending_length, halted, waiting, 11'd0, 16'(discards)};
    s.mask = '1;
    if (length_pair != 0) s.mask[29] = 1'b0;
    s.min_position = min_position;
    s.max_position = max_position;
    s.add_junk = add_junk;
    s.length_pair = length_pair;
    expected_status.push_back(s);
    status_pushed++;
    pending_discards = 0;
    pending_length = 1'b0;
    pending_bitstream = 1'b0;
  endfunction

  function automatic void expect_reply_word(bit [31:0] word);
    status_item_t s;
    s.word = word;
    s.mask = '1;
    s.min_position = build_position;
    s.max_position = build_position;
    s.add_junk = 1'b0;
    s.length_pair = 2'd0;
    expected_status.push_back(s);
    status_pushed++;
  endfunction

  // output checks
  function automatic void check_hdr(bit [31:0] data, bit status);
    total_hdr++;
    last_output_cycle = core_cycle;
    if (status) begin
      status_item_t s;
      bit [31:0] expected;
      total_status++;
      if (expected_status.size() == 0) begin
        fail($sformatf("status reply %08h with none expected", data));
        return;
      end
      s = expected_status.pop_front();
      status_seen++;
      expected = s.word;
      if (s.add_junk) expected[15:0] = 16'((int'(expected[15:0]) + junk_words) > 65535 ? 65535
                                           : int'(expected[15:0]) + junk_words);
      if ((data & s.mask) !== (expected & s.mask))
        fail($sformatf("status reply %0d is %08h, expected %08h (mask %08h)", status_seen, data, expected, s.mask));
      if (s.length_pair == 2'd1) pair_length_seen = data[29];
      if (s.length_pair == 2'd2 && (pair_length_seen ^ data[29]) != 1'b1)
        fail("length error of a status packet with payload reported twice or never");
      if (s.min_position >= 0 && (hdr_position < s.min_position || hdr_position > s.max_position))
        fail($sformatf("status reply %0d after %0d header words, expected %0d to %0d", status_seen, hdr_position,
                       s.min_position, s.max_position));
      return;
    end
    if (expected_hdr.size() == 0) begin
      fail($sformatf("header word %08h with none expected", data));
      return;
    end
    if (expected_hdr[0].barrier) begin
      discarded_hdr++;
      return;
    end
    if (data !== expected_hdr[0].word)
      fail($sformatf("header word %0d is %08h, expected %08h", hdr_position, data, expected_hdr[0].word));
    void'(expected_hdr.pop_front());
    hdr_position++;
    if (measuring) begin
      longint delay = core_cycle - last_accept_cycle;
      if (delay > latency_max) latency_max = delay;
      if (delay < latency_min) latency_min = delay;
      latency_count++;
    end
    if (data[31:24] == 8'h01 && first_slice_cycle < 0) first_slice_cycle = core_cycle;
    if (data[31:24] == 8'h0F) last_slice_cycle = core_cycle;
  endfunction

  function automatic void check_coef(bit [70:0] word);
    total_coef++;
    last_output_cycle = core_cycle;
    if (expected_coef.size() == 0) begin
      fail($sformatf("coefficient word %018h with none expected", word));
      return;
    end
    if (expected_coef[0].barrier) begin
      discarded_coef++;
      return;
    end
    if (word !== expected_coef[0].word)
      fail($sformatf("coefficient word %0d is %018h, expected %018h", coef_position, word, expected_coef[0].word));
    void'(expected_coef.pop_front());
    coef_position++;
  endfunction

  // output side
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int hdr_window = 0;
  int coef_window = 0;
  bit checking = 1'b0;
  wire both_released = rst_core_n && rst_stream_n;
  int core_release_edges = 0;
  logic next_hdr_ready;
  logic next_coef_ready;

  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown({hdr_valid, coef_valid})) fail("hdr_valid or coef_valid unknown");
      if (!both_released || core_release_edges < 2) begin
        if (hdr_valid && hdr_ready) fail("header transfer during reset");
        if (coef_valid && coef_ready) fail("coefficient transfer during reset");
      end else begin
        if (hdr_valid === 1'b1 && hdr_ready) check_hdr(hdr_data, hdr_status);
        if (coef_valid === 1'b1 && coef_ready) check_coef({coef_last, coef_block, coef_data});
      end
    end
    core_release_edges <= both_released ? (core_release_edges < 1000 ? core_release_edges + 1 : 1000) : 0;
    next_hdr_ready = hdr_ready;
    next_coef_ready = coef_ready;

    case (ready_mode)
      READY_ALWAYS: begin
        next_hdr_ready = 1'b1;
        next_coef_ready = 1'b1;
      end
      READY_RANDOM: begin
        next_hdr_ready = chance(ready_percent);
        next_coef_ready = chance(ready_percent);
      end
      READY_STALL: begin
        if (hdr_window == 0) begin
          next_hdr_ready = !hdr_ready;
          hdr_window = hdr_ready ? random_range(100, 1500) : random_range(50, 500);
        end else hdr_window--;
        if (coef_window == 0) begin
          next_coef_ready = !coef_ready;
          coef_window = coef_ready ? random_range(100, 1500) : random_range(50, 500);
        end else coef_window--;
      end
      default: begin
        next_hdr_ready = chance(30);
        next_coef_ready = chance(30);
      end
    endcase
    #(DRIVE_DELAY);
    hdr_ready = next_hdr_ready;
    coef_ready = next_coef_ready;
  end

  // output stability
  hdr_held: assert property (@(posedge clk_core) disable iff (!both_released || !checking)
    hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr_data) && $stable(hdr_status))
    else fail("header word changed or withdrawn while waiting for hdr_ready");

  coef_held: assert property (@(posedge clk_core) disable iff (!both_released || !checking)
    coef_valid && !coef_ready |=> coef_valid && $stable(coef_data) && $stable(coef_block) && $stable(coef_last))
    else fail("coefficient word changed or withdrawn while waiting for coef_ready");

  // in_ready around reset
  int stream_release_edges = 1000;
  int full_edges = 0;
  int longest_full = 0;

  always @(posedge clk_stream) begin
    if (checking) begin
      if ($isunknown(in_ready)) fail("in_ready unknown");
      if (!both_released) begin
        if (in_ready !== 1'b0) fail("in_ready high during reset");
      end else if (!test_mode && stream_release_edges < 3) begin
        if (in_ready !== 1'b0) fail($sformatf("in_ready high at edge %0d after reset release", stream_release_edges + 1));
      end else if (!test_mode && stream_release_edges == 3) begin
        if (in_ready !== 1'b1) fail("in_ready still low at the fourth edge after reset release");
      end
    end
    stream_release_edges <= both_released ? (stream_release_edges < 1000 ? stream_release_edges + 1 : 1000) : 0;
    if (both_released && in_valid && !in_ready) full_edges <= full_edges + 1;
    else full_edges <= 0;
    if (full_edges > longest_full) longest_full <= full_edges;
  end

  always @(negedge rst_core_n or negedge rst_stream_n) begin
    if (checking) begin
      #0.5;
      if (in_ready !== 1'b0) fail("in_ready not low 0.5 ns after reset assertion");
    end
  end

  // input side
  localparam int S_WORD = 0;
  localparam int S_WAIT_STATUS = 1;
  localparam int S_WAIT_CYCLES = 2;
  localparam int S_RELEASE = 3;
  localparam int S_DRAIN_HDR = 4;
  localparam int S_JUNK_END = 5;
  localparam int S_RANDOM = 6;
  localparam int S_READY = 7;
  localparam int S_MEASURE = 8;
  localparam int S_DRAIN_COEF = 9;
  localparam int S_CHECK_HDR = 10;
  localparam int S_FILL_MARK = 11;

  typedef struct packed {
    logic [3:0] kind;
    logic [31:0] value;
  } source_item_t;

  source_item_t source_queue[$];
  bit source_freeze = 1'b0;
  bit source_holding = 1'b0;
  int gap_percent = 0;
  int wait_left = 0;
  int phase_accepted = 0;
  int random_left = 0;
  int words_queued = 0;

  // fifo full with nothing read
  localparam int FIFO_WORDS = 512;
  localparam int FULL_LOW_EDGES = 100;

  typedef struct {
    int expected;
    int header_index;
  } fill_plan_t;

  fill_plan_t fill_plans[$];
  fill_plan_t fill_plan;
  bit fill_counting = 1'b0;
  int fill_taken = 0;
  int fill_low = 0;
  int fills_done = 0;

  function automatic void check_fill();
    int read_pointer = (fill_plan.header_index + 2) % (2 * FIFO_WORDS);
    int write_pointer = (read_pointer + FIFO_WORDS) % (2 * FIFO_WORDS);
    if (in_valid && in_ready === 1'b0) fill_low++;
    else fill_low = 0;
    if (fill_low < FULL_LOW_EDGES) return;
    fill_counting = 1'b0;
    fills_done++;
    $display("fifo full %0d: %0d words taken from the mark, expected %0d, read pointer %0d, write pointer %0d",
             fills_done, fill_taken, fill_plan.expected, read_pointer, write_pointer);
    if (fill_taken != fill_plan.expected)
      fail($sformatf("in_ready took %0d words into a full fifo with nothing read, expected %0d", fill_taken,
                     fill_plan.expected));
  endfunction

  function automatic void send_word(bit [31:0] word);
    source_item_t s;
    words_queued++;
    s.kind = 4'(S_WORD);
    s.value = word;
    source_queue.push_back(s);
  endfunction

  function automatic void send_control(int kind, int value = 0);
    source_item_t s;
    s.kind = 4'(kind);
    s.value = 32'(value);
    source_queue.push_back(s);
  endfunction

  function automatic void send_drain();
    send_control(S_DRAIN_HDR, build_position);
    send_control(S_DRAIN_COEF, build_coef_position);
  endfunction

  function automatic void send_idle(int count);
    for (int i = 0; i < count; i++) send_word(32'h0);
  endfunction

  function automatic void send_packet(bit [31:0] head, bit [31:0] body[$]);
    send_word(head);
    foreach (body[i]) send_word(body[i]);
  endfunction

  function automatic bit drained();
    return (expected_hdr.size() == 0 || expected_hdr[0].barrier) &&
           (expected_coef.size() == 0 || expected_coef[0].barrier);
  endfunction

  initial begin
    logic next_valid;
    logic [31:0] next_data;
    wait (configured);
    forever begin
      @(posedge clk_stream);
      if (source_freeze) continue;
      if (in_valid && in_ready === 1'b1 && both_released) begin
        total_accepted++;
        phase_accepted++;
        last_accept_cycle = core_cycle;
        if (junk_counting && in_data != 0) junk_words++;
        if (fill_counting) fill_taken++;
        source_holding = 1'b0;
      end
      if (fill_counting) check_fill();
      if (source_holding) continue;
      next_valid = 1'b0;
      next_data = in_data;
      while (source_queue.size() > 0) begin
        source_item_t s;
        s = source_queue[0];
        if (s.kind == 4'(S_WORD)) begin
          if (gap_percent > 0 && chance(gap_percent)) break;
          next_data = s.value;
          next_valid = 1'b1;
          source_holding = 1'b1;
          void'(source_queue.pop_front());
          break;
        end else if (s.kind == 4'(S_WAIT_STATUS)) begin
          if (status_seen < int'(s.value)) break;
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_WAIT_CYCLES)) begin
          if (wait_left == 0) wait_left = int'(s.value) + 1;
          wait_left--;
          if (wait_left > 0) break;
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_RELEASE)) begin
          if (expected_hdr.size() == 0 || !expected_hdr[0].barrier ||
              expected_coef.size() == 0 || !expected_coef[0].barrier)
            fail("expected words before a barrier are still missing");
          if (expected_hdr.size() > 0 && expected_hdr[0].barrier) void'(expected_hdr.pop_front());
          if (expected_coef.size() > 0 && expected_coef[0].barrier) void'(expected_coef.pop_front());
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_DRAIN_HDR)) begin
          if (hdr_position < int'(s.value)) break;
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_DRAIN_COEF)) begin
          if (coef_position < int'(s.value)) break;
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_FILL_MARK)) begin
          fill_plan = fill_plans.pop_front();
          fill_counting = 1'b1;
          fill_taken = 0;
          fill_low = 0;
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_CHECK_HDR)) begin
          if (hdr_position < int'(s.value))
            fail($sformatf("%0d header words while the source waits, expected %0d", hdr_position, s.value));
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_READY)) begin
          ready_mode = int'(s.value);
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_MEASURE)) begin
          measuring = s.value[0];
          void'(source_queue.pop_front());
        end else if (s.kind == 4'(S_JUNK_END)) begin
          junk_counting = 1'b0;
          phase_accepted = 0;
          void'(source_queue.pop_front());
        end else begin
          if (random_left == 0) random_left = int'(s.value) + 1;
          random_left--;
          if (random_left > 0) begin
            next_data = chance(20) ? {SYNC_CODE, 24'(random_word())} : random_word();
            next_valid = chance(50);
            break;
          end
          void'(source_queue.pop_front());
        end
      end
      #(DRIVE_DELAY);
      in_valid = next_valid;
      in_data = next_data;
    end
  end

  // stream building
  int noise_percent = 0;
  int status_percent = 0;
  int split_percent = 0;
  int split_max = 40;
  bit odd_lengths = 1'b0;
  bit wait_inside_status = 1'b0;

  function automatic void send_noise();
    int choice = random_range(0, 2);
    bit [31:0] body[$];
    count_noise++;
    if (choice == 0) begin
      send_idle(random_range(1, 4));
    end else if (choice == 1) begin
      bit [7:0] sync = 8'(random_range(1, 255));
      if (sync == SYNC_CODE) sync = 8'h5A;
      send_word({sync, 24'(random_word())});
      pending_discards++;
    end else begin
      int kind = random_range(6, 15);
      int length = random_range(0, 4);
      if (kind == 6) kind = 0;
      for (int i = 0; i < length; i++) body.push_back(chance(50) ? header(T_STATUS, 0, 0) : random_word());
      send_packet(header(kind, random_range(0, 4095), length), body);
      pending_discards++;
    end
  endfunction

  function automatic void maybe_noise();
    while (noise_percent > 0 && chance(noise_percent)) send_noise();
  endfunction

  function automatic void send_status_after_sync();
    bit [31:0] none[$];
    send_packet(header(T_STATUS, 0, 0), none);
    expect_reply(build_position, build_position, core_state == CORE_HALTED, core_state == CORE_SYNC);
  endfunction

  // slow words let the core run out of bits and wait in d
  int starve_percent = 0;
  bit starving = 1'b0;
  int count_starved = 0;

  function automatic void send_bits(bit [31:0] head, bit [31:0] body[$]);
    send_word(head);
    foreach (body[i]) begin
      if (starving) send_control(S_WAIT_CYCLES, random_range(30, 90));
      send_word(body[i]);
    end
  endfunction

  function automatic void send_nal(case_data c, int n, bit inside_status = 1'b0);
    bit [31:0] words[$];
    bit [31:0] none[$];
    int last_valid;
    bit full_words = 1'b1;
    int cuts[$];
    int start;
    int nal_start = build_position;
    starving = starve_percent > 0 && chance(starve_percent);
    if (starving) count_starved++;
    for (int p = c.nal_first[n]; p <= c.nal_last[n]; p++) begin
      if (p < c.nal_last[n] && (packet_type(c.packets[p].head) != T_BITS || c.packets[p].head[12:8] != 0))
        full_words = 1'b0;
    end
    if (!full_words || split_percent == 0 && !inside_status) begin
      for (int p = c.nal_first[n]; p <= c.nal_last[n]; p++) begin
        if (p > c.nal_first[n]) maybe_noise();
        send_idle(c.packets[p].idle);
        send_packet(c.packets[p].head, c.packets[p].body);
      end
    end else begin
      for (int p = c.nal_first[n]; p <= c.nal_last[n]; p++)
        if (packet_type(c.packets[p].head) == T_BITS)
          for (int i = 0; i < c.packets[p].body.size(); i++) words.push_back(c.packets[p].body[i]);
      last_valid = int'(c.packets[c.nal_last[n]].head[12:8]);
      send_idle(c.packets[c.nal_first[n]].idle);

      // packet boundaries
      if (inside_status && words.size() >= 2) cuts.push_back(random_range(1, words.size() > 3 ? 2 : 1));
      start = cuts.size() > 0 ? cuts[0] : 0;
      while (start < words.size()) begin
        int length = chance(split_percent) ? random_range(1, split_max) : 255;
        start += length;
        if (start < words.size()) cuts.push_back(start);
      end
      if (cuts.size() == 0 || cuts[$] != words.size()) cuts.push_back(words.size());

      start = 0;
      foreach (cuts[j]) begin
        bit [31:0] body[$];
        bit last = j == cuts.size() - 1;
        for (int i = start; i < cuts[j]; i++) body.push_back(words[i]);
        if (cuts[j] - start > 255) fail("bits packet too long");
        if (j > 0) begin
          maybe_noise();
          if (split_percent > 0 && chance(10)) begin
            send_packet(header(T_BITS, 0, 0), none);
            count_empty_bits++;
          end
          if (c.nal_clean[n] && c.split_ok && (inside_status && j == 1 || status_percent > 0 && chance(status_percent))) begin
            send_packet(header(T_STATUS, 0, 0), none);
            expect_reply(nal_start, nal_start + c.nal_hdr_count[n] - 1, 1'b0, 1'b0);
            count_inside_status++;
            if (inside_status && j == 1) begin
              send_control(S_WAIT_STATUS, status_pushed);
              count_waits++;
            end
          end
        end
        send_bits(header(T_BITS, last ? (12'h800 | 12'(last_valid)) : 12'h0, body.size()), body);
        start = cuts[j];
      end
    end
    if (c.split_ok) expect_nal(c, n);
    core_state = CORE_SYNC;
  endfunction

  function automatic void send_config(case_data c, int p);
    packet k = c.packets[p];
    bit [31:0] body[$] = k.body;
    int kind = packet_type(k.head);
    bit [31:0] head = k.head;
    if (odd_lengths && (kind == T_PROG || kind == T_LOOP) && body.size() < 255 && chance(30)) begin
      body.push_back(random_word());
      head[7:0] = 8'(body.size());
      pending_length = 1'b1;
      count_length_errors++;
    end
    if (odd_lengths && kind == T_START && chance(50)) begin
      int extra = random_range(1, 3);
      for (int i = 0; i < extra; i++) body.push_back(header(T_STATUS, 0, 0));
      head[7:0] = 8'(body.size());
      pending_length = 1'b1;
      count_length_errors++;
    end
    send_packet(head, body);
    if (kind == T_START) core_state = CORE_RUNNING;
  endfunction

  // garbage configuration between slices
  function automatic void send_config_swap(case_data c);
    bit [31:0] none[$];
    count_swaps++;
    foreach (c.packets[p]) begin
      int kind = packet_type(c.packets[p].head);
      if (kind == T_PROG || kind == T_TASK || kind == T_LOOP) begin
        bit [31:0] body[$];
        for (int i = 0; i < c.packets[p].body.size(); i++) begin
          if (kind == T_PROG) body.push_back(i % 2 == 0 ? HALT_SLOT : 32'h0);
          else if (kind == T_TASK) body.push_back(32'(c.prog_max + 1 + random_range(0, 3)));
          else body.push_back(i % 2 == 0 ? 32'h0 : 32'h1);
        end
        send_packet(c.packets[p].head, body);
      end
    end
    maybe_noise();
    foreach (c.packets[p]) begin
      int kind = packet_type(c.packets[p].head);
      if (kind == T_PROG || kind == T_TASK || kind == T_LOOP) send_packet(c.packets[p].head, c.packets[p].body);
    end
  endfunction

  int swap_percent = 0;
  int repeat_slices = 0;
  bit status_first = 1'b0;
  bit junk_reply = 1'b0;

  function automatic void send_case(case_data c);
    bit [31:0] none[$];
    bit first = 1'b1;
    bit started = 1'b0;
    if (!c.split_ok && (status_percent > 0 || split_percent > 0 || noise_percent > 0 || swap_percent > 0))
      fail($sformatf("case %s does not split into NAL units, so this test cannot run", c.name));
    if (!c.split_ok) expect_everything(c);
    foreach (c.packets[p]) begin
      int kind = packet_type(c.packets[p].head);
      if (kind == T_BITS) begin
        if (c.packets[p].nal >= 0 && c.nal_first[c.packets[p].nal] == p) begin
          int n = c.packets[p].nal;
          if (!first) maybe_noise();
          send_nal(c, n, wait_inside_status && c.nal_clean[n] && chance(50));
          if (c.split_ok && status_percent > 0 && chance(status_percent)) send_status_after_sync();
          if (c.split_ok && swap_percent > 0 && chance(swap_percent) && n + 1 < c.nal_first.size()) send_config_swap(c);
        end
        first = 1'b0;
        continue;
      end
      send_idle(c.packets[p].idle);
      if (!first) maybe_noise();
      send_config(c, p);
      if (kind == T_START) started = 1'b1;
      if (!started && c.split_ok && (status_first && first || status_percent > 0 && chance(status_percent))) begin
        send_packet(header(T_STATUS, 0, 0), none);
        expect_reply(build_position, build_position, core_state == CORE_HALTED, core_state == CORE_SYNC,
                     first && junk_reply);
      end
      if (!started && c.split_ok && odd_lengths && chance(20)) begin
        bit [31:0] body[$];
        if (pending_length) begin
          send_packet(header(T_STATUS, 0, 0), none);
          expect_reply(build_position, build_position, core_state == CORE_HALTED, core_state == CORE_SYNC);
        end
        body.push_back(random_word());
        send_packet(header(T_STATUS, 0, 1), body);
        expect_reply(build_position, build_position, core_state == CORE_HALTED, core_state == CORE_SYNC,
                     1'b0, 2'd1);
        send_packet(header(T_STATUS, 0, 0), none);
        expect_reply(build_position, build_position, core_state == CORE_HALTED, core_state == CORE_SYNC,
                     1'b0, 2'd2);
      end
      first = 1'b0;
    end
    for (int r = 0; r < repeat_slices; r++)
      foreach (c.nal_first[n]) if (c.nal_kind[n] == 1 || c.nal_kind[n] == 5) send_nal(c, n);
    send_idle(c.trailing_idle);
  endfunction

  // slice cut off, then resent
  function automatic void send_cut_slice(case_data c, int n);
    bit [31:0] words[$];
    bit [31:0] body[$];
    bit [31:0] none[$];
    int task_packet = -1;
    for (int p = c.nal_first[n]; p <= c.nal_last[n]; p++)
      for (int i = 0; i < c.packets[p].body.size(); i++) words.push_back(c.packets[p].body[i]);
    for (int i = 0; i < (words.size() + 1) / 2; i++) body.push_back(words[i]);
    foreach (c.packets[p]) if (packet_type(c.packets[p].head) == T_TASK && task_packet < 0) task_packet = p;
    send_packet(header(T_BITS, 0, body.size()), body);
    expect_barrier();
    if (task_packet >= 0) send_packet(c.packets[task_packet].head, c.packets[task_packet].body);
    else send_packet(header(T_TASK, 31, 0), none);
    pending_bitstream = 1'b1;
    core_state = CORE_SYNC;
    send_packet(header(T_STATUS, 0, 0), none);
    expect_reply(build_position, build_position, 1'b0, 1'b1);
    send_control(S_WAIT_STATUS, status_pushed);
    send_control(S_WAIT_CYCLES, 400);
    send_control(S_RELEASE);
    send_nal(c, n);
  endfunction

  // invalid codes, then resent
  function automatic void send_bad_slice(case_data c, int n);
    bit [31:0] words[$];
    bit [31:0] none[$];
    int middle;
    for (int p = c.nal_first[n]; p <= c.nal_last[n]; p++)
      for (int i = 0; i < c.packets[p].body.size(); i++) words.push_back(c.packets[p].body[i]);
    middle = words.size() / 2;
    for (int i = middle; i < middle + 3 && i < words.size() - 1; i++) words[i] = 32'h0;
    for (int start = 0; start < words.size(); start += 255) begin
      bit [31:0] body[$];
      bit last = start + 255 >= words.size();
      for (int i = start; i < words.size() && i < start + 255; i++) body.push_back(words[i]);
      send_packet(header(T_BITS, last ? (12'h800 | 12'(c.packets[c.nal_last[n]].head[12:8])) : 12'h0, body.size()), body);
    end
    expect_barrier();
    pending_bitstream = 1'b1;
    core_state = CORE_SYNC;
    send_packet(header(T_STATUS, 0, 0), none);
    expect_reply(build_position, build_position, 1'b0, 1'b1);
    send_control(S_WAIT_STATUS, status_pushed);
    send_control(S_WAIT_CYCLES, 400);
    send_control(S_RELEASE);
    send_nal(c, n);
  endfunction

  function automatic int first_slice(case_data c);
    foreach (c.nal_kind[n]) if ((c.nal_kind[n] == 1 || c.nal_kind[n] == 5) && c.nal_clean[n]) return n;
    return -1;
  endfunction

  // a busy loop holds the case's first configuration packet at the parser while the fifo fills
  localparam int BUSY_ADDRESS = 1020;
  localparam int BUSY_COUNT = 4000;

  function automatic void send_fill(case_data c, int read_pointer);
    bit [31:0] none[$];
    bit [31:0] busy[$];
    fill_plan_t plan;
    int kind = packet_type(c.packets[0].head);
    int pad;
    if (kind != T_PROG && kind != T_LOOP && kind != T_TASK) begin
      fail($sformatf("case %s does not begin with a configuration packet, so the fifo cannot fill", c.name));
      return;
    end
    if (words_queued == 0) begin
      send_idle(256);
    end else begin
      send_status_after_sync();
      send_control(S_WAIT_STATUS, status_pushed);
    end

    // addi r1, r0, count; loop r1 over one bundle; halt, clearing r1
    busy = '{32'h0, {6'h10, 6'd1, 6'd0, 14'(BUSY_COUNT)},
             {6'h30, 6'd1, 10'd0, 10'(BUSY_ADDRESS + 2)}, 32'h0,
             32'h0, 32'h0,
             HALT_SLOT, {6'h10, 6'd1, 6'd0, 14'd0}};

    // the parser holds the header and reads one word past it
    plan.header_index = words_queued + 1 + busy.size() + 1 + c.packets[0].idle;
    pad = (read_pointer - (plan.header_index + 2)) % (2 * FIFO_WORDS);
    if (pad < 0) pad += 2 * FIFO_WORDS;
    send_idle(pad);
    plan.header_index += pad;
    send_packet(header(T_PROG, BUSY_ADDRESS, busy.size()), busy);
    send_packet(header(T_START, BUSY_ADDRESS, 0), none);
    core_state = CORE_HALTED;

    // words from the mark: the idle run, the header, one word at the read port, the fifo, the skid buffer
    plan.expected = c.packets[0].idle + 2 + FIFO_WORDS + 1;
    fill_plans.push_back(plan);
    send_control(S_FILL_MARK);
  endfunction

  // resets
  function automatic void take_junk(int count);
    source_item_t kept[$];
    foreach (source_queue[i]) begin
      if (kept.size() >= count) break;
      if (source_queue[i].kind == 4'(S_WORD)) kept.push_back(source_queue[i]);
    end
    while (kept.size() < count) begin
      source_item_t s;
      s.kind = 4'(S_WORD);
      s.value = chance(50) ? header(T_STATUS, 0, 0) : random_word() | 32'h1;
      kept.push_back(s);
    end
    source_queue = kept;
    send_control(S_JUNK_END);
  endfunction

  task automatic wait_stream_edge_phase(real phase);
    @(posedge clk_stream);
    #(phase);
  endtask

  task automatic pulse_reset(int which, real width, int junk);
    total_resets++;
    if (which != 2) rst_core_n = 1'b0;
    if (which != 1) rst_stream_n = 1'b0;
    source_freeze = 1'b1;
    junk_words = 0;
    junk_counting = 1'b1;
    take_junk(junk);
    new_epoch();
    if (!in_valid && source_queue.size() > 0 && source_queue[0].kind == 4'(S_WORD)) begin
      in_data = source_queue[0].value;
      in_valid = 1'b1;
      void'(source_queue.pop_front());
    end
    #(width);
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    source_freeze = 1'b0;
    source_holding = in_valid;
    phase_accepted = 0;
    $display("reset released %0.2f ns after a clk_core edge, in_valid %0d", $realtime - core_edge, in_valid);
  endtask

  // finishing
  longint drain_bound = 200000;

  task automatic wait_drained(longint bound);
    longint start = core_cycle;
    while (source_queue.size() > 0 || source_holding || !drained() || expected_status.size() > 0) begin
      @(posedge clk_core);
      if (last_output_cycle > start) start = last_output_cycle;
      if (core_cycle - start > bound) begin
        fail($sformatf("no progress: %0d source items, %0d header, %0d coefficient and %0d status words outstanding",
                       source_queue.size(), expected_hdr.size(), expected_coef.size(), expected_status.size()));
        $display("last output at cycle %0d, last input word at cycle %0d, in_valid %0d in_ready %0d, hdr_valid %0d coef_valid %0d",
                 last_output_cycle, last_accept_cycle, in_valid, in_ready, hdr_valid, coef_valid);
        if (expected_hdr.size() > 0) $display("next header word %08h barrier %0d", expected_hdr[0].word, expected_hdr[0].barrier);
        if (expected_status.size() > 0) $display("next status word %08h", expected_status[0].word);
        return;
      end
    end
  endtask

  task automatic finish_run(longint tail_bound);
    wait_drained(drain_bound);
    repeat (400) @(posedge clk_core);
    if (expected_hdr.size() > 0 || expected_coef.size() > 0) fail("expected words left over");
    if (tail_bound > 0 && last_output_cycle - last_accept_cycle > tail_bound)
      fail($sformatf("last output %0d cycles after the last input word, bound %0d",
                     last_output_cycle - last_accept_cycle, tail_bound));
    $display("tail: last output %0d cycles after the last input word", last_output_cycle - last_accept_cycle);
  endtask

  // progress watchdog
  int idle_cycles = 0;
  int last_total = 0;
  always @(posedge clk_core) begin
    if (total_hdr + total_coef + total_accepted != last_total || source_queue.size() == 0 && drained()) idle_cycles <= 0;
    else idle_cycles <= idle_cycles + 1;
    last_total <= total_hdr + total_coef + total_accepted;
    if (idle_cycles > 400000 && !run_over) begin
      fail($sformatf("watchdog: nothing moved for 400000 cycles, %0d header and %0d status words outstanding",
                     expected_hdr.size(), expected_status.size()));
      end_run();
    end
  end

  initial begin
    wait (configured);
    #(20.0e6);
    fail("watchdog: run longer than 20 ms");
    end_run();
  end

  // tests
  task automatic start_with_reset();
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #99.0;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
  endtask

  task automatic run_workload();
    case_data c = load_case("workload");
    real cycles;
    ready_mode = READY_ALWAYS;
    start_with_reset();
    if (c == null) return;
    send_case(c);
    drain_bound = 2000000;
    finish_run(0);
    if (first_slice_cycle < 0 || last_slice_cycle <= first_slice_cycle || c.mbs == 0) begin
      fail("no slice seen for the cycle count");
      return;
    end
    cycles = real'(last_slice_cycle - first_slice_cycle) / real'(c.mbs);
    $display("FIGURE cycles_per_macroblock %0.1f", cycles);
  endtask

  string short_cases[$] = '{"intra_short", "inter_short", "tail_short"};

  task automatic run_traffic(bit stall);
    case_data cases[$];
    foreach (short_cases[i]) cases.push_back(load_case(short_cases[i]));
    if (!stall) cases.push_back(load_case("corner"));
    start_with_reset();
    foreach (cases[i]) if (cases[i] == null) return;
    gap_percent = stall ? 0 : 20;
    ready_mode = stall ? READY_STALL : READY_RANDOM;
    noise_percent = stall ? 10 : 25;
    status_percent = stall ? 60 : 30;
    split_percent = stall ? 70 : 50;
    odd_lengths = !stall;
    wait_inside_status = !stall;
    swap_percent = stall ? 0 : 50;
    repeat_slices = stall ? 2 : 0;
    split_max = stall ? 6 : 40;
    starve_percent = stall ? 0 : 15;
    foreach (cases[i]) begin
      if (stall && i < 2) send_fill(cases[i], i == 0 ? 300 : 800);
      send_case(cases[i]);
      status_first = 1'b0;
    end
    finish_run(0);
    if (stall && longest_full < 100) fail($sformatf("the input FIFO never stayed full, longest %0d edges", longest_full));
    if (stall && fills_done != 2) fail($sformatf("the fifo filled with nothing read %0d times, expected 2", fills_done));
    if (!stall && fifo_latency_pkg::core_side_bound && fifo_latency_pkg::paired == 0)
      fail("no symbol waited in d for a word from the fifo");
    $display("longest full stretch: %0d stream edges", longest_full);
  endtask

  task automatic run_resets();
    case_data c = load_case(short_cases[0]);
    int slice;
    start_with_reset();
    if (c == null) return;
    slice = first_slice(c);
    if (slice < 0) begin
      fail("no clean slice in the reset case");
      return;
    end
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    status_first = 1'b1;
    repeat_slices = 1;
    for (int i = 0; i < 11; i++) begin
      int which = i % 3 + 1;
      real width = i % 2 == 0 ? 40.0 : 40.0 + random_range(1, 150);
      real phase = 0.93 + 0.89 * (i % 10);
      junk_reply = i > 0;
      send_case(c);
      if (i == 10) break;
      if (i % 4 == 3) begin
        int target = 256 + random_range(2, 300);
        while (phase_accepted < target && errors == 0) @(posedge clk_stream);
        while (1) begin
          @(posedge clk_stream);
          if (in_valid && in_ready) break;
        end
        #1.3;
      end else begin
        int target = c.nal_hdr_first[slice] + c.nal_hdr_count[slice];
        while (hdr_position < target && errors == 0) @(posedge clk_core);
        repeat (random_range(5, 400)) @(posedge clk_core);
        wait_stream_edge_phase(phase);
      end
      $display("reset %0d: port %0d, %0.1f ns, phase %0.2f ns, %0d header words matched", i, which, width, phase,
               hdr_position);
      pulse_reset(which, width, random_range(1, 6));
    end
    finish_run(0);
  endtask

  task automatic run_resync();
    case_data c = load_case(short_cases[0]);
    bit [31:0] hostile[$];
    bit [31:0] none[$];
    int address;
    start_with_reset();
    if (c == null) return;
    address = c.prog_max + 1;
    if (address > 1020) address = 1020;
    hostile = '{header(T_STATUS, 0, 0), header(T_START, 0, 0), header(T_PROG, 0, 2), header(T_TASK, 0, 1),
                header(T_STATUS, 0, 0), 32'h0, header(T_LOOP, 0, 2), header(T_STATUS, 0, 0)};
    ready_mode = READY_ALWAYS;
    for (int k = 0; k <= hostile.size() + 1; k++) begin
      send_idle(256);
      send_packet(header(T_STATUS, 0, 0), none);
      expect_reply(0, 0, 1'b1, 1'b0, k > 0);
      send_control(S_WAIT_STATUS, status_pushed);
      send_packet(header(T_PROG, address, hostile.size()), hostile);
      if (k == hostile.size() + 1) break;
      while (phase_accepted < 256 + 1 + k + 1 && errors == 0) @(posedge clk_stream);
      #1.3;
      $display("resync %0d: reset after word %0d of the packet", k, k);
      pulse_reset(k == hostile.size() ? 2 : 1, 40.0, hostile.size() - k);
    end
    while (source_queue.size() > 0 || source_holding) @(posedge clk_stream);
    repeat (20) @(posedge clk_stream);
    #1.3;

    // an idle run one word short does not resynchronise
    pulse_reset(1, 40.0, 0);
    send_idle(255);
    send_packet(header(T_STATUS, 0, 0), none);
    pending_discards = 1;
    send_idle(256);
    send_packet(header(T_STATUS, 0, 0), none);
    expect_reply(0, 0, 1'b1, 1'b0, 1'b1);
    send_control(S_WAIT_STATUS, status_pushed);
    status_first = 1'b1;
    send_case(c);
    finish_run(0);
  endtask

  task automatic run_random_start();
    case_data c = load_case(short_cases[1]);
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    ready_mode = READY_LOW;
    send_control(S_RANDOM, 80);
    repeat (120) @(posedge clk_core);
    wait_stream_edge_phase(4.4);
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    #0.1;
    checking = 1'b1;
    source_freeze = 1'b1;
    source_queue.delete();
    #39.9;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    source_freeze = 1'b0;
    source_holding = in_valid;
    junk_counting = 1'b1;
    send_control(S_JUNK_END);
    if (c == null) return;
    ready_mode = READY_RANDOM;
    gap_percent = 15;
    noise_percent = 15;
    status_first = 1'b1;
    junk_reply = 1'b1;
    send_case(c);
    finish_run(0);
  endtask

  task automatic run_errors();
    case_data c = load_case(short_cases[1]);
    case_data tail = load_case(short_cases[2]);
    case_data corner = load_case("corner");
    int slice;
    start_with_reset();
    if (c == null || tail == null || corner == null) return;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    send_case(c);
    slice = first_slice(c);
    if (slice < 0) begin
      fail("no clean slice in the error case");
      return;
    end
    send_cut_slice(c, slice);
    send_bad_slice(c, slice);
    send_status_after_sync();
    send_case(corner);

    // discard count saturates, then restarts from zero
    for (int i = 0; i < 65600; i++) send_word({8'h5A, 24'(i)});
    pending_discards += 65600;
    send_status_after_sync();
    send_status_after_sync();
    send_drain();
    send_case(tail);
    finish_run(1000 + 1000 * tail.mbs);
  endtask

  // one word at a time
  function automatic void send_starved(case_data c);
    foreach (c.packets[p]) begin
      send_idle(c.packets[p].idle);
      if (packet_type(c.packets[p].head) != T_BITS) begin
        send_config(c, p);
        continue;
      end
      send_control(S_READY, READY_ALWAYS);
      send_control(S_WAIT_CYCLES, 100);
      send_control(S_MEASURE, 1);
      send_word(c.packets[p].head);
      for (int i = 0; i < c.packets[p].body.size(); i++) begin
        send_word(c.packets[p].body[i]);
        send_control(S_WAIT_CYCLES, 40);
      end
      send_drain();
      send_control(S_MEASURE, 0);
    end
    expect_everything(c);
  endfunction

  // later bits wait for decode
  function automatic void send_held(case_data c, int decoded);
    int base = build_position;
    bit bits_sent = 1'b0;
    foreach (c.packets[p]) begin
      send_idle(c.packets[p].idle);
      if (packet_type(c.packets[p].head) == T_BITS && bits_sent) begin
        send_control(S_WAIT_CYCLES, 300);
        send_control(S_CHECK_HDR, base + decoded);
      end
      if (packet_type(c.packets[p].head) == T_BITS) bits_sent = 1'b1;
      send_packet(c.packets[p].head, c.packets[p].body);
    end
    expect_everything(c);
  endfunction

  localparam int LATENCY_BOUND = 13;
  localparam int WINDOW_HEADERS = 4;

  // cycles between header words, against the core model
  localparam int CYCLE_WORDS = 4096;
  localparam bit [31:0] UNTIMED = 32'hFFFF_FFFF;
  localparam bit [31:0] NO_LINE = 32'hEEEE_EEEE;
  logic [31:0] cycle_memory [CYCLE_WORDS];
  longint hdr_cycles[$];
  bit cycle_log = 1'b0;
  int timed_intervals = 0;

  always @(posedge clk_core)
    if (cycle_log && checking && both_released && core_release_edges >= 2 && hdr_valid === 1'b1 && hdr_ready &&
        hdr_status === 1'b0)
      hdr_cycles.push_back(core_cycle);

  // the fixed offset from a bundle's issue to its word on the port cancels in each interval
  function automatic void check_intervals(case_data c, int base);
    string path = {"tests/cases/", c.name, "/cycle.hex"};
    int compared = 0;
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no cycle file", c.name));
      return;
    end
    if (c.hdr.size() + 1 > CYCLE_WORDS || base + c.hdr.size() > hdr_cycles.size()) begin
      fail($sformatf("case %s: %0d header words from %0d, %0d logged", c.name, c.hdr.size(), base, hdr_cycles.size()));
      return;
    end
    for (int i = 0; i < CYCLE_WORDS; i++) cycle_memory[i] = NO_LINE;
    $readmemh(path, cycle_memory);
    if (cycle_memory[c.hdr.size()] != NO_LINE || c.hdr.size() > 0 && cycle_memory[c.hdr.size() - 1] == NO_LINE) begin
      fail($sformatf("case %s: cycle file does not have one line a header word", c.name));
      return;
    end
    for (int i = 1; i < c.hdr.size(); i++) begin
      longint seen = hdr_cycles[base + i] - hdr_cycles[base + i - 1];
      if (cycle_memory[i] == UNTIMED) continue;
      if (seen != longint'(cycle_memory[i]))
        fail($sformatf("case %s: header word %0d, taken at cycle %0d, came %0d cycles after the one before, the model gives %0d",
                       c.name, i, hdr_cycles[base + i], seen, cycle_memory[i]));
      compared++;
    end
    if (compared == 0) fail($sformatf("case %s: no interval compared", c.name));
    timed_intervals += compared;
  endfunction

  task automatic run_program();
    string names[$] = '{"tb_loops", "tb_loop_table", "tb_registers", "tb_illegal", "tb_memory", "tb_holds", "tb_symbols",
                            "tb_latency",
                            "tb_bad_codes", "tb_residual", "tb_coef_copy", "tb_window", "tb_empty_end",
                            "tb_empty_slice", "tb_bypass", "tb_timing", "tb_loop_nest", "tb_crossings"};
    string timed[$] = '{"tb_loops", "tb_registers", "tb_memory", "tb_bypass", "tb_timing", "tb_loop_nest",
                        "tb_crossings"};
    case_data cases[$];
    bit [31:0] none[$];
    int base[$];
    bit is_timed;
    foreach (names[i]) cases.push_back(load_case(names[i]));
    foreach (cases[i]) if (cases[i] == null) return;

    // test mode takes each reset port directly
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #60.0;
    scan_en = 1'b0;
    #40.0;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    ready_mode = READY_ALWAYS;
    send_case(cases[0]);
    finish_run(0);
    pulse_reset(3, 40.0, 0);
    test_mode = 1'b0;
    pulse_reset(3, 40.0, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    hdr_cycles.delete();
    cycle_log = 1'b1;
    foreach (cases[i]) begin
      base.push_back(build_position);
      is_timed = 1'b0;
      foreach (timed[k]) if (cases[i].name == timed[k]) is_timed = 1'b1;
      if (is_timed) send_control(S_READY, READY_ALWAYS);
      if (cases[i].name == "tb_latency") send_starved(cases[i]);
      else if (cases[i].name == "tb_window") send_held(cases[i], WINDOW_HEADERS);
      else send_case(cases[i]);
      send_drain();
      send_control(S_WAIT_CYCLES, 30);
      if (!cases[i].has_status) fail($sformatf("case %s has no status file", cases[i].name));
      send_packet(header(T_STATUS, 0, 0), none);
      expect_reply_word(cases[i].status_word);
      if (is_timed) send_control(S_READY, READY_RANDOM);
    end
    finish_run(0);
    $display("latency: word accepted to header word in %0d to %0d cycles over %0d words, bound %0d",
             latency_min, latency_max, latency_count, LATENCY_BOUND);
    if (latency_count == 0) fail("latency not measured");
    else if (latency_max > LATENCY_BOUND) fail("latency from the input word to the header word above the bound");

    if (hdr_cycles.size() != hdr_position)
      fail($sformatf("%0d header word cycles logged for %0d header words", hdr_cycles.size(), hdr_position));
    else
      foreach (cases[i]) foreach (timed[k]) if (cases[i].name == timed[k]) check_intervals(cases[i], base[i]);
    $display("cycles: %0d header word intervals of %0d cases compared with the core model", timed_intervals, timed.size());
  endtask

  // packet orders that once stopped the block, each case from its own reset with a word in every cycle
  localparam int ORDER_PORT_WORDS = 64;

  // the port file is read over this mark to find its end, since verilator has no unknown value to test for
  localparam bit [35:0] ORDER_NO_WORD = 36'hF_0000_0000;

  // a word taken at the input reaches the header port within LATENCY_BOUND (13) core cycles, a reply
  // inside a slice leaves as soon as the parser takes its packet, and no program of these cases runs
  // more than six bundles between two words, so 200 cycles with nothing taken at the input and nothing
  // on the header port means that the block has stopped
  localparam int ORDER_QUIET_CYCLES = 200;
  localparam int ORDER_SETTLE_CYCLES = 400;

  string order_cases[$] = '{"tb_order_status", "tb_order_status_synced", "tb_order_status_empty", "tb_order_config",
                            "tb_order_config_empty", "tb_order_halt_next", "tb_order_halt_inside"};
  logic [35:0] order_port [ORDER_PORT_WORDS];

  function automatic int words_to_send();
    int count = source_holding ? 1 : 0;
    foreach (source_queue[i]) if (source_queue[i].kind == 4'(S_WORD)) count++;
    return count;
  endfunction

  task automatic order_reset();
    source_freeze = 1'b1;
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    #1.0;
    checking = 1'b1;
    source_queue.delete();
    source_holding = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    new_epoch();
    total_resets++;
    #99.0;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    source_freeze = 1'b0;
  endtask

  // the words ahead of the closing reply come from port.hex, the closing reply from status.hex
  function automatic int expect_order(case_data c);
    string path = {"tests/cases/", c.name, "/port.hex"};
    hdr_item_t h;
    int port_words = 0;
    int hdr_index = 0;
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no port file", c.name));
      return -1;
    end
    if (!c.has_status) begin
      fail($sformatf("case %s has no status file", c.name));
      return -1;
    end
    foreach (order_port[i]) order_port[i] = ORDER_NO_WORD;
    $readmemh(path, order_port);
    while (port_words < ORDER_PORT_WORDS && order_port[port_words] != ORDER_NO_WORD) port_words++;
    if (port_words == ORDER_PORT_WORDS) begin
      fail($sformatf("case %s: port file longer than %0d words", c.name, ORDER_PORT_WORDS - 1));
      return -1;
    end
    for (int i = 0; i < port_words; i++) begin
      if (order_port[i][32]) begin
        expect_reply_word(order_port[i][31:0]);
        continue;
      end
      if (hdr_index >= c.hdr.size() || c.hdr[hdr_index] != order_port[i][31:0]) begin
        fail($sformatf("case %s: header word %0d of the port file is not in the header file", c.name, hdr_index));
        return -1;
      end
      h.barrier = 1'b0;
      h.word = order_port[i][31:0];
      expected_hdr.push_back(h);
      build_position++;
      hdr_index++;
    end
    if (hdr_index != c.hdr.size() || c.coef.size() != 0) begin
      fail($sformatf("case %s: %0d header words in the port file, %0d in the header file, %0d coefficient words",
                     c.name, hdr_index, c.hdr.size(), c.coef.size()));
      return -1;
    end
    expect_reply_word(c.status_word);
    return port_words + 1;
  endfunction

  task automatic run_order(string name);
    case_data c;
    int expected_words;
    int moved;
    int quiet = 0;
    int longest_quiet = 0;
    int errors_before = errors;
    longint start_cycle;
    order_reset();
    c = load_case(name);
    if (c == null) return;
    expected_words = expect_order(c);
    if (expected_words < 0) return;
    foreach (c.packets[p]) begin
      send_idle(c.packets[p].idle);
      send_packet(c.packets[p].head, c.packets[p].body);
    end
    send_idle(c.trailing_idle);

    start_cycle = core_cycle;
    moved = total_hdr + total_accepted;
    while (expected_hdr.size() > 0 || expected_status.size() > 0) begin
      @(posedge clk_core);
      if (total_hdr + total_accepted != moved) begin
        moved = total_hdr + total_accepted;
        quiet = 0;
        continue;
      end
      quiet++;
      if (quiet > longest_quiet) longest_quiet = quiet;
      if (quiet < ORDER_QUIET_CYCLES) continue;
      if (in_ready !== 1'b1 && words_to_send() > 0)
        fail($sformatf("case %s: in_ready low for %0d cycles with %0d words left to send, %0d header and %0d status words outstanding",
                       name, quiet, words_to_send(), expected_hdr.size(), expected_status.size()));
      else
        fail($sformatf("case %s: no header port word for %0d cycles, %0d header and %0d status words outstanding",
                       name, quiet, expected_hdr.size(), expected_status.size()));
      break;
    end

    // a word after the last one expected fails in check_hdr
    repeat (ORDER_SETTLE_CYCLES) @(posedge clk_core);
    if (errors == errors_before && words_to_send() > 0)
      fail($sformatf("case %s: %0d words never taken at the input", name, words_to_send()));
    $display("case %s: %s, %0d of %0d header port words in %0d cycles, longest stretch without a word in or out %0d cycles",
             name, errors == errors_before ? "passed" : "FAILED", expected_words - expected_hdr.size() - expected_status.size(),
             expected_words, core_cycle - start_cycle - ORDER_SETTLE_CYCLES, longest_quiet);
  endtask

  task automatic run_orders();
    ready_mode = READY_ALWAYS;
    foreach (order_cases[i]) run_order(order_cases[i]);
  endtask

  initial begin
    real offset;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
    void'(random_word());
    offset = real'(random_range(0, 9000)) / 1000.0;
    stream_phase = 0.137 + offset;
    $display("test %s seed %0d clk_core %0.3f ns clk_stream %0.3f ns phase %0.3f ns", test_name, seed, core_period,
             stream_period, stream_phase);
    if (test_name != "random_start") begin
      rst_core_n = 1'b0;
      rst_stream_n = 1'b0;
    end
    configured = 1'b1;
    case (test_name)
      "workload": run_workload();
      "traffic": run_traffic(1'b0);
      "stall": run_traffic(1'b1);
      "resets": run_resets();
      "resync": run_resync();
      "random_start": run_random_start();
      "errors": run_errors();
      "program": begin
        run_program();
        run_orders();
      end
      "orders": run_orders();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
