module jvld_decode #(
    parameter int RF_DEPTH = 26
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             d_valid,
    input  logic [9:0]       d_pc,
    input  logic [63:0]      d_bank0,
    input  logic [63:0]      d_bank1,
    output logic             d_hold,

    output logic             e_redirect,
    output logic             e_jr,
    output logic             e_task,
    output logic             e_loop,
    output logic             e_sync,
    output logic             e_halt,
    output logic [9:0]       e_target,
    output logic [9:0]       e_pc_next,
    input  logic             loop_overflow,

    output logic [3:0][5:0]  rf_read_address,
    input  logic [3:0][31:0] rf_read_data,
    output logic [1:0]       rf_write_enable,
    output logic [1:0][5:0]  rf_write_address,
    output logic [1:0][31:0] rf_write_data,

    output logic [3:0]       e_func0,
    output logic [3:0]       e_func1,
    output logic [31:0]      e_opa0,
    output logic [31:0]      e_opb0,
    output logic [31:0]      e_opa1,
    output logic [31:0]      e_opb1,
    output logic [7:0]       e_offset0,
    output logic [7:0]       e_offset1,
    input  logic [31:0]      alu_result0,
    input  logic [31:0]      alu_result1,
    input  logic             alu_equal0,
    input  logic             alu_less0,

    output logic [3:0]       e_mem_op0,
    output logic [3:0]       e_mem_op1,
    input  logic [31:0]      w_load_data0,
    input  logic [31:0]      w_load_data1,

    output logic [3:0]       d_bs_op,
    output logic [5:0]       d_bs_n,
    input  logic             bs_d_ok,
    output logic [3:0]       e_bs_op,
    output logic [5:0]       e_bs_imm,
    output logic [31:0]      e_bs_opa,
    input  logic [31:0]      m_bs_value,

    output logic [1:0]       d_asm_op,
    input  logic             asm_d_ok,
    output logic [1:0]       m_asm_op,
    output logic [4:0]       m_asm_tag,
    input  logic             asm_illegal,

    input  logic [3:0]       hq_free,
    output logic             d_hdr_claim,
    output logic             m_hdr_valid,
    output logic [31:0]      m_hdr_data,

    output logic             stop_enter,
    output logic             bs_flush,
    output logic             d_bits_wait,
    output logic             core_illegal,
    input  logic             illegal_clear
);

    localparam logic [5:0] OP_LUI = 6'h19;
    localparam logic [5:0] OP_JMP = 6'h2C;
    localparam logic [5:0] OP_JAL = 6'h2D;
    localparam logic [5:0] OP_JR = 6'h2E;
    localparam logic [5:0] OP_TASK = 6'h2F;
    localparam logic [5:0] OP_LOOP = 6'h30;
    localparam logic [5:0] OP_SYNC = 6'h31;
    localparam logic [5:0] OP_HALT = 6'h32;
    localparam logic [5:0] OP_HDR = 6'h33;
    localparam logic [5:0] OP_GETBR = 6'h37;
    localparam logic [5:0] OP_CTOK = 6'h3A;
    localparam logic [5:0] OP_BPUT = 6'h3E;
    localparam logic [5:0] OP_CMB = 6'h3F;

    localparam logic [3:0] FUNC_ADD = 4'h1;
    localparam logic [3:0] BS_NONE = 4'hF;

    logic [63:0]      bundle;
    logic [1:0][31:0] word;

    logic [1:0][5:0]  op;
    logic [1:0]       known;
    logic [1:0]       legal;
    logic [1:0]       use_a;
    logic [1:0]       use_b;
    logic [1:0][5:0]  field_a;
    logic [1:0][5:0]  field_b;
    logic [1:0][5:0]  field_d;
    logic [1:0]       b_immediate;
    logic [1:0][31:0] immediate;
    logic [1:0]       writes;
    logic [1:0]       late;
    logic [1:0]       load;
    logic [1:0][3:0]  func;
    logic [1:0][3:0]  mem_op;
    logic [1:0]       param_access;
    logic [1:0]       count_access;
    logic [1:0]       range_error;
    logic [1:0]       d_we;
    logic [1:0][5:0]  spec_a;
    logic [1:0][5:0]  spec_b;
    logic             memory_clash;
    logic             d_illegal;
    logic [9:0]       d_pc_next;

    logic             d_branch;
    logic             d_jump;
    logic             d_hdr;
    logic             d_bs_value;
    logic             operand_wait;
    logic             d_load;
    logic             d_advance;

    logic [3:0][5:0]  operand_spec;
    logic [3:0][6:0]  select;
    logic [3:0][8:0]  e_select_next;
    logic [5:0]       source_we;
    logic [5:0][5:0]  source_rd;

    logic [3:0][31:0] e_register;
    logic [3:0][8:0]  e_select;
    logic [3:0][31:0] e_operand;
    logic [1:0]       e_we;
    logic [1:0][5:0]  e_rd;
    logic [1:0]       e_late;
    logic [1:0]       e_load;
    logic             e_bs_value;
    logic [3:0]       e_branch;
    logic             e_jump;
    logic             e_hdr;
    logic [1:0]       e_asm_op;
    logic             e_illegal;
    logic             taken;

    logic [1:0][31:0] m_value;
    logic [1:0]       m_we;
    logic [1:0][5:0]  m_rd;
    logic [1:0]       m_load;
    logic             m_bs_result;

    logic [1:0][31:0] w_result;
    logic [1:0][31:0] w_value;
    logic [1:0]       w_we;
    logic [1:0][5:0]  w_rd;
    logic [1:0]       w_load;

    logic [1:0][31:0] r_value;

    // bank select
    assign bundle = d_pc[9] ? d_bank1 : d_bank0;
    assign word[0] = bundle[63:32];
    assign word[1] = bundle[31:0];
    assign d_pc_next = d_pc + 10'd1;

    // slot decode
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            op[slot] = word[slot][31:26];
            field_d[slot] = word[slot][25:20];
            field_a[slot] = word[slot][19:14];
            field_b[slot] = word[slot][13:8];
            known[slot] = 1'b1;
            use_a[slot] = 1'b0;
            use_b[slot] = 1'b0;
            b_immediate[slot] = 1'b0;
            immediate[slot] = {{18{word[slot][13]}}, word[slot][13:0]};
            writes[slot] = 1'b0;
            late[slot] = 1'b0;
            load[slot] = 1'b0;
            func[slot] = 4'h0;
            mem_op[slot] = {1'b0, op[slot][2:0]};

            if (op[slot] >= 6'h01 && op[slot] <= 6'h0F) begin
                func[slot] = op[slot][3:0];
                use_a[slot] = 1'b1;
                use_b[slot] = (op[slot] != 6'h0E);
                writes[slot] = 1'b1;
            end else if (op[slot] >= 6'h10 && op[slot] <= 6'h18) begin
                use_a[slot] = 1'b1;
                b_immediate[slot] = 1'b1;
                writes[slot] = 1'b1;
                case (op[slot][3:0])
                    4'h0:    func[slot] = 4'h1;
                    4'h1:    func[slot] = 4'h3;
                    4'h2:    func[slot] = 4'h4;
                    4'h3:    func[slot] = 4'h5;
                    4'h4:    func[slot] = 4'h6;
                    4'h5:    func[slot] = 4'h7;
                    4'h6:    func[slot] = 4'h8;
                    4'h7:    func[slot] = 4'h9;
                    default: func[slot] = 4'hF;
                endcase
                if (op[slot] >= 6'h11 && op[slot] <= 6'h16) begin
                    immediate[slot] = {18'd0, word[slot][13:0]};
                end
            end else begin
                case (op[slot])
                    6'h00: begin
                    end
                    OP_LUI: begin
                        func[slot] = FUNC_ADD;
                        b_immediate[slot] = 1'b1;
                        immediate[slot] = {word[slot][19:0], 12'd0};
                        writes[slot] = 1'b1;
                    end
                    6'h20, 6'h22, 6'h23: begin
                        use_a[slot] = 1'b1;
                        writes[slot] = 1'b1;
                        late[slot] = 1'b1;
                        load[slot] = 1'b1;
                        mem_op[slot][3] = 1'b1;
                    end
                    6'h21, 6'h24, 6'h25: begin
                        use_a[slot] = 1'b1;
                        use_b[slot] = 1'b1;
                        field_b[slot] = word[slot][25:20];
                        mem_op[slot][3] = 1'b1;
                    end
                    6'h28, 6'h29, 6'h2A, 6'h2B: begin
                        use_a[slot] = 1'b1;
                        use_b[slot] = 1'b1;
                        field_a[slot] = word[slot][25:20];
                        field_b[slot] = word[slot][19:14];
                    end
                    OP_JMP, OP_SYNC, OP_HALT, 6'h3B, 6'h3C, 6'h3D, OP_BPUT, OP_CMB: begin
                    end
                    OP_JAL: begin
                        func[slot] = FUNC_ADD;
                        b_immediate[slot] = 1'b1;
                        immediate[slot] = {22'd0, d_pc_next};
                        writes[slot] = 1'b1;
                    end
                    OP_JR, OP_TASK, OP_LOOP: begin
                        use_a[slot] = 1'b1;
                        field_a[slot] = word[slot][25:20];
                    end
                    OP_HDR: begin
                        use_a[slot] = 1'b1;
                        field_a[slot] = word[slot][25:20];
                        func[slot] = FUNC_ADD;
                        b_immediate[slot] = 1'b1;
                        immediate[slot] = 32'd0;
                    end
                    6'h34, 6'h35, 6'h36, 6'h38, 6'h39: begin
                        writes[slot] = 1'b1;
                        late[slot] = 1'b1;
                    end
                    OP_GETBR, OP_CTOK: begin
                        use_a[slot] = (op[slot] == OP_GETBR) | (word[slot][2:0] != 3'd3);
                        writes[slot] = 1'b1;
                        late[slot] = 1'b1;
                    end
                    default: begin
                        known[slot] = 1'b0;
                    end
                endcase
            end
        end
    end

    // legality and register range
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign legal[slot] = known[slot] & ((slot == 0) | (op[slot] < 6'h28));
        assign range_error[slot] = legal[slot] &
                                   ((use_a[slot] & (field_a[slot] >= 6'(RF_DEPTH))) |
                                    (use_b[slot] & (field_b[slot] >= 6'(RF_DEPTH))) |
                                    (writes[slot] & (field_d[slot] >= 6'(RF_DEPTH))));
        assign spec_a[slot] = (legal[slot] & use_a[slot]) ? field_a[slot] : 6'd0;
        assign spec_b[slot] = (legal[slot] & use_b[slot]) ? field_b[slot] : 6'd0;
        assign param_access[slot] = legal[slot] & mem_op[slot][3] & (op[slot][2:1] == 2'b00);
        assign count_access[slot] = legal[slot] & mem_op[slot][3] & (op[slot][2:1] != 2'b00);
    end

    // a write to r0 or past the register file is dropped here, before any
    // compare, so that no later bundle can pick its value off the bypass.
    assign memory_clash = (param_access[0] & param_access[1]) | (count_access[0] & count_access[1]);
    assign d_we[0] = legal[0] & writes[0] & (field_d[0] != 6'd0) & (field_d[0] < 6'(RF_DEPTH));
    assign d_we[1] = legal[1] & writes[1] & (field_d[1] != 6'd0) & (field_d[1] < 6'(RF_DEPTH)) &
                     ~memory_clash;
    assign d_illegal = ~legal[0] | ~legal[1] | (|range_error) | memory_clash;

    // slot 0 control
    assign d_branch = legal[0] & (op[0] >= 6'h28) & (op[0] <= 6'h2B);
    assign d_jump = legal[0] & (op[0] >= OP_JMP) & (op[0] <= OP_HALT);
    assign d_hdr = d_valid & legal[0] & (op[0] == OP_HDR);
    assign d_bs_value = legal[0] & (op[0] >= 6'h34) & (op[0] <= OP_CTOK);
    assign d_bs_op = (d_valid && legal[0] && op[0] >= 6'h34 && op[0] <= 6'h3D) ? 4'(op[0] - 6'h34) : BS_NONE;
    assign d_bs_n = word[0][5:0];

    always_comb begin
        d_asm_op = 2'd0;
        if (d_valid && op[0] == OP_BPUT) begin
            d_asm_op = 2'd1;
        end else if (d_valid && op[0] == OP_CMB) begin
            d_asm_op = 2'd2;
        end
    end

    // register file read
    assign operand_spec[0] = spec_a[0];
    assign operand_spec[1] = spec_b[0];
    assign operand_spec[2] = spec_a[1];
    assign operand_spec[3] = spec_b[1];
    assign rf_read_address = operand_spec;

    // hold from registered state
    // slot 1's write in E hides slot 0's write of the same register, as in the
    // bypass select, so only the nearer writer's late flag holds the operand.
    always_comb begin
        operand_wait = 1'b0;
        for (int operand = 0; operand < 4; operand++) begin
            if (e_we[1] && e_rd[1] == operand_spec[operand]) begin
                operand_wait = operand_wait | e_late[1];
            end else if (e_late[0] && e_rd[0] == operand_spec[operand]) begin
                operand_wait = 1'b1;
            end
        end
    end

    assign d_hold = d_valid & (operand_wait |
                               ((d_bs_op != BS_NONE) & ~bs_d_ok) |
                               ((d_asm_op != 2'd0) & ~asm_d_ok) |
                               (d_hdr & (hq_free == 4'd0)));
    assign d_load = d_valid & ~d_hold;
    assign d_advance = d_load & ~e_redirect;
    assign d_hdr_claim = d_hdr & d_advance;

    // bypass select, nearest first and slot 1 ahead of slot 0
    assign source_we = {w_we[0], w_we[1], m_we[0], m_we[1], e_we[0], e_we[1]};
    assign source_rd = {w_rd[0], w_rd[1], m_rd[0], m_rd[1], e_rd[0], e_rd[1]};

    always_comb begin
        for (int operand = 0; operand < 4; operand++) begin
            select[operand] = 7'b0000001;
            for (int source = 5; source >= 0; source--) begin
                if (source_we[source] && source_rd[source] == operand_spec[operand]) begin
                    case (source)
                        0:       select[operand] = 7'b0000100;
                        1:       select[operand] = 7'b0000010;
                        2:       select[operand] = 7'b0010000;
                        3:       select[operand] = 7'b0001000;
                        4:       select[operand] = 7'b1000000;
                        default: select[operand] = 7'b0100000;
                    endcase
                end
            end
        end
    end

    // a write-back source splits into its load data and its result, by the
    // load flag of the bundle now in m, so the captured memory output goes
    // straight into the bypass.
    for (genvar operand = 0; operand < 4; operand++) begin : g_select
        assign e_select_next[operand] = {select[operand][4] & m_load[1], select[operand][3] & m_load[0],
                                         select[operand][6:5],
                                         select[operand][4] & ~m_load[1], select[operand][3] & ~m_load[0],
                                         select[operand][2:0]};
    end

    // d/e registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_register <= '0;
            e_select <= '0;
            e_rd <= '0;
            e_func0 <= '0;
            e_func1 <= '0;
            e_offset0 <= '0;
            e_offset1 <= '0;
            e_target <= '0;
            e_pc_next <= '0;
            e_bs_imm <= '0;
        end else if (d_load) begin
            e_register[0] <= rf_read_data[0];
            e_register[1] <= b_immediate[0] ? immediate[0] : rf_read_data[1];
            e_register[2] <= rf_read_data[2];
            e_register[3] <= b_immediate[1] ? immediate[1] : rf_read_data[3];
            e_select <= e_select_next;
            e_rd <= field_d;
            e_func0 <= legal[0] ? func[0] : 4'h0;
            e_func1 <= legal[1] ? func[1] : 4'h0;
            e_offset0 <= word[0][7:0];
            e_offset1 <= word[1][7:0];
            e_target <= word[0][9:0];
            e_pc_next <= d_pc_next;
            e_bs_imm <= word[0][5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_we <= '0;
            e_late <= '0;
            e_load <= '0;
            e_bs_value <= 1'b0;
            e_mem_op0 <= '0;
            e_mem_op1 <= '0;
            e_branch <= '0;
            e_jump <= 1'b0;
            e_jr <= 1'b0;
            e_task <= 1'b0;
            e_loop <= 1'b0;
            e_sync <= 1'b0;
            e_halt <= 1'b0;
            e_hdr <= 1'b0;
            e_bs_op <= BS_NONE;
            e_asm_op <= '0;
            e_illegal <= 1'b0;
        end else begin
            e_we <= d_we & {2{d_advance}};
            e_late <= d_we & late & {2{d_advance}};
            e_load <= d_we & load & {2{d_advance}};
            e_bs_value <= d_advance & d_we[0] & d_bs_value;
            e_mem_op0 <= {d_advance & (param_access[0] | count_access[0]), mem_op[0][2:0]};
            e_mem_op1 <= {d_advance & (param_access[1] | count_access[1]), mem_op[1][2:0]};
            e_branch <= {4{d_advance & d_branch}} & (4'b0001 << op[0][1:0]);
            e_jump <= d_advance & d_jump;
            e_jr <= d_advance & legal[0] & (op[0] == OP_JR);
            e_task <= d_advance & legal[0] & (op[0] == OP_TASK);
            e_loop <= d_advance & legal[0] & (op[0] == OP_LOOP);
            e_sync <= d_advance & legal[0] & (op[0] == OP_SYNC);
            e_halt <= d_advance & legal[0] & (op[0] == OP_HALT);
            e_hdr <= d_advance & d_hdr;
            e_bs_op <= d_advance ? d_bs_op : BS_NONE;
            e_asm_op <= d_advance ? d_asm_op : 2'd0;
            e_illegal <= d_advance & d_illegal;
        end
    end

    // bypass muxes
    for (genvar operand = 0; operand < 4; operand++) begin : g_bypass
        always_comb begin
            e_operand[operand] = ({32{e_select[operand][0]}} & e_register[operand]) |
                                 ({32{e_select[operand][1]}} & m_value[0]) |
                                 ({32{e_select[operand][2]}} & m_value[1]) |
                                 ({32{e_select[operand][3]}} & w_result[0]) |
                                 ({32{e_select[operand][4]}} & w_result[1]) |
                                 ({32{e_select[operand][5]}} & r_value[0]) |
                                 ({32{e_select[operand][6]}} & r_value[1]) |
                                 ({32{e_select[operand][7]}} & w_load_data0) |
                                 ({32{e_select[operand][8]}} & w_load_data1);
        end
    end

    assign e_opa0 = e_operand[0];
    assign e_opb0 = e_operand[1];
    assign e_opa1 = e_operand[2];
    assign e_opb1 = e_operand[3];
    assign e_bs_opa = e_operand[0];

    // branch resolution, one flag a condition
    assign taken = (e_branch[0] & alu_equal0) | (e_branch[1] & ~alu_equal0) |
                   (e_branch[2] & alu_less0) | (e_branch[3] & ~alu_less0);

    assign e_redirect = e_jump | taken;

    // sync and halt both end the slice in progress: the window drops its
    // bits and the parser the rest of the slice's data
    assign stop_enter = e_sync | e_halt;
    assign bs_flush = e_sync | e_halt;
    assign d_bits_wait = (d_bs_op != BS_NONE) & ~bs_d_ok & ~e_redirect;

    // e/m registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_value[0] <= '0;
        end else if (e_we[0] || e_hdr) begin
            m_value[0] <= alu_result0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_value[1] <= '0;
        end else if (e_we[1]) begin
            m_value[1] <= alu_result1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_we <= '0;
            m_rd <= '0;
            m_load <= '0;
            m_bs_result <= 1'b0;
            m_hdr_valid <= 1'b0;
            m_asm_op <= '0;
            m_asm_tag <= '0;
        end else begin
            m_we <= e_we;
            m_rd <= e_rd;
            m_load <= e_load;
            m_bs_result <= e_bs_value;
            m_hdr_valid <= e_hdr;
            m_asm_op <= e_asm_op;
            m_asm_tag <= e_bs_imm[4:0];
        end
    end

    assign m_hdr_data = m_value[0];

    // m/w registers, loads come in through the lsu capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_result[0] <= '0;
        end else if (m_we[0]) begin
            w_result[0] <= m_bs_result ? m_bs_value : m_value[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_result[1] <= '0;
        end else if (m_we[1]) begin
            w_result[1] <= m_value[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_we <= '0;
            w_rd <= '0;
            w_load <= '0;
        end else begin
            w_we <= m_we;
            w_rd <= m_rd;
            w_load <= m_load;
        end
    end

    assign w_value[0] = w_load[0] ? w_load_data0 : w_result[0];
    assign w_value[1] = w_load[1] ? w_load_data1 : w_result[1];

    assign rf_write_enable = w_we;
    assign rf_write_address = w_rd;
    assign rf_write_data = w_value;

    // retire registers
    for (genvar slot = 0; slot < 2; slot++) begin : g_retire
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                r_value[slot] <= '0;
            end else if (w_we[slot]) begin
                r_value[slot] <= w_value[slot];
            end
        end
    end

    // illegal-bundle flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_illegal <= 1'b0;
        end else begin
            core_illegal <= (core_illegal & ~illegal_clear) | e_illegal | loop_overflow | asm_illegal;
        end
    end

endmodule
