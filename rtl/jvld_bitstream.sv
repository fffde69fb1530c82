module jvld_bitstream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,          // no sram here, kept for a uniform port list

    // packet parser, pk_word* straight from its flip-flops
    input  logic [31:0] pk_word,
    input  logic [5:0]  pk_word_bits,     // 1 to 32
    input  logic        pk_word_end,
    input  logic        pk_word_valid,
    output logic        pk_word_ready,
    input  logic        pk_force_end,
    input  logic        pk_end_only,
    input  logic        bs_flush,

    // core
    input  logic [3:0]  d_bs_op,
    input  logic [5:0]  d_bs_n,
    output logic        bs_d_ok,
    input  logic [3:0]  e_bs_op,
    input  logic [5:0]  e_bs_imm,
    input  logic [31:0] e_bs_opa,
    output logic [31:0] m_bs_value,
    output logic        bs_error,
    input  logic        bs_error_clear,

    // coefficient assembler, m stage
    output logic        bs_asm_clear,     // from ctok, clears the 4x4 buffer and the level store
    output logic        bs_asm_push,      // from lvl
    output logic [15:0] bs_asm_level,
    output logic        bs_asm_place,     // from runb, places the next level at bs_asm_pos
    output logic [3:0]  bs_asm_pos,       // scan position
    output logic        bs_asm_raster     // chroma dc, scan position k is raster position k
);

    localparam logic [3:0] OP_UE    = 4'h0;
    localparam logic [3:0] OP_SE    = 4'h1;
    localparam logic [3:0] OP_GETB  = 4'h2;
    localparam logic [3:0] OP_GETBR = 4'h3;
    localparam logic [3:0] OP_CLZ   = 4'h4;
    localparam logic [3:0] OP_MRBSP = 4'h5;
    localparam logic [3:0] OP_CTOK  = 4'h6;
    localparam logic [3:0] OP_LVL   = 4'h7;
    localparam logic [3:0] OP_TZERO = 4'h8;
    localparam logic [3:0] OP_RUNB  = 4'h9;

    // longest code per instruction
    // a getb wider than 32 bits reads 32 bits, and e flags it as an error.
    function automatic logic [5:0] longest_code(input logic [3:0] op, input logic [5:0] n);
        case (op)
            OP_UE, OP_SE, OP_GETBR, OP_CLZ, OP_MRBSP: longest_code = 6'd32;
            OP_GETB:  longest_code = (n > 6'd32) ? 6'd32 : n;
            OP_CTOK:  longest_code = 6'd16;
            OP_LVL:   longest_code = 6'd28;
            OP_TZERO: longest_code = 6'd9;
            OP_RUNB:  longest_code = 6'd11;
            default:  longest_code = 6'd0;
        endcase
    endfunction

    function automatic logic is_bs_op(input logic [3:0] op);
        is_bs_op = (op <= OP_RUNB);
    endfunction

    // table decoders, h.264 tables 9-5 to 9-10
    // w is window bits 63:48 and each decoder returns {ok, length, value}.
    // unused-signal lint is off here because every decoder takes the same
    // arguments and reads only some of their bits.
    /* verilator lint_off UNUSEDSIGNAL */

    // coeff_token, 0 <= nC < 2, value {TotalCoeff, TrailingOnes}
    function automatic logic [12:0] ct_nc0(input logic [15:0] w, input logic [16:0] oh);
        logic [12:0] r;
        logic [12:0] v;
        r = '0;
        r = r | ({13{oh[0]}} & {1'b1, 5'd1, 5'd0, 2'd0});
        r = r | ({13{oh[1]}} & {1'b1, 5'd2, 5'd1, 2'd1});
        r = r | ({13{oh[2]}} & {1'b1, 5'd3, 5'd2, 2'd2});
        case (w[11:10])
            2'b11: v = {1'b1, 5'd5, 5'd3, 2'd3};
            2'b10: v = {1'b1, 5'd5, 5'd3, 2'd3};
            2'b01: v = {1'b1, 5'd6, 5'd1, 2'd0};
            2'b00: v = {1'b1, 5'd6, 5'd2, 2'd1};
        endcase
        r = r | ({13{oh[3]}} & v);
        case (w[10:9])
            2'b11: v = {1'b1, 5'd6, 5'd4, 2'd3};
            2'b10: v = {1'b1, 5'd6, 5'd4, 2'd3};
            2'b01: v = {1'b1, 5'd7, 5'd3, 2'd2};
            2'b00: v = {1'b1, 5'd7, 5'd5, 2'd3};
        endcase
        r = r | ({13{oh[4]}} & v);
        case (w[9:8])
            2'b11: v = {1'b1, 5'd8, 5'd2, 2'd0};
            2'b10: v = {1'b1, 5'd8, 5'd3, 2'd1};
            2'b01: v = {1'b1, 5'd8, 5'd4, 2'd2};
            2'b00: v = {1'b1, 5'd8, 5'd6, 2'd3};
        endcase
        r = r | ({13{oh[5]}} & v);
        case (w[8:7])
            2'b11: v = {1'b1, 5'd9, 5'd3, 2'd0};
            2'b10: v = {1'b1, 5'd9, 5'd4, 2'd1};
            2'b01: v = {1'b1, 5'd9, 5'd5, 2'd2};
            2'b00: v = {1'b1, 5'd9, 5'd7, 2'd3};
        endcase
        r = r | ({13{oh[6]}} & v);
        case (w[7:6])
            2'b11: v = {1'b1, 5'd10, 5'd4, 2'd0};
            2'b10: v = {1'b1, 5'd10, 5'd5, 2'd1};
            2'b01: v = {1'b1, 5'd10, 5'd6, 2'd2};
            2'b00: v = {1'b1, 5'd10, 5'd8, 2'd3};
        endcase
        r = r | ({13{oh[7]}} & v);
        case (w[6:5])
            2'b11: v = {1'b1, 5'd11, 5'd5, 2'd0};
            2'b10: v = {1'b1, 5'd11, 5'd6, 2'd1};
            2'b01: v = {1'b1, 5'd11, 5'd7, 2'd2};
            2'b00: v = {1'b1, 5'd11, 5'd9, 2'd3};
        endcase
        r = r | ({13{oh[8]}} & v);
        case (w[5:3])
            3'b111: v = {1'b1, 5'd13, 5'd6, 2'd0};
            3'b110: v = {1'b1, 5'd13, 5'd7, 2'd1};
            3'b101: v = {1'b1, 5'd13, 5'd8, 2'd2};
            3'b100: v = {1'b1, 5'd13, 5'd10, 2'd3};
            3'b011: v = {1'b1, 5'd13, 5'd7, 2'd0};
            3'b010: v = {1'b1, 5'd13, 5'd8, 2'd1};
            3'b001: v = {1'b1, 5'd13, 5'd9, 2'd2};
            3'b000: v = {1'b1, 5'd13, 5'd8, 2'd0};
        endcase
        r = r | ({13{oh[9]}} & v);
        case (w[4:2])
            3'b111: v = {1'b1, 5'd14, 5'd9, 2'd0};
            3'b110: v = {1'b1, 5'd14, 5'd9, 2'd1};
            3'b101: v = {1'b1, 5'd14, 5'd10, 2'd2};
            3'b100: v = {1'b1, 5'd14, 5'd11, 2'd3};
            3'b011: v = {1'b1, 5'd14, 5'd10, 2'd0};
            3'b010: v = {1'b1, 5'd14, 5'd10, 2'd1};
            3'b001: v = {1'b1, 5'd14, 5'd11, 2'd2};
            3'b000: v = {1'b1, 5'd14, 5'd12, 2'd3};
        endcase
        r = r | ({13{oh[10]}} & v);
        case (w[3:1])
            3'b111: v = {1'b1, 5'd15, 5'd11, 2'd0};
            3'b110: v = {1'b1, 5'd15, 5'd11, 2'd1};
            3'b101: v = {1'b1, 5'd15, 5'd12, 2'd2};
            3'b100: v = {1'b1, 5'd15, 5'd13, 2'd3};
            3'b011: v = {1'b1, 5'd15, 5'd12, 2'd0};
            3'b010: v = {1'b1, 5'd15, 5'd12, 2'd1};
            3'b001: v = {1'b1, 5'd15, 5'd13, 2'd2};
            3'b000: v = {1'b1, 5'd15, 5'd14, 2'd3};
        endcase
        r = r | ({13{oh[11]}} & v);
        case (w[2:0])
            3'b111: v = {1'b1, 5'd16, 5'd13, 2'd0};
            3'b110: v = {1'b1, 5'd16, 5'd14, 2'd1};
            3'b101: v = {1'b1, 5'd16, 5'd14, 2'd2};
            3'b100: v = {1'b1, 5'd16, 5'd15, 2'd3};
            3'b011: v = {1'b1, 5'd16, 5'd14, 2'd0};
            3'b010: v = {1'b1, 5'd16, 5'd15, 2'd1};
            3'b001: v = {1'b1, 5'd16, 5'd15, 2'd2};
            3'b000: v = {1'b1, 5'd16, 5'd16, 2'd3};
        endcase
        r = r | ({13{oh[12]}} & v);
        case (w[1:0])
            2'b11: v = {1'b1, 5'd16, 5'd15, 2'd0};
            2'b10: v = {1'b1, 5'd16, 5'd16, 2'd1};
            2'b01: v = {1'b1, 5'd16, 5'd16, 2'd2};
            2'b00: v = {1'b1, 5'd16, 5'd16, 2'd0};
        endcase
        r = r | ({13{oh[13]}} & v);
        r = r | ({13{oh[14]}} & {1'b1, 5'd15, 5'd13, 2'd1});
        return r;
    endfunction

    // coeff_token, 2 <= nC < 4
    function automatic logic [12:0] ct_nc2(input logic [15:0] w, input logic [16:0] oh);
        logic [12:0] r;
        logic [12:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 5'd2, 5'd0, 2'd0};
            1'b0: v = {1'b1, 5'd2, 5'd1, 2'd1};
        endcase
        r = r | ({13{oh[0]}} & v);
        case (w[13:12])
            2'b11: v = {1'b1, 5'd3, 5'd2, 2'd2};
            2'b10: v = {1'b1, 5'd3, 5'd2, 2'd2};
            2'b01: v = {1'b1, 5'd4, 5'd3, 2'd3};
            2'b00: v = {1'b1, 5'd4, 5'd4, 2'd3};
        endcase
        r = r | ({13{oh[1]}} & v);
        case (w[12:10])
            3'b111: v = {1'b1, 5'd5, 5'd2, 2'd1};
            3'b110: v = {1'b1, 5'd5, 5'd2, 2'd1};
            3'b101: v = {1'b1, 5'd5, 5'd5, 2'd3};
            3'b100: v = {1'b1, 5'd5, 5'd5, 2'd3};
            3'b011: v = {1'b1, 5'd6, 5'd1, 2'd0};
            3'b010: v = {1'b1, 5'd6, 5'd3, 2'd1};
            3'b001: v = {1'b1, 5'd6, 5'd3, 2'd2};
            3'b000: v = {1'b1, 5'd6, 5'd6, 2'd3};
        endcase
        r = r | ({13{oh[2]}} & v);
        case (w[11:10])
            2'b11: v = {1'b1, 5'd6, 5'd2, 2'd0};
            2'b10: v = {1'b1, 5'd6, 5'd4, 2'd1};
            2'b01: v = {1'b1, 5'd6, 5'd4, 2'd2};
            2'b00: v = {1'b1, 5'd6, 5'd7, 2'd3};
        endcase
        r = r | ({13{oh[3]}} & v);
        case (w[10:9])
            2'b11: v = {1'b1, 5'd7, 5'd3, 2'd0};
            2'b10: v = {1'b1, 5'd7, 5'd5, 2'd1};
            2'b01: v = {1'b1, 5'd7, 5'd5, 2'd2};
            2'b00: v = {1'b1, 5'd7, 5'd8, 2'd3};
        endcase
        r = r | ({13{oh[4]}} & v);
        case (w[9:8])
            2'b11: v = {1'b1, 5'd8, 5'd4, 2'd0};
            2'b10: v = {1'b1, 5'd8, 5'd6, 2'd1};
            2'b01: v = {1'b1, 5'd8, 5'd6, 2'd2};
            2'b00: v = {1'b1, 5'd8, 5'd5, 2'd0};
        endcase
        r = r | ({13{oh[5]}} & v);
        case (w[8:7])
            2'b11: v = {1'b1, 5'd9, 5'd6, 2'd0};
            2'b10: v = {1'b1, 5'd9, 5'd7, 2'd1};
            2'b01: v = {1'b1, 5'd9, 5'd7, 2'd2};
            2'b00: v = {1'b1, 5'd9, 5'd9, 2'd3};
        endcase
        r = r | ({13{oh[6]}} & v);
        case (w[7:5])
            3'b111: v = {1'b1, 5'd11, 5'd7, 2'd0};
            3'b110: v = {1'b1, 5'd11, 5'd8, 2'd1};
            3'b101: v = {1'b1, 5'd11, 5'd8, 2'd2};
            3'b100: v = {1'b1, 5'd11, 5'd10, 2'd3};
            3'b011: v = {1'b1, 5'd11, 5'd8, 2'd0};
            3'b010: v = {1'b1, 5'd11, 5'd9, 2'd1};
            3'b001: v = {1'b1, 5'd11, 5'd9, 2'd2};
            3'b000: v = {1'b1, 5'd11, 5'd11, 2'd3};
        endcase
        r = r | ({13{oh[7]}} & v);
        case (w[6:4])
            3'b111: v = {1'b1, 5'd12, 5'd9, 2'd0};
            3'b110: v = {1'b1, 5'd12, 5'd10, 2'd1};
            3'b101: v = {1'b1, 5'd12, 5'd10, 2'd2};
            3'b100: v = {1'b1, 5'd12, 5'd12, 2'd3};
            3'b011: v = {1'b1, 5'd12, 5'd10, 2'd0};
            3'b010: v = {1'b1, 5'd12, 5'd11, 2'd1};
            3'b001: v = {1'b1, 5'd12, 5'd11, 2'd2};
            3'b000: v = {1'b1, 5'd12, 5'd11, 2'd0};
        endcase
        r = r | ({13{oh[8]}} & v);
        case (w[5:3])
            3'b111: v = {1'b1, 5'd13, 5'd12, 2'd0};
            3'b110: v = {1'b1, 5'd13, 5'd12, 2'd1};
            3'b101: v = {1'b1, 5'd13, 5'd12, 2'd2};
            3'b100: v = {1'b1, 5'd13, 5'd13, 2'd3};
            3'b011: v = {1'b1, 5'd13, 5'd13, 2'd0};
            3'b010: v = {1'b1, 5'd13, 5'd13, 2'd1};
            3'b001: v = {1'b1, 5'd13, 5'd13, 2'd2};
            3'b000: v = {1'b1, 5'd13, 5'd14, 2'd3};
        endcase
        r = r | ({13{oh[9]}} & v);
        case (w[4:2])
            3'b111: v = {1'b1, 5'd13, 5'd14, 2'd0};
            3'b110: v = {1'b1, 5'd13, 5'd14, 2'd0};
            3'b101: v = {1'b1, 5'd13, 5'd14, 2'd2};
            3'b100: v = {1'b1, 5'd13, 5'd14, 2'd2};
            3'b011: v = {1'b1, 5'd14, 5'd14, 2'd1};
            3'b010: v = {1'b1, 5'd14, 5'd15, 2'd2};
            3'b001: v = {1'b1, 5'd14, 5'd15, 2'd0};
            3'b000: v = {1'b1, 5'd14, 5'd15, 2'd1};
        endcase
        r = r | ({13{oh[10]}} & v);
        case (w[3:2])
            2'b11: v = {1'b1, 5'd14, 5'd16, 2'd0};
            2'b10: v = {1'b1, 5'd14, 5'd16, 2'd1};
            2'b01: v = {1'b1, 5'd14, 5'd16, 2'd2};
            2'b00: v = {1'b1, 5'd14, 5'd16, 2'd3};
        endcase
        r = r | ({13{oh[11]}} & v);
        r = r | ({13{oh[12]}} & {1'b1, 5'd13, 5'd15, 2'd3});
        return r;
    endfunction

    // coeff_token, 4 <= nC < 8
    function automatic logic [12:0] ct_nc4(input logic [15:0] w, input logic [16:0] oh);
        logic [12:0] r;
        logic [12:0] v;
        r = '0;
        case (w[14:12])
            3'b111: v = {1'b1, 5'd4, 5'd0, 2'd0};
            3'b110: v = {1'b1, 5'd4, 5'd1, 2'd1};
            3'b101: v = {1'b1, 5'd4, 5'd2, 2'd2};
            3'b100: v = {1'b1, 5'd4, 5'd3, 2'd3};
            3'b011: v = {1'b1, 5'd4, 5'd4, 2'd3};
            3'b010: v = {1'b1, 5'd4, 5'd5, 2'd3};
            3'b001: v = {1'b1, 5'd4, 5'd6, 2'd3};
            3'b000: v = {1'b1, 5'd4, 5'd7, 2'd3};
        endcase
        r = r | ({13{oh[0]}} & v);
        case (w[13:11])
            3'b111: v = {1'b1, 5'd5, 5'd2, 2'd1};
            3'b110: v = {1'b1, 5'd5, 5'd3, 2'd2};
            3'b101: v = {1'b1, 5'd5, 5'd8, 2'd3};
            3'b100: v = {1'b1, 5'd5, 5'd3, 2'd1};
            3'b011: v = {1'b1, 5'd5, 5'd4, 2'd2};
            3'b010: v = {1'b1, 5'd5, 5'd4, 2'd1};
            3'b001: v = {1'b1, 5'd5, 5'd5, 2'd2};
            3'b000: v = {1'b1, 5'd5, 5'd5, 2'd1};
        endcase
        r = r | ({13{oh[1]}} & v);
        case (w[12:10])
            3'b111: v = {1'b1, 5'd6, 5'd1, 2'd0};
            3'b110: v = {1'b1, 5'd6, 5'd6, 2'd1};
            3'b101: v = {1'b1, 5'd6, 5'd6, 2'd2};
            3'b100: v = {1'b1, 5'd6, 5'd9, 2'd3};
            3'b011: v = {1'b1, 5'd6, 5'd2, 2'd0};
            3'b010: v = {1'b1, 5'd6, 5'd7, 2'd1};
            3'b001: v = {1'b1, 5'd6, 5'd7, 2'd2};
            3'b000: v = {1'b1, 5'd6, 5'd3, 2'd0};
        endcase
        r = r | ({13{oh[2]}} & v);
        case (w[11:9])
            3'b111: v = {1'b1, 5'd7, 5'd4, 2'd0};
            3'b110: v = {1'b1, 5'd7, 5'd8, 2'd1};
            3'b101: v = {1'b1, 5'd7, 5'd8, 2'd2};
            3'b100: v = {1'b1, 5'd7, 5'd10, 2'd3};
            3'b011: v = {1'b1, 5'd7, 5'd5, 2'd0};
            3'b010: v = {1'b1, 5'd7, 5'd9, 2'd2};
            3'b001: v = {1'b1, 5'd7, 5'd6, 2'd0};
            3'b000: v = {1'b1, 5'd7, 5'd7, 2'd0};
        endcase
        r = r | ({13{oh[3]}} & v);
        case (w[10:8])
            3'b111: v = {1'b1, 5'd8, 5'd8, 2'd0};
            3'b110: v = {1'b1, 5'd8, 5'd9, 2'd1};
            3'b101: v = {1'b1, 5'd8, 5'd10, 2'd2};
            3'b100: v = {1'b1, 5'd8, 5'd11, 2'd3};
            3'b011: v = {1'b1, 5'd8, 5'd9, 2'd0};
            3'b010: v = {1'b1, 5'd8, 5'd10, 2'd1};
            3'b001: v = {1'b1, 5'd8, 5'd11, 2'd2};
            3'b000: v = {1'b1, 5'd8, 5'd12, 2'd3};
        endcase
        r = r | ({13{oh[4]}} & v);
        case (w[9:7])
            3'b111: v = {1'b1, 5'd9, 5'd10, 2'd0};
            3'b110: v = {1'b1, 5'd9, 5'd11, 2'd1};
            3'b101: v = {1'b1, 5'd9, 5'd12, 2'd2};
            3'b100: v = {1'b1, 5'd9, 5'd13, 2'd3};
            3'b011: v = {1'b1, 5'd9, 5'd11, 2'd0};
            3'b010: v = {1'b1, 5'd9, 5'd12, 2'd1};
            3'b001: v = {1'b1, 5'd9, 5'd13, 2'd2};
            3'b000: v = {1'b1, 5'd9, 5'd12, 2'd0};
        endcase
        r = r | ({13{oh[5]}} & v);
        case (w[8:6])
            3'b111: v = {1'b1, 5'd9, 5'd13, 2'd1};
            3'b110: v = {1'b1, 5'd9, 5'd13, 2'd1};
            3'b101: v = {1'b1, 5'd10, 5'd13, 2'd0};
            3'b100: v = {1'b1, 5'd10, 5'd14, 2'd1};
            3'b011: v = {1'b1, 5'd10, 5'd14, 2'd2};
            3'b010: v = {1'b1, 5'd10, 5'd14, 2'd3};
            3'b001: v = {1'b1, 5'd10, 5'd14, 2'd0};
            3'b000: v = {1'b1, 5'd10, 5'd15, 2'd1};
        endcase
        r = r | ({13{oh[6]}} & v);
        case (w[7:6])
            2'b11: v = {1'b1, 5'd10, 5'd15, 2'd2};
            2'b10: v = {1'b1, 5'd10, 5'd15, 2'd3};
            2'b01: v = {1'b1, 5'd10, 5'd15, 2'd0};
            2'b00: v = {1'b1, 5'd10, 5'd16, 2'd1};
        endcase
        r = r | ({13{oh[7]}} & v);
        case (w[6:6])
            1'b1: v = {1'b1, 5'd10, 5'd16, 2'd2};
            1'b0: v = {1'b1, 5'd10, 5'd16, 2'd3};
        endcase
        r = r | ({13{oh[8]}} & v);
        r = r | ({13{oh[9]}} & {1'b1, 5'd10, 5'd16, 2'd0});
        return r;
    endfunction

    // coeff_token, chroma dc
    function automatic logic [12:0] ct_cdc(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [12:0] r;
        logic [12:0] v;
        r = '0;
        r = r | ({13{oh[0]}} & {1'b1, 5'd1, 5'd1, 2'd1});
        r = r | ({13{oh[1]}} & {1'b1, 5'd2, 5'd0, 2'd0});
        r = r | ({13{oh[2]}} & {1'b1, 5'd3, 5'd2, 2'd2});
        case (w[11:10])
            2'b11: v = {1'b1, 5'd6, 5'd1, 2'd0};
            2'b10: v = {1'b1, 5'd6, 5'd2, 2'd1};
            2'b01: v = {1'b1, 5'd6, 5'd3, 2'd3};
            2'b00: v = {1'b1, 5'd6, 5'd2, 2'd0};
        endcase
        r = r | ({13{oh[3]}} & v);
        case (w[10:10])
            1'b1: v = {1'b1, 5'd6, 5'd3, 2'd0};
            1'b0: v = {1'b1, 5'd6, 5'd4, 2'd0};
        endcase
        r = r | ({13{oh[4]}} & v);
        case (w[9:9])
            1'b1: v = {1'b1, 5'd7, 5'd3, 2'd1};
            1'b0: v = {1'b1, 5'd7, 5'd3, 2'd2};
        endcase
        r = r | ({13{oh[5]}} & v);
        case (w[8:8])
            1'b1: v = {1'b1, 5'd8, 5'd4, 2'd1};
            1'b0: v = {1'b1, 5'd8, 5'd4, 2'd2};
        endcase
        r = r | ({13{oh[6]}} & v);
        r = r | ({13{zp[7]}} & {1'b1, 5'd7, 5'd4, 2'd3});
        return r;
    endfunction

    // total_zeros, 4x4 blocks
    function automatic logic [8:0] tz_1(input logic [15:0] w, input logic [16:0] oh);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd1};
            1'b0: v = {1'b1, 4'd3, 4'd2};
        endcase
        r = r | ({9{oh[1]}} & v);
        case (w[12:12])
            1'b1: v = {1'b1, 4'd4, 4'd3};
            1'b0: v = {1'b1, 4'd4, 4'd4};
        endcase
        r = r | ({9{oh[2]}} & v);
        case (w[11:11])
            1'b1: v = {1'b1, 4'd5, 4'd5};
            1'b0: v = {1'b1, 4'd5, 4'd6};
        endcase
        r = r | ({9{oh[3]}} & v);
        case (w[10:10])
            1'b1: v = {1'b1, 4'd6, 4'd7};
            1'b0: v = {1'b1, 4'd6, 4'd8};
        endcase
        r = r | ({9{oh[4]}} & v);
        case (w[9:9])
            1'b1: v = {1'b1, 4'd7, 4'd9};
            1'b0: v = {1'b1, 4'd7, 4'd10};
        endcase
        r = r | ({9{oh[5]}} & v);
        case (w[8:8])
            1'b1: v = {1'b1, 4'd8, 4'd11};
            1'b0: v = {1'b1, 4'd8, 4'd12};
        endcase
        r = r | ({9{oh[6]}} & v);
        case (w[7:7])
            1'b1: v = {1'b1, 4'd9, 4'd13};
            1'b0: v = {1'b1, 4'd9, 4'd14};
        endcase
        r = r | ({9{oh[7]}} & v);
        r = r | ({9{oh[8]}} & {1'b1, 4'd9, 4'd15});
        return r;
    endfunction

    function automatic logic [8:0] tz_2(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd0};
            2'b10: v = {1'b1, 4'd3, 4'd1};
            2'b01: v = {1'b1, 4'd3, 4'd2};
            2'b00: v = {1'b1, 4'd3, 4'd3};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:12])
            2'b11: v = {1'b1, 4'd3, 4'd4};
            2'b10: v = {1'b1, 4'd3, 4'd4};
            2'b01: v = {1'b1, 4'd4, 4'd5};
            2'b00: v = {1'b1, 4'd4, 4'd6};
        endcase
        r = r | ({9{oh[1]}} & v);
        case (w[12:12])
            1'b1: v = {1'b1, 4'd4, 4'd7};
            1'b0: v = {1'b1, 4'd4, 4'd8};
        endcase
        r = r | ({9{oh[2]}} & v);
        case (w[11:11])
            1'b1: v = {1'b1, 4'd5, 4'd9};
            1'b0: v = {1'b1, 4'd5, 4'd10};
        endcase
        r = r | ({9{oh[3]}} & v);
        case (w[10:10])
            1'b1: v = {1'b1, 4'd6, 4'd11};
            1'b0: v = {1'b1, 4'd6, 4'd12};
        endcase
        r = r | ({9{oh[4]}} & v);
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd13});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd14});
        return r;
    endfunction

    function automatic logic [8:0] tz_3(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd1};
            2'b10: v = {1'b1, 4'd3, 4'd2};
            2'b01: v = {1'b1, 4'd3, 4'd3};
            2'b00: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:12])
            2'b11: v = {1'b1, 4'd3, 4'd7};
            2'b10: v = {1'b1, 4'd3, 4'd7};
            2'b01: v = {1'b1, 4'd4, 4'd0};
            2'b00: v = {1'b1, 4'd4, 4'd4};
        endcase
        r = r | ({9{oh[1]}} & v);
        case (w[12:12])
            1'b1: v = {1'b1, 4'd4, 4'd5};
            1'b0: v = {1'b1, 4'd4, 4'd8};
        endcase
        r = r | ({9{oh[2]}} & v);
        case (w[11:11])
            1'b1: v = {1'b1, 4'd5, 4'd9};
            1'b0: v = {1'b1, 4'd5, 4'd10};
        endcase
        r = r | ({9{oh[3]}} & v);
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd12});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd11});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd13});
        return r;
    endfunction

    function automatic logic [8:0] tz_4(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd1};
            2'b10: v = {1'b1, 4'd3, 4'd4};
            2'b01: v = {1'b1, 4'd3, 4'd5};
            2'b00: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:12])
            2'b11: v = {1'b1, 4'd3, 4'd8};
            2'b10: v = {1'b1, 4'd3, 4'd8};
            2'b01: v = {1'b1, 4'd4, 4'd2};
            2'b00: v = {1'b1, 4'd4, 4'd3};
        endcase
        r = r | ({9{oh[1]}} & v);
        case (w[12:12])
            1'b1: v = {1'b1, 4'd4, 4'd7};
            1'b0: v = {1'b1, 4'd4, 4'd9};
        endcase
        r = r | ({9{oh[2]}} & v);
        case (w[11:11])
            1'b1: v = {1'b1, 4'd5, 4'd0};
            1'b0: v = {1'b1, 4'd5, 4'd10};
        endcase
        r = r | ({9{oh[3]}} & v);
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd11});
        r = r | ({9{zp[5]}} & {1'b1, 4'd5, 4'd12});
        return r;
    endfunction

    function automatic logic [8:0] tz_5(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd3};
            2'b10: v = {1'b1, 4'd3, 4'd4};
            2'b01: v = {1'b1, 4'd3, 4'd5};
            2'b00: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:12])
            2'b11: v = {1'b1, 4'd3, 4'd7};
            2'b10: v = {1'b1, 4'd3, 4'd7};
            2'b01: v = {1'b1, 4'd4, 4'd0};
            2'b00: v = {1'b1, 4'd4, 4'd1};
        endcase
        r = r | ({9{oh[1]}} & v);
        case (w[12:12])
            1'b1: v = {1'b1, 4'd4, 4'd2};
            1'b0: v = {1'b1, 4'd4, 4'd8};
        endcase
        r = r | ({9{oh[2]}} & v);
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd10});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd9});
        r = r | ({9{zp[5]}} & {1'b1, 4'd5, 4'd11});
        return r;
    endfunction

    function automatic logic [8:0] tz_6(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd2};
            2'b10: v = {1'b1, 4'd3, 4'd3};
            2'b01: v = {1'b1, 4'd3, 4'd4};
            2'b00: v = {1'b1, 4'd3, 4'd5};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd6};
            1'b0: v = {1'b1, 4'd3, 4'd7};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd9});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd8});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd1});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd0});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd10});
        return r;
    endfunction

    function automatic logic [8:0] tz_7(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd2, 4'd5};
            2'b10: v = {1'b1, 4'd2, 4'd5};
            2'b01: v = {1'b1, 4'd3, 4'd2};
            2'b00: v = {1'b1, 4'd3, 4'd3};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd4};
            1'b0: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd8});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd7});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd1});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd0});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd9});
        return r;
    endfunction

    function automatic logic [8:0] tz_8(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd4};
            1'b0: v = {1'b1, 4'd2, 4'd5};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd3};
            1'b0: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd7});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd1});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd2});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd0});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd8});
        return r;
    endfunction

    function automatic logic [8:0] tz_9(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd3};
            1'b0: v = {1'b1, 4'd2, 4'd4};
        endcase
        r = r | ({9{oh[0]}} & v);
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd6});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd5});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd2});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd7});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd0});
        r = r | ({9{zp[6]}} & {1'b1, 4'd6, 4'd1});
        return r;
    endfunction

    function automatic logic [8:0] tz_10(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd3};
            1'b0: v = {1'b1, 4'd2, 4'd4};
        endcase
        r = r | ({9{oh[0]}} & v);
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd5});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd2});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd6});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd0});
        r = r | ({9{zp[5]}} & {1'b1, 4'd5, 4'd1});
        return r;
    endfunction

    function automatic logic [8:0] tz_11(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd4});
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd5};
            1'b0: v = {1'b1, 4'd3, 4'd3};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd2});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd1});
        r = r | ({9{zp[4]}} & {1'b1, 4'd4, 4'd0});
        return r;
    endfunction

    function automatic logic [8:0] tz_12(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd3});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd2});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd4});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd1});
        r = r | ({9{zp[4]}} & {1'b1, 4'd4, 4'd0});
        return r;
    endfunction

    function automatic logic [8:0] tz_13(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd2});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd3});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd1});
        r = r | ({9{zp[3]}} & {1'b1, 4'd3, 4'd0});
        return r;
    endfunction

    function automatic logic [8:0] tz_14(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd2});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd1});
        r = r | ({9{zp[2]}} & {1'b1, 4'd2, 4'd0});
        return r;
    endfunction

    function automatic logic [8:0] tz_15(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd1});
        r = r | ({9{zp[1]}} & {1'b1, 4'd1, 4'd0});
        return r;
    endfunction

    // total_zeros, chroma dc
    function automatic logic [8:0] tzc_1(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd1});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd2});
        r = r | ({9{zp[3]}} & {1'b1, 4'd3, 4'd3});
        return r;
    endfunction

    function automatic logic [8:0] tzc_2(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd1});
        r = r | ({9{zp[2]}} & {1'b1, 4'd2, 4'd2});
        return r;
    endfunction

    function automatic logic [8:0] tzc_3(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        r = r | ({9{zp[1]}} & {1'b1, 4'd1, 4'd1});
        return r;
    endfunction

    // run_before, by zerosLeft
    function automatic logic [8:0] rb_1(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        r = r | ({9{zp[1]}} & {1'b1, 4'd1, 4'd1});
        return r;
    endfunction

    function automatic logic [8:0] rb_2(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        r = '0;
        r = r | ({9{oh[0]}} & {1'b1, 4'd1, 4'd0});
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd1});
        r = r | ({9{zp[2]}} & {1'b1, 4'd2, 4'd2});
        return r;
    endfunction

    function automatic logic [8:0] rb_3(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd0};
            1'b0: v = {1'b1, 4'd2, 4'd1};
        endcase
        r = r | ({9{oh[0]}} & v);
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd2});
        r = r | ({9{zp[2]}} & {1'b1, 4'd2, 4'd3});
        return r;
    endfunction

    function automatic logic [8:0] rb_4(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd0};
            1'b0: v = {1'b1, 4'd2, 4'd1};
        endcase
        r = r | ({9{oh[0]}} & v);
        r = r | ({9{oh[1]}} & {1'b1, 4'd2, 4'd2});
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd3});
        r = r | ({9{zp[3]}} & {1'b1, 4'd3, 4'd4});
        return r;
    endfunction

    function automatic logic [8:0] rb_5(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:14])
            1'b1: v = {1'b1, 4'd2, 4'd0};
            1'b0: v = {1'b1, 4'd2, 4'd1};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd2};
            1'b0: v = {1'b1, 4'd3, 4'd3};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd4});
        r = r | ({9{zp[3]}} & {1'b1, 4'd3, 4'd5});
        return r;
    endfunction

    function automatic logic [8:0] rb_6(input logic [15:0] w, input logic [16:0] oh, input logic [16:0] zp);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd2, 4'd0};
            2'b10: v = {1'b1, 4'd2, 4'd0};
            2'b01: v = {1'b1, 4'd3, 4'd5};
            2'b00: v = {1'b1, 4'd3, 4'd6};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd3};
            1'b0: v = {1'b1, 4'd3, 4'd4};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd2});
        r = r | ({9{zp[3]}} & {1'b1, 4'd3, 4'd1});
        return r;
    endfunction

    // run_before, zerosLeft > 6
    function automatic logic [8:0] rb_7(input logic [15:0] w, input logic [16:0] oh);
        logic [8:0] r;
        logic [8:0] v;
        r = '0;
        case (w[14:13])
            2'b11: v = {1'b1, 4'd3, 4'd0};
            2'b10: v = {1'b1, 4'd3, 4'd1};
            2'b01: v = {1'b1, 4'd3, 4'd2};
            2'b00: v = {1'b1, 4'd3, 4'd3};
        endcase
        r = r | ({9{oh[0]}} & v);
        case (w[13:13])
            1'b1: v = {1'b1, 4'd3, 4'd4};
            1'b0: v = {1'b1, 4'd3, 4'd5};
        endcase
        r = r | ({9{oh[1]}} & v);
        r = r | ({9{oh[2]}} & {1'b1, 4'd3, 4'd6});
        r = r | ({9{oh[3]}} & {1'b1, 4'd4, 4'd7});
        r = r | ({9{oh[4]}} & {1'b1, 4'd5, 4'd8});
        r = r | ({9{oh[5]}} & {1'b1, 4'd6, 4'd9});
        r = r | ({9{oh[6]}} & {1'b1, 4'd7, 4'd10});
        r = r | ({9{oh[7]}} & {1'b1, 4'd8, 4'd11});
        r = r | ({9{oh[8]}} & {1'b1, 4'd9, 4'd12});
        r = r | ({9{oh[9]}} & {1'b1, 4'd10, 4'd13});
        r = r | ({9{oh[10]}} & {1'b1, 4'd11, 4'd14});
        return r;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // window and waiting word
    logic [63:0] win_q;
    logic [6:0]  cnt_q;
    logic [31:0] wt_word_q;
    logic [5:0]  wt_bits_q;
    logic        wt_end_q;
    logic        wt_valid_q;
    logic        endwin_q;
    logic [6:0]  lb_q;
    logic        err_q;

    // residual block state
    logic [4:0]  tc_q;        // TotalCoeff
    logic [1:0]  t1_q;        // TrailingOnes
    logic [4:0]  maxn_q;      // maxNumCoeff: 4, 15 or 16
    logic        first_q;     // first scan position, 1 for ac blocks
    logic        cdc_q;       // chroma dc block
    logic [2:0]  sl_q;        // suffixLength
    logic [4:0]  li_q;        // levels decoded
    logic [4:0]  ri_q;        // runb done
    logic [3:0]  zl_q;        // zerosLeft
    logic [3:0]  pos_q;       // scan position of the next level to place

    // e/m state
    logic [3:0]  m_op_q;
    logic [31:0] m_top_q;     // window bits 63:32 as e saw them
    logic [5:0]  m_len_q;     // symbol length
    logic [5:0]  m_lz_q;      // clz result
    logic        m_bad_q;     // ue/se code longer than 31 bits
    logic        m_more_q;    // mrbsp result
    logic [4:0]  m_tc_q;      // ctok result
    logic [1:0]  m_t1_q;
    logic        m_clear_q;
    logic        m_push_q;
    logic        m_lt1_q;     // the level is a trailing one
    logic        m_lbad_q;    // level_prefix above 15
    logic [3:0]  m_prefix_q;
    logic [2:0]  m_lsl_q;     // suffixLength the level was decoded with
    logic        m_plus2_q;
    logic        m_place_q;
    logic [3:0]  m_pos_q;
    logic        m_raster_q;

    // leading zeros in e
    // zp[n]: bits 63 down to 64-n are all zero, zp[0] = 1, built as a prefix and-tree
    logic [32:0] zp;
    // oh[z]: exactly z leading zeros then a one, and the decoders need only z <= 16
    logic [16:0] oh;
    logic [5:0]  lz;          // 0..32

    logic [32:1] zpre [0:5];
    for (genvar n = 1; n <= 32; n++) begin : g_zp0
        assign zpre[0][n] = ~win_q[64 - n];
    end
    for (genvar l = 1; l <= 5; l++) begin : g_zpl
        for (genvar n = 1; n <= 32; n++) begin : g_zpn
            if (n > (1 << (l - 1))) begin : g_and
                assign zpre[l][n] = zpre[l - 1][n] & zpre[l - 1][n - (1 << (l - 1))];
            end else begin : g_pass
                assign zpre[l][n] = zpre[l - 1][n];
            end
        end
    end
    assign zp = {zpre[5], 1'b1};
    for (genvar z = 0; z <= 16; z++) begin : g_oh
        assign oh[z] = zp[z] & win_q[63 - z];
    end

    // zp thermometer to binary
    always_comb begin
        lz = '0;
        for (int b = 0; b < 6; b++) begin
            for (int k = 1; (k << b) <= 32; k += 2) begin
                if (((k + 1) << b) <= 32)
                    lz[b] = lz[b] | (zp[k << b] & ~zp[(k + 1) << b]);
                else
                    lz[b] = lz[b] | zp[k << b];
            end
        end
    end

    logic [15:0] w16;
    logic [16:0] oh16;
    logic [16:0] zp16;
    assign w16  = win_q[63:48];
    assign oh16 = oh;
    assign zp16 = zp[16:0];

    // instruction decode in e
    logic e_ue, e_se, e_getb, e_getbr, e_clz, e_ctok, e_lvl, e_tzero, e_runb;
    assign e_ue    = (e_bs_op == OP_UE);
    assign e_se    = (e_bs_op == OP_SE);
    assign e_getb  = (e_bs_op == OP_GETB);
    assign e_getbr = (e_bs_op == OP_GETBR);
    assign e_clz   = (e_bs_op == OP_CLZ);
    assign e_ctok  = (e_bs_op == OP_CTOK);
    assign e_lvl   = (e_bs_op == OP_LVL);
    assign e_tzero = (e_bs_op == OP_TZERO);
    assign e_runb  = (e_bs_op == OP_RUNB);

    // ue and se, 15 leading zeros at most
    logic       eg_bad;
    logic [5:0] len_eg;
    assign eg_bad = zp[16];
    assign len_eg = eg_bad ? 6'd32 : {1'b0, lz[3:0], 1'b1};

    // clz, zeros and their one
    logic [5:0] len_clz;
    assign len_clz = zp[32] ? 6'd32 : (lz + 6'd1);

    // getb and getbr
    logic [5:0] n_get;
    logic       get_bad;
    logic [5:0] len_get;
    assign n_get   = e_getbr ? e_bs_opa[5:0] : e_bs_imm;
    assign get_bad = (n_get > 6'd32);
    assign len_get = get_bad ? 6'd32 : n_get;

    // mrbsp gives 0 only when the end lies within the next 32 bits and no one
    // follows the current bit, which is then the stop bit.
    logic more;
    assign more = ~(endwin_q & (cnt_q <= 7'd32)) | (|win_q[62:32]);

    // ctok table select
    logic [2:0]  cat;
    logic        nc_m1, nc_neg, nc_ge8, nc_ge4, nc_ge2;
    logic        cls_cdc, cls_flc, cls_4, cls_2, cls_0;
    logic [12:0] ct_r0, ct_r2, ct_r4, ct_rc, ct_rf, ct_sel;
    logic [4:0]  cat_maxn;
    logic        cat_first, cat_cdc;
    logic        ct_good;
    logic [4:0]  ct_tc;
    logic [1:0]  ct_t1;
    logic [5:0]  len_ct;

    assign cat     = e_bs_imm[2:0];
    assign cat_cdc = (cat == 3'd3);
    always_comb begin
        case (cat)
            3'd1, 3'd4: begin cat_maxn = 5'd15; cat_first = 1'b1; end
            3'd3:       begin cat_maxn = 5'd4;  cat_first = 1'b0; end
            default:    begin cat_maxn = 5'd16; cat_first = 1'b0; end
        endcase
    end
    assign nc_m1  = &e_bs_opa;
    assign nc_neg = e_bs_opa[31];
    assign nc_ge8 = |e_bs_opa[30:3];
    assign nc_ge4 = e_bs_opa[2];
    assign nc_ge2 = e_bs_opa[1];
    assign cls_cdc = cat_cdc | nc_m1;
    assign cls_flc = ~cls_cdc & ~nc_neg & nc_ge8;
    assign cls_4   = ~cls_cdc & ~nc_neg & ~nc_ge8 & nc_ge4;
    assign cls_2   = ~cls_cdc & ~nc_neg & ~nc_ge8 & ~nc_ge4 & nc_ge2;
    assign cls_0   = ~cls_cdc & ~cls_flc & ~cls_4 & ~cls_2;

    assign ct_r0 = ct_nc0(w16, oh16);
    assign ct_r2 = ct_nc2(w16, oh16);
    assign ct_r4 = ct_nc4(w16, oh16);
    assign ct_rc = ct_cdc(w16, oh16, zp16);
    // for nC >= 8 the code is six fixed bits, TotalCoeff-1 then TrailingOnes, except
    // that 000011 means no coefficients and 000010 and 000111 are invalid.
    always_comb begin
        logic [5:0] c;
        c = win_q[63:58];
        if (c == 6'b000011)
            ct_rf = {1'b1, 5'd6, 5'd0, 2'd0};
        else
            ct_rf = {(c != 6'b000010) && (c != 6'b000111), 5'd6, {1'b0, c[5:2]} + 5'd1, c[1:0]};
    end
    assign ct_sel = ({13{cls_0}}   & ct_r0) | ({13{cls_2}}   & ct_r2) |
                    ({13{cls_4}}   & ct_r4) | ({13{cls_cdc}} & ct_rc) |
                    ({13{cls_flc}} & ct_rf);
    assign ct_good = ct_sel[12] & (ct_sel[6:2] <= cat_maxn);
    assign ct_tc   = ct_good ? ct_sel[6:2] : 5'd0;
    assign ct_t1   = ct_good ? ct_sel[1:0] : 2'd0;
    assign len_ct  = ct_good ? {1'b0, ct_sel[11:7]} : 6'd16;

    // lvl length and prefix
    logic       lv_extra, lv_t1, lv_pbad, lv_plus2, lv_big, lv_sufhi;
    logic [3:0] lv_p;
    logic [3:0] lv_size;
    logic [5:0] lv_len_code;
    logic [5:0] len_lvl;
    logic [2:0] lv_sl1, lv_sl_next;

    assign lv_extra = (li_q >= tc_q);
    assign lv_t1    = (li_q < {3'b0, t1_q});
    assign lv_pbad  = zp[16];
    assign lv_p     = lz[3:0];
    assign lv_plus2 = (li_q == {3'b0, t1_q}) && (t1_q != 2'd3);
    always_comb begin
        if (lv_p == 4'd14 && sl_q == 3'd0)
            lv_size = 4'd4;
        else if (lv_p == 4'd15)
            lv_size = 4'd12;
        else
            lv_size = {1'b0, sl_q};
    end
    assign lv_len_code = {2'b0, lv_p} + 6'd1 + {2'b0, lv_size};
    assign len_lvl = lv_extra ? 6'd0 : lv_t1 ? 6'd1 : lv_pbad ? 6'd16 : lv_len_code;

    // suffixLength (9.2.2.1) is updated without forming levelCode lc: with
    // sL' = max(sL, 1), |level| > 3 << (sL'-1) iff lc >= 3 << sL', which for sL = 0
    // means prefix (+2) >= 6, and for sL > 0 means prefix >= 3, or prefix 2 with
    // the +2 and the top sL-1 suffix bits all ones.
    always_comb begin
        case (sl_q)
            3'd2:    lv_sufhi = win_q[60];
            3'd3:    lv_sufhi = &win_q[60:59];
            3'd4:    lv_sufhi = &win_q[60:58];
            3'd5:    lv_sufhi = &win_q[60:57];
            3'd6:    lv_sufhi = &win_q[60:56];
            default: lv_sufhi = 1'b1;
        endcase
    end
    always_comb begin
        if (sl_q == 3'd0)
            lv_big = (lv_p >= 4'd6) || (lv_plus2 && lv_p >= 4'd4);
        else
            lv_big = (lv_p >= 4'd3) || (lv_p == 4'd2 && lv_plus2 && lv_sufhi);
    end
    assign lv_sl1     = (sl_q == 3'd0) ? 3'd1 : sl_q;
    assign lv_sl_next = (lv_big && lv_sl1 < 3'd6) ? lv_sl1 + 3'd1 : lv_sl1;

    // tzero table select
    logic [8:0] tz_r4, tz_rc, tz_sel;
    logic       tz_noread, tz_ok, tz_over;
    logic [4:0] tz_lim;
    logic [3:0] tz_val;
    logic [5:0] len_tz;
    always_comb begin
        tz_r4 = '0;
        case (tc_q)
            5'd1:  tz_r4 = tz_1(w16, oh16);
            5'd2:  tz_r4 = tz_2(w16, oh16, zp16);
            5'd3:  tz_r4 = tz_3(w16, oh16, zp16);
            5'd4:  tz_r4 = tz_4(w16, oh16, zp16);
            5'd5:  tz_r4 = tz_5(w16, oh16, zp16);
            5'd6:  tz_r4 = tz_6(w16, oh16, zp16);
            5'd7:  tz_r4 = tz_7(w16, oh16, zp16);
            5'd8:  tz_r4 = tz_8(w16, oh16, zp16);
            5'd9:  tz_r4 = tz_9(w16, oh16, zp16);
            5'd10: tz_r4 = tz_10(w16, oh16, zp16);
            5'd11: tz_r4 = tz_11(w16, oh16, zp16);
            5'd12: tz_r4 = tz_12(w16, oh16, zp16);
            5'd13: tz_r4 = tz_13(w16, oh16, zp16);
            5'd14: tz_r4 = tz_14(w16, oh16, zp16);
            5'd15: tz_r4 = tz_15(w16, oh16, zp16);
            default: tz_r4 = '0;
        endcase
        case (tc_q)
            5'd1:    tz_rc = tzc_1(w16, oh16, zp16);
            5'd2:    tz_rc = tzc_2(w16, oh16, zp16);
            5'd3:    tz_rc = tzc_3(w16, oh16, zp16);
            default: tz_rc = '0;
        endcase
    end
    assign tz_sel    = cdc_q ? tz_rc : tz_r4;
    assign tz_noread = (tc_q == 5'd0) || (tc_q == maxn_q);
    assign tz_ok     = tz_sel[8];
    assign tz_lim    = maxn_q - tc_q;
    assign tz_over   = ~tz_noread & tz_ok & ({1'b0, tz_sel[3:0]} > tz_lim);
    assign tz_val    = (tz_noread | ~tz_ok) ? 4'd0 : tz_over ? tz_lim[3:0] : tz_sel[3:0];
    assign len_tz    = tz_noread ? 6'd0 : tz_ok ? {2'b0, tz_sel[7:4]} : (cdc_q ? 6'd3 : 6'd9);

    // runb table select
    logic [8:0] rb_sel;
    logic       rb_extra, rb_last, rb_read, rb_ok, rb_over;
    logic [3:0] rb_run;
    logic [5:0] len_rb;
    always_comb begin
        case (zl_q)
            4'd0:    rb_sel = '0;
            4'd1:    rb_sel = rb_1(w16, oh16, zp16);
            4'd2:    rb_sel = rb_2(w16, oh16, zp16);
            4'd3:    rb_sel = rb_3(w16, oh16, zp16);
            4'd4:    rb_sel = rb_4(w16, oh16, zp16);
            4'd5:    rb_sel = rb_5(w16, oh16, zp16);
            4'd6:    rb_sel = rb_6(w16, oh16, zp16);
            default: rb_sel = rb_7(w16, oh16);
        endcase
    end
    assign rb_extra = (ri_q >= tc_q);
    assign rb_last  = (ri_q == tc_q - 5'd1);
    assign rb_read  = ~rb_extra & ~rb_last & (zl_q != 4'd0);
    assign rb_ok    = rb_sel[8];
    assign rb_over  = rb_read & rb_ok & (rb_sel[3:0] > zl_q);
    assign rb_run   = (~rb_read | ~rb_ok) ? 4'd0 : rb_over ? zl_q : rb_sel[3:0];
    assign len_rb   = ~rb_read ? 6'd0 : rb_ok ? {2'b0, rb_sel[7:4]} : 6'd11;

    // one-cycle shift and merge loop
    logic [5:0] e_len;
    assign e_len = ({6{e_ue | e_se}} & len_eg)  | ({6{e_getb | e_getbr}} & len_get) |
                   ({6{e_clz}}       & len_clz) | ({6{e_ctok}}           & len_ct)  |
                   ({6{e_lvl}}       & len_lvl) | ({6{e_tzero}}          & len_tz)  |
                   ({6{e_runb}}      & len_rb);

    // word that may merge
    logic        pk_take;
    logic [31:0] pk_masked;
    logic        src_valid;
    logic [31:0] src_word;
    logic [5:0]  src_bits;
    logic        src_end;
    logic        end_pulse;
    assign end_pulse = pk_force_end | pk_end_only;
    assign pk_word_ready = ~wt_valid_q & ~endwin_q;
    assign pk_take   = pk_word_valid & pk_word_ready;
    assign pk_masked = pk_word & ~(32'hFFFF_FFFF >> pk_word_bits);
    assign src_valid = wt_valid_q | pk_take;
    assign src_word  = wt_valid_q ? wt_word_q : pk_masked;
    assign src_bits  = wt_valid_q ? wt_bits_q : pk_word_bits;
    assign src_end   = wt_valid_q ? (wt_end_q | end_pulse) : (pk_word_end | end_pulse);

    // the word is placed after the valid bits from registers only, so that just
    // the shift by e_len below waits on e's symbol.
    logic [95:0] src_at_cnt;
    assign src_at_cnt = {src_word, 64'b0} >> cnt_q;

    // count with the word, at most 96
    logic [6:0] cnt_src;
    assign cnt_src = cnt_q + {1'b0, src_bits};

    logic signed [7:0] left;       // bits left after e's symbol
    logic              under;      // the symbol ran past the end
    logic              fits;       // 0 <= left <= 32
    logic              merge;
    logic [6:0]        left_c;
    logic [63:0]       src_top;
    logic [63:0]       win_sh;
    assign left   = $signed({1'b0, cnt_q}) - $signed({2'b0, e_len});
    assign under  = left[7];
    assign fits   = ~under & ~(left > 8'sd32);
    assign merge  = src_valid & fits;
    assign left_c = under ? 7'd0 : left[6:0];
    assign win_sh = win_q << e_len;
    assign src_top = 64'((src_at_cnt << e_len) >> 32);

    logic [63:0] win_d;
    logic [6:0]  cnt_d;
    assign win_d = win_sh | (merge ? src_top : 64'b0);
    assign cnt_d = merge ? (cnt_src - {1'b0, e_len}) : left_c;

    // d stage hold
    logic [5:0] d_need;
    logic       d_is_bs;
    logic       wt_ok;
    logic       pk_ok;
    assign d_need  = longest_code(d_bs_op, d_bs_n);
    assign d_is_bs = is_bs_op(d_bs_op);
    // a full or last word waiting lets d go, since it merges or the window
    // keeps more than 32 bits.
    assign wt_ok   = wt_valid_q & ((wt_bits_q == 6'd32) | wt_end_q);
    assign pk_ok   = pk_take & ((pk_word_bits == 6'd32) | pk_word_end);
    assign bs_d_ok = ~d_is_bs | endwin_q | wt_ok | pk_ok | ({1'b0, lb_q} >= {2'b0, d_need});

    // lower bound two cycles ahead
    // the two sums without e's symbol are formed first, so that e_len meets a
    // single subtraction as it does for cnt_d.
    logic [5:0]        lb_take;
    logic signed [7:0] lb_kept;
    logic signed [7:0] lb_merged;
    logic signed [7:0] lb_kept_left;
    logic signed [7:0] lb_merged_left;
    logic [6:0]        lb_next;
    assign lb_take        = (d_is_bs & bs_d_ok) ? d_need : 6'd0;
    assign lb_kept        = $signed({1'b0, cnt_q}) - $signed({2'b0, lb_take});
    assign lb_merged      = $signed({1'b0, cnt_src}) - $signed({2'b0, lb_take});
    assign lb_kept_left   = lb_kept - $signed({2'b0, e_len});
    assign lb_merged_left = lb_merged - $signed({2'b0, e_len});
    always_comb begin
        if (under)
            lb_next = 7'd0;
        else if (merge)
            lb_next = lb_merged_left[7] ? 7'd0 : lb_merged_left[6:0];
        else
            lb_next = lb_kept_left[7] ? 7'd0 : lb_kept_left[6:0];
    end

    // errors found in e
    logic e_err;
    assign e_err = ((e_ue | e_se) & eg_bad) |
                   ((e_getb | e_getbr) & get_bad) |
                   (e_clz & zp[32]) |
                   (e_ctok & ~ct_good) |
                   (e_lvl & (lv_extra | (~lv_t1 & lv_pbad))) |
                   (e_tzero & ~tz_noread & (~tz_ok | tz_over)) |
                   (e_runb & (rb_extra | (rb_read & ~rb_ok) | rb_over)) |
                   under;

    // window registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_q      <= '0;
            cnt_q      <= '0;
            wt_word_q  <= '0;
            wt_bits_q  <= '0;
            wt_end_q   <= 1'b0;
            wt_valid_q <= 1'b0;
            endwin_q   <= 1'b0;
            lb_q       <= '0;
            err_q      <= 1'b0;
        end else begin
            err_q <= (err_q & ~bs_error_clear) | e_err | pk_force_end;
            if (bs_flush) begin
                win_q      <= '0;
                cnt_q      <= '0;
                wt_valid_q <= 1'b0;
                wt_end_q   <= 1'b0;
                endwin_q   <= 1'b0;
                lb_q       <= '0;
            end else begin
                win_q <= win_d;
                cnt_q <= cnt_d;
                lb_q  <= lb_next;
                if (wt_valid_q) begin
                    if (merge)
                        wt_valid_q <= 1'b0;
                    else
                        wt_end_q <= wt_end_q | end_pulse;
                end else if (pk_take && !merge) begin
                    wt_valid_q <= 1'b1;
                    wt_word_q  <= pk_masked;
                    wt_bits_q  <= pk_word_bits;
                    wt_end_q   <= pk_word_end | end_pulse;
                end
                if ((merge && src_end) || (end_pulse && !wt_valid_q && !pk_take))
                    endwin_q <= 1'b1;
            end
        end
    end

    // residual block state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tc_q    <= '0;
            t1_q    <= '0;
            maxn_q  <= 5'd16;
            first_q <= 1'b0;
            cdc_q   <= 1'b0;
            sl_q    <= '0;
            li_q    <= '0;
            ri_q    <= '0;
            zl_q    <= '0;
            pos_q   <= '0;
        end else begin
            if (e_ctok) begin
                tc_q    <= ct_tc;
                t1_q    <= ct_t1;
                maxn_q  <= cat_maxn;
                first_q <= cat_first;
                cdc_q   <= cat_cdc;
                sl_q    <= ((ct_tc > 5'd10) && (ct_t1 != 2'd3)) ? 3'd1 : 3'd0;
                li_q    <= '0;
                ri_q    <= '0;
                zl_q    <= '0;
                pos_q   <= {3'b0, cat_first} + ct_tc[3:0] - 4'd1;
            end
            if (e_lvl && !lv_extra) begin
                li_q <= li_q + 5'd1;
                if (!lv_t1 && !lv_pbad)
                    sl_q <= lv_sl_next;
            end
            if (e_tzero) begin
                zl_q  <= tz_val;
                pos_q <= {3'b0, first_q} + tc_q[3:0] - 4'd1 + tz_val;
            end
            if (e_runb && !rb_extra) begin
                ri_q  <= ri_q + 5'd1;
                zl_q  <= zl_q - rb_run;
                pos_q <= pos_q - rb_run - 4'd1;
            end
        end
    end

    // e/m registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_op_q     <= 4'hF;
            m_top_q    <= '0;
            m_len_q    <= '0;
            m_lz_q     <= '0;
            m_bad_q    <= 1'b0;
            m_more_q   <= 1'b0;
            m_tc_q     <= '0;
            m_t1_q     <= '0;
            m_clear_q  <= 1'b0;
            m_push_q   <= 1'b0;
            m_lt1_q    <= 1'b0;
            m_lbad_q   <= 1'b0;
            m_prefix_q <= '0;
            m_lsl_q    <= '0;
            m_plus2_q  <= 1'b0;
            m_place_q  <= 1'b0;
            m_pos_q    <= '0;
            m_raster_q <= 1'b0;
        end else begin
            m_op_q     <= e_bs_op;
            m_top_q    <= win_q[63:32];
            m_len_q    <= e_len;
            m_lz_q     <= lz;
            m_bad_q    <= eg_bad;
            m_more_q   <= more;
            m_tc_q     <= ct_tc;
            m_t1_q     <= ct_t1;
            m_clear_q  <= e_ctok;
            m_push_q   <= e_lvl & ~lv_extra;
            m_lt1_q    <= lv_t1;
            m_lbad_q   <= lv_pbad;
            m_prefix_q <= lv_p;
            m_lsl_q    <= sl_q;
            m_plus2_q  <= lv_plus2;
            m_place_q  <= e_runb & ~rb_extra;
            m_pos_q    <= pos_q;
            m_raster_q <= cdc_q;
        end
    end

    // values in m
    // top m_len_q window bits, right-aligned, and 0 for a length of 0
    logic [31:0] m_raw;
    logic [31:0] m_half;
    assign m_raw  = 32'(({32'b0, m_top_q} << m_len_q) >> 32);
    assign m_half = {1'b0, m_raw[31:1]};

    always_comb begin
        case (m_op_q)
            OP_UE:    m_bs_value = m_bad_q ? 32'hFFFF_FFFF : m_raw - 32'd1;
            // the top bits are codeNum + 1, so even gives +half and odd -half
            OP_SE:    m_bs_value = m_bad_q ? 32'hFFFF_FFFF : m_raw[0] ? (~m_half + 32'd1) : m_half;
            OP_GETB,
            OP_GETBR: m_bs_value = m_raw;
            OP_CLZ:   m_bs_value = {26'b0, m_lz_q};
            OP_MRBSP: m_bs_value = {31'b0, m_more_q};
            OP_CTOK:  m_bs_value = {22'b0, m_t1_q, 3'b0, m_tc_q};
            default:  m_bs_value = 32'b0;
        endcase
    end

    // level value (9.2.2.1)
    // an odd levelCode lc gives -(lc+1)/2, which is ~(lc >> 1).
    logic [11:0] m_after;      // the 12 bits after the prefix and its one
    logic [11:0] m_suf;
    logic [3:0]  m_size;
    logic [13:0] m_lc;
    logic [15:0] m_level;
    assign m_after = 12'((m_top_q << ({1'b0, m_prefix_q} + 5'd1)) >> 20);
    always_comb begin
        if (m_prefix_q == 4'd14 && m_lsl_q == 3'd0)
            m_size = 4'd4;
        else if (m_prefix_q == 4'd15)
            m_size = 4'd12;
        else
            m_size = {1'b0, m_lsl_q};
    end
    assign m_suf = m_after >> (4'd12 - m_size);
    always_comb begin
        m_lc = ({10'b0, m_prefix_q} << m_lsl_q) + {2'b0, m_suf};
        if (m_prefix_q == 4'd15 && m_lsl_q == 3'd0)
            m_lc = m_lc + 14'd15;
        if (m_plus2_q)
            m_lc = m_lc + 14'd2;
        if (m_lt1_q)
            m_level = m_top_q[31] ? 16'hFFFF : 16'd1;
        else if (m_lbad_q)
            m_level = 16'd0;
        else if (m_lc[0])
            m_level = ~{3'b0, m_lc[13:1]};
        else
            m_level = {3'b0, m_lc[13:1]} + 16'd1;
    end

    assign bs_asm_clear  = m_clear_q;
    assign bs_asm_push   = m_push_q;
    assign bs_asm_level  = m_level;
    assign bs_asm_place  = m_place_q;
    assign bs_asm_pos    = m_pos_q;
    assign bs_asm_raster = m_raster_q;
    assign bs_error      = err_q;

    logic unused_ok;
    assign unused_ok = &{1'b0, scan_en};

endmodule
