package bank_enable_pkg;

  // e_jump or any e_branch bit of the bundle in E, from the decode probe
  logic may_redirect;
  logic jump;
  logic branch;
  bit decode_bound = 1'b0;
  bit fetch_bound = 1'b0;

  longint bundles = 0;
  longint writes = 0;
  longint violations = 0;

  // directed situations
  int hold_bank0_last = 0;
  int hold_bank1_last = 0;
  int loop_back = 0;
  int branch_cross = 0;
  int jump_cross = 0;
  int write_bank0 = 0;
  int write_bank1 = 0;

endpackage

module bank_enable_decode_probe (
  input logic       e_jump,
  input logic [3:0] e_branch
);

  import bank_enable_pkg::*;

  initial decode_bound = 1'b1;

  always @* begin
    jump = e_jump;
    branch = |e_branch;
    may_redirect = e_jump | (|e_branch);
  end

endmodule

module bank_enable_checker #(
  parameter int ADDRESS_BITS = 10
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    core_halted,
  input logic                    core_in_sync,
  input logic                    pk_prog_we,
  input logic [ADDRESS_BITS-1:0] pk_prog_addr,
  input logic                    pk_start,
  input logic                    d_hold,
  input logic                    d_valid,
  input logic [ADDRESS_BITS-1:0] d_pc,
  input logic                    e_redirect,
  input logic                    e_sync,
  input logic                    e_halt,
  input logic                    e_loop,
  input logic [ADDRESS_BITS-1:0] e_pc_next,
  input logic [ADDRESS_BITS-1:0] next_pc,
  input logic [ADDRESS_BITS-1:0] f2_pc,
  input logic                    f2_valid,
  input logic                    bank0_enable,
  input logic                    bank0_read,
  input logic                    bank0_write,
  input logic [ADDRESS_BITS-2:0] bank0_address,
  input logic                    bank1_enable,
  input logic                    bank1_read,
  input logic                    bank1_write,
  input logic [ADDRESS_BITS-2:0] bank1_address
);

  import bank_enable_pkg::*;

  localparam int SHOWN = 10;
  // the top address bit selects the bank, the rest is the row
  localparam int BANK_BIT = ADDRESS_BITS - 1;
  localparam logic [ADDRESS_BITS-1:0] BANK0_LAST = (1 << BANK_BIT) - 1;
  localparam logic [ADDRESS_BITS-1:0] BANK1_LAST = (1 << ADDRESS_BITS) - 1;

  typedef struct packed {
    logic [1:0]                   enable;
    logic [1:0]                   read;
    logic [1:0]                   write;
    logic [1:0][ADDRESS_BITS-2:0] address;
  } pins_t;

  typedef enum int {
    MAY_REDIRECT,
    BOUNDARY,
    LOOP_BACK,
    START,
    OTHER,
    CAUSES
  } cause_t;

  bit armed = 1'b0;
  pins_t pins;
  pins_t last_read;
  bit last_known;
  pins_t d_read;
  bit d_known;
  logic [ADDRESS_BITS-1:0] d_read_pc;
  bit start_last;
  bit redirect_last;
  bit redirect_branch;
  bit redirect_from;

  longint cycle = 0;
  longint running_cycles = 0;
  longint enabled[2] = '{0, 0};
  longint both_read = 0;
  longint both_cause[CAUSES] = '{0, 0, 0, 0, 0};

  logic running;
  logic hold;
  logic [ADDRESS_BITS-1:0] e_pc;

  initial fetch_bound = 1'b1;

  assign pins = '{enable: {bank1_enable, bank0_enable}, read: {bank1_read, bank0_read},
                  write: {bank1_write, bank0_write}, address: {bank1_address, bank0_address}};
  assign running = ~core_halted & ~core_in_sync;
  assign hold = d_hold & ~e_redirect;
  assign e_pc = e_pc_next - 1'b1;

  function automatic void violation(string message);
    violations++;
    if (violations <= SHOWN) $display("ERROR: bank_enable: cycle %0d: %s", cycle, message);
  endfunction

  // the read that gave D its bundle, one edge before the capture
  function automatic void check_bundle();
    int bank = int'(d_pc[BANK_BIT]);
    bundles++;
    if (!d_known || d_read_pc !== d_pc) begin
      violation($sformatf("bundle %0d used by D with no read recorded for it", d_pc));
      return;
    end
    if (d_read.enable[bank] !== 1'b1 || d_read.read[bank] !== 1'b1 || d_read.write[bank] !== 1'b0 ||
        d_read.address[bank] !== d_pc[BANK_BIT-1:0])
      violation($sformatf("bundle %0d used by D came from a read of bank %0d with A_MEN %b A_REN %b A_WEN %b A_ADDR %0d",
                          d_pc, bank, d_read.enable[bank], d_read.read[bank], d_read.write[bank],
                          d_read.address[bank]));
  endfunction

  function automatic void check_write();
    int bank = int'(pk_prog_addr[BANK_BIT]);
    writes++;
    if (bank == 0) write_bank0++;
    else write_bank1++;
    if (pins.enable[bank] !== 1'b1 || pins.write[bank] !== 1'b1 || pins.address[bank] !== pk_prog_addr[BANK_BIT-1:0])
      violation($sformatf("program write to %0d found bank %0d with A_MEN %b A_WEN %b A_ADDR %0d", pk_prog_addr,
                          bank, pins.enable[bank], pins.write[bank], pins.address[bank]));
    if (pins.enable[1 - bank] === 1'b1 && pins.write[1 - bank] !== 1'b0)
      violation($sformatf("program write to %0d also writes bank %0d", pk_prog_addr, 1 - bank));
  endfunction

  function automatic bit enable_term(int bank);
    bit read = running === 1'b1 && (next_pc[BANK_BIT] === 1'(bank) || f2_pc[BANK_BIT] === 1'(bank) ||
                                    may_redirect === 1'b1);
    bit write = pk_prog_we === 1'b1 && pk_prog_addr[BANK_BIT] === 1'(bank);
    return read || write;
  endfunction

  function automatic cause_t both_read_cause();
    bit split = next_pc[BANK_BIT] != f2_pc[BANK_BIT];
    if (may_redirect === 1'b1) return MAY_REDIRECT;
    if (split && next_pc == f2_pc + 1'b1) return BOUNDARY;
    if (split && f2_valid) return LOOP_BACK;
    if (start_last) return START;
    return OTHER;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      last_known <= 1'b0;
      d_known <= 1'b0;
      start_last <= 1'b0;
      redirect_last <= 1'b0;
    end else if (armed) begin
      if (d_valid === 1'b1 && d_hold === 1'b0 && e_redirect === 1'b0) check_bundle();
      if (pk_prog_we === 1'b1) check_write();

      // no bank enabled without one of its terms, so that the power follows the rule
      for (int bank = 0; bank < 2; bank++)
        if (pins.enable[bank] === 1'b1 && !enable_term(bank))
          violation($sformatf("bank %0d enabled with none of its terms: next_pc %0d, f2_pc %0d, may redirect %b, write %b to %0d",
                              bank, next_pc, f2_pc, may_redirect, pk_prog_we, pk_prog_addr));

      // duty and both-read causes
      if (running === 1'b1) begin
        running_cycles++;
        for (int bank = 0; bank < 2; bank++) if (pins.enable[bank] === 1'b1) enabled[bank]++;
        if (pins.enable === 2'b11 && pins.read === 2'b11) begin
          both_read++;
          both_cause[both_read_cause()]++;
        end
      end

      // directed situations
      if (running === 1'b1 && hold === 1'b1 && f2_valid === 1'b1 && next_pc[BANK_BIT] != f2_pc[BANK_BIT]) begin
        if (f2_pc == BANK0_LAST) hold_bank0_last++;
        if (f2_pc == BANK1_LAST) hold_bank1_last++;
      end
      if (running === 1'b1 && f2_valid === 1'b1 && next_pc[BANK_BIT] != f2_pc[BANK_BIT] && next_pc != f2_pc + 1'b1 &&
          may_redirect !== 1'b1)
        loop_back++;
      if (redirect_last && f2_pc[BANK_BIT] != redirect_from) begin
        if (redirect_branch) branch_cross++;
        else jump_cross++;
      end
      redirect_last <= e_redirect === 1'b1 && (branch === 1'b1 || jump === 1'b1 && !e_sync && !e_halt && !e_loop);
      redirect_branch <= branch === 1'b1;
      redirect_from <= e_pc[BANK_BIT];

      // the capture into d_bank0 and d_bank1 takes the output of the last read
      if (hold !== 1'b1) begin
        d_read <= last_read;
        d_known <= last_known;
        d_read_pc <= f2_pc;
      end
      last_read <= pins;
      last_known <= 1'b1;
      start_last <= pk_start === 1'b1 && running !== 1'b1;
      cycle <= cycle + 1;
    end
  end

  final begin
    automatic string names[CAUSES] = '{"may redirect", "bank boundary", "loop-back to the other bank",
                                       "first cycle after start", "other"};
    automatic string keys[CAUSES] = '{"may_redirect", "boundary", "loop_back", "start", "other"};
    automatic string line = "";
    if (!decode_bound) $display("ERROR: bank_enable: the decode probe is not bound");
    if (violations > SHOWN) $display("ERROR: bank_enable: %0d violations, the first %0d shown", violations, SHOWN);
    $display("bank_enable: %0d bundles checked, %0d writes checked, %0d violations", bundles, writes, violations);
    $display("bank_enable duty: %0d running cycles, bank0 enabled %0d (%0.3f), bank1 enabled %0d (%0.3f)",
             running_cycles, enabled[0], duty(enabled[0]), enabled[1], duty(enabled[1]));
    foreach (names[cause]) line = {line, $sformatf("%s %0d", names[cause], both_cause[cause]),
                                   cause == OTHER ? "" : ", "};
    $display("bank_enable both banks read: %0d cycles, each under the first cause that applies: %s", both_read, line);
    $display("FIGURE bank0_duty %0.3f", duty(enabled[0]));
    $display("FIGURE bank1_duty %0.3f", duty(enabled[1]));
    $display("FIGURE both_read_cycles %0d", both_read);
    foreach (keys[cause]) $display("FIGURE both_read_%s %0d", keys[cause], both_cause[cause]);
  end

  function automatic real duty(longint count);
    return running_cycles == 0 ? 0.0 : real'(count) / real'(running_cycles);
  endfunction

endmodule

bind jvld_decode bank_enable_decode_probe u_bank_enable_decode_probe (
  .e_jump   (e_jump),
  .e_branch (e_branch)
);

// the program banks' generate block in the memory wrapper, g_512x64 unless the
// build names another
`ifndef BANK_ENABLE_MACRO
`define BANK_ENABLE_MACRO g_512x64
`endif

bind jvld_fetch bank_enable_checker #(.ADDRESS_BITS($bits(next_pc))) u_bank_enable_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .core_halted   (core_halted),
  .core_in_sync  (core_in_sync),
  .pk_prog_we    (pk_prog_we),
  .pk_prog_addr  (pk_prog_addr),
  .pk_start      (pk_start),
  .d_hold        (d_hold),
  .d_valid       (d_valid),
  .d_pc          (d_pc),
  .e_redirect    (e_redirect),
  .e_sync        (e_sync),
  .e_halt        (e_halt),
  .e_loop        (e_loop),
  .e_pc_next     (e_pc_next),
  .next_pc       (next_pc),
  .f2_pc         (f2_pc),
  .f2_valid      (f2_valid),
  .bank0_enable  (u_bank0.`BANK_ENABLE_MACRO.u_macro.A_MEN),
  .bank0_read    (u_bank0.`BANK_ENABLE_MACRO.u_macro.A_REN),
  .bank0_write   (u_bank0.`BANK_ENABLE_MACRO.u_macro.A_WEN),
  .bank0_address (u_bank0.`BANK_ENABLE_MACRO.u_macro.A_ADDR),
  .bank1_enable  (u_bank1.`BANK_ENABLE_MACRO.u_macro.A_MEN),
  .bank1_read    (u_bank1.`BANK_ENABLE_MACRO.u_macro.A_REN),
  .bank1_write   (u_bank1.`BANK_ENABLE_MACRO.u_macro.A_WEN),
  .bank1_address (u_bank1.`BANK_ENABLE_MACRO.u_macro.A_ADDR)
);
