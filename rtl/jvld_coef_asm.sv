module jvld_coef_asm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // bitstream unit, m stage
    input  logic        bs_asm_clear,
    input  logic        bs_asm_push,
    input  logic [15:0] bs_asm_level,
    input  logic        bs_asm_place,
    input  logic [3:0]  bs_asm_pos,
    input  logic        bs_asm_raster,

    // core
    input  logic [1:0]  d_asm_op,         // 1 bput, 2 cmb
    output logic        asm_d_ok,
    input  logic [1:0]  m_asm_op,         // 1 bput, 2 cmb
    input  logic [4:0]  m_asm_tag,
    output logic        asm_illegal,      // one-cycle pulse: a 33rd block was dropped

    // coefficient port
    output logic [63:0] coef_data,
    output logic [4:0]  coef_block,
    output logic        coef_last,
    output logic        coef_valid,
    input  logic        coef_ready
);

    localparam logic [1:0] ASM_BPUT = 2'd1;
    localparam logic [1:0] ASM_CMB  = 2'd2;

    // zigzag scan to raster, row * 4 + column
    function automatic logic [3:0] zigzag(input logic [3:0] k);
        case (k)
            4'd0:  zigzag = 4'd0;
            4'd1:  zigzag = 4'd1;
            4'd2:  zigzag = 4'd4;
            4'd3:  zigzag = 4'd8;
            4'd4:  zigzag = 4'd5;
            4'd5:  zigzag = 4'd2;
            4'd6:  zigzag = 4'd3;
            4'd7:  zigzag = 4'd6;
            4'd8:  zigzag = 4'd9;
            4'd9:  zigzag = 4'd12;
            4'd10: zigzag = 4'd13;
            4'd11: zigzag = 4'd10;
            4'd12: zigzag = 4'd7;
            4'd13: zigzag = 4'd11;
            4'd14: zigzag = 4'd14;
            default: zigzag = 4'd15;
        endcase
    endfunction

    logic m_bput, m_cmb;
    assign m_bput = (m_asm_op == ASM_BPUT);
    assign m_cmb  = (m_asm_op == ASM_CMB);

    // level store and 4x4 buffer
    logic [15:0] lst_q [16];
    logic [3:0]  lst_wr_q;
    logic [3:0]  lst_rd_q;
    logic [15:0] buf_q [16];      // raster order
    logic [3:0]  place_at;

    assign place_at = bs_asm_raster ? bs_asm_pos : zigzag(bs_asm_pos);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lst_wr_q <= '0;
            lst_rd_q <= '0;
        end else if (bs_asm_clear) begin
            lst_wr_q <= '0;
            lst_rd_q <= '0;
        end else begin
            if (bs_asm_push)
                lst_wr_q <= lst_wr_q + 4'd1;
            if (bs_asm_place)
                lst_rd_q <= lst_rd_q + 4'd1;
        end
    end

    // store and buffer entries, one clock gate each
    // a new block empties both, so a missing level places 0. the level is
    // held at zero outside a push to keep the entries' data pins quiet.
    logic [15:0] lst_in;

    assign lst_in = (bs_asm_push & ~bs_asm_clear) ? bs_asm_level : 16'd0;

    for (genvar i = 0; i < 16; i++) begin : g_level
        logic        lst_clk, buf_clk;
        logic [15:0] lst_value, buf_value;

        jvld_clock_gate u_lst_gate (
            .clk       (clk),
            .enable    (bs_asm_clear | (bs_asm_push & (lst_wr_q == 4'(i)))),
            .scan_en   (scan_en),
            .gated_clk (lst_clk)
        );

        jvld_clock_gate u_buf_gate (
            .clk       (clk),
            .enable    (bs_asm_clear | (bs_asm_place & (place_at == 4'(i)))),
            .scan_en   (scan_en),
            .gated_clk (buf_clk)
        );

        always_ff @(posedge lst_clk or negedge rst_n) begin
            if (!rst_n)
                lst_value <= '0;
            else
                lst_value <= lst_in;
        end

        always_ff @(posedge buf_clk or negedge rst_n) begin
            if (!rst_n)
                buf_value <= '0;
            else
                buf_value <= bs_asm_clear ? 16'd0 : lst_q[lst_rd_q];
        end

        assign lst_q[i] = lst_value;
        assign buf_q[i] = buf_value;
    end

    // bank counts and tags
    logic        cur_q;               // bank that bput writes
    logic [5:0]  nblk_q [2];          // blocks put in each bank, 0..32
    logic [4:0]  tag_q [2][32];
    logic        oth_busy_q;          // bank ~cur_q is closed and not yet fully read
    logic [7:0]  oth_words_q;         // words in it, 4 to 128

    // write engine, row per cycle
    logic [63:0] cp_q [4];
    logic [2:0]  eng_left_q;          // rows left to write, 0..4
    logic [1:0]  eng_row_q;
    logic        eng_bank_q;
    logic [4:0]  eng_blk_q;

    logic        bput_full;           // a 33rd block
    logic        bput_go;
    logic        cur_empty;
    assign cur_empty = (nblk_q[cur_q] == 6'd0);
    assign bput_full = m_bput & (nblk_q[cur_q] == 6'd32);
    assign bput_go   = m_bput & ~bput_full;

    // ops now in e are tracked here, since e is not an input; an op that the
    // core held or squashed in d only makes asm_d_ok wait one more cycle.
    logic [1:0]  e_asm_op_q;
    logic        e_bput, e_cmb;
    assign e_bput = (e_asm_op_q == ASM_BPUT);
    assign e_cmb  = (e_asm_op_q == ASM_CMB);

    // bput waits while the engine may still read the previous copy, up to four
    // cycles after its m. cmb waits for any cmb in flight and for the other bank
    // to be fully read, unless the bank it would close is empty.
    logic bput_ok, cmb_ok;
    assign bput_ok = ~e_bput & ~m_bput & (eng_left_q <= 3'd3);
    assign cmb_ok  = ~e_cmb & ~m_cmb &
                     (~oth_busy_q | (cur_empty & ~e_bput & ~m_bput));
    always_comb begin
        case (d_asm_op)
            ASM_BPUT: asm_d_ok = bput_ok;
            ASM_CMB:  asm_d_ok = cmb_ok;
            default:  asm_d_ok = 1'b1;
        endcase
    end

    // closed bank drain
    logic [6:0]  dr_ptr_q;            // next word of bank ~cur_q to read
    logic        dr_pend_wr;          // the engine still writes the closed bank
    logic [2:0]  held;                // words in the skid buffer and in flight
    logic        rd_go;
    logic        p1_valid_q, p2_valid_q;
    logic        p1_bank_q,  p2_bank_q;
    logic [4:0]  p1_tag_q,   p2_tag_q;
    logic        p1_last_q,  p2_last_q;
    logic        sk_valid_q;
    logic [63:0] sk_data_q;
    logic [4:0]  sk_block_q;
    logic        sk_last_q;

    assign dr_pend_wr = (eng_left_q != 3'd0) & (eng_bank_q == ~cur_q);
    // reads stop at two words held, so a word read now always finds a place
    // whatever coef_ready does.
    assign held  = {2'b0, coef_valid} + {2'b0, sk_valid_q} +
                   {2'b0, p1_valid_q} + {2'b0, p2_valid_q};
    assign rd_go = oth_busy_q & ~dr_pend_wr & (held < 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_q       <= 1'b0;
            nblk_q[0]   <= '0;
            nblk_q[1]   <= '0;
            oth_busy_q  <= 1'b0;
            oth_words_q <= '0;
            dr_ptr_q    <= '0;
            eng_left_q  <= '0;
            eng_row_q   <= '0;
            eng_bank_q  <= 1'b0;
            eng_blk_q   <= '0;
            e_asm_op_q  <= '0;
            asm_illegal <= 1'b0;
        end else begin
            e_asm_op_q  <= asm_d_ok ? d_asm_op : 2'd0;
            asm_illegal <= bput_full;

            // write engine
            if (eng_left_q != 3'd0) begin
                eng_left_q <= eng_left_q - 3'd1;
                eng_row_q  <= eng_row_q + 2'd1;
            end
            if (bput_go) begin
                eng_left_q <= 3'd4;
                eng_row_q  <= 2'd0;
                eng_bank_q <= cur_q;
                eng_blk_q  <= nblk_q[cur_q][4:0];
                nblk_q[cur_q] <= nblk_q[cur_q] + 6'd1;
            end

            // closed bank drain
            if (rd_go) begin
                dr_ptr_q <= dr_ptr_q + 7'd1;
                if ({1'b0, dr_ptr_q} == oth_words_q - 8'd1)
                    oth_busy_q <= 1'b0;
            end

            // cmb closes and switches
            if (m_cmb && !cur_empty) begin
                cur_q       <= ~cur_q;
                nblk_q[~cur_q] <= '0;
                oth_busy_q  <= 1'b1;
                oth_words_q <= {nblk_q[cur_q], 2'b00};
                dr_ptr_q    <= '0;
            end
        end
    end

    // block copy for the write engine, one clock gate
    logic        cp_clk;

    jvld_clock_gate u_cp_gate (
        .clk       (clk),
        .enable    (bput_go),
        .scan_en   (scan_en),
        .gated_clk (cp_clk)
    );

    always_ff @(posedge cp_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 4; r++)
                cp_q[r] <= '0;
        end else begin
            for (int r = 0; r < 4; r++)
                cp_q[r] <= {buf_q[4*r+3], buf_q[4*r+2], buf_q[4*r+1], buf_q[4*r]};
        end
    end

    // block tags, one clock gate an entry
    // the tag changes with every bundle, so it is held at zero outside a bput.
    logic [4:0]  tag_in;

    assign tag_in = m_bput ? m_asm_tag : 5'd0;

    for (genvar b = 0; b < 2; b++) begin : g_tag_bank
        for (genvar i = 0; i < 32; i++) begin : g_tag
            logic       gated_clk;
            logic [4:0] value;

            jvld_clock_gate u_gate (
                .clk       (clk),
                .enable    (bput_go & (cur_q == b[0]) & (nblk_q[b][4:0] == 5'(i))),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= '0;
                else
                    value <= tag_in;
            end

            assign tag_q[b][i] = value;
        end
    end

    // sram banks
    logic        sr_en [2];
    logic        sr_we [2];
    logic [7:0]  sr_addr [2];
    logic [63:0] sr_rdata [2];
    logic [63:0] cap_q [2];           // sram outputs, straight into flip-flops
    logic        eng_wr;

    assign eng_wr = (eng_left_q != 3'd0);

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic wr_here, rd_here;
        assign wr_here    = eng_wr & (eng_bank_q == b[0]);
        assign rd_here    = rd_go & (cur_q != b[0]);
        assign sr_en[b]   = wr_here | rd_here;
        assign sr_we[b]   = wr_here;
        assign sr_addr[b] = wr_here ? {1'b0, eng_blk_q, eng_row_q} : {1'b0, dr_ptr_q};

        jvld_sram_1p #(.WORDS(256), .BITS(64)) u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (sr_en[b]),
            .write      (sr_we[b]),
            .address    (sr_addr[b]),
            .write_data (cp_q[eng_row_q]),
            .write_mask ({64{1'b1}}),
            .read_data  (sr_rdata[b])
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                cap_q[b] <= '0;
            else
                cap_q[b] <= sr_rdata[b];
        end
    end

    // read pipeline and skid buffer
    logic        push;
    logic [63:0] push_data;
    logic        pop;
    assign push      = p2_valid_q;
    assign push_data = cap_q[p2_bank_q];
    assign pop       = coef_valid & coef_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid_q <= 1'b0;
            p1_bank_q  <= 1'b0;
            p1_tag_q   <= '0;
            p1_last_q  <= 1'b0;
            p2_valid_q <= 1'b0;
            p2_bank_q  <= 1'b0;
            p2_tag_q   <= '0;
            p2_last_q  <= 1'b0;
            coef_valid <= 1'b0;
            coef_data  <= '0;
            coef_block <= '0;
            coef_last  <= 1'b0;
            sk_valid_q <= 1'b0;
            sk_data_q  <= '0;
            sk_block_q <= '0;
            sk_last_q  <= 1'b0;
        end else begin
            // p1 while the sram reads, p2 once the word is in cap_q
            p1_valid_q <= rd_go;
            p1_bank_q  <= ~cur_q;
            p1_tag_q   <= tag_q[~cur_q][dr_ptr_q[6:2]];
            p1_last_q  <= ({1'b0, dr_ptr_q} == oth_words_q - 8'd1);
            p2_valid_q <= p1_valid_q;
            p2_bank_q  <= p1_bank_q;
            p2_tag_q   <= p1_tag_q;
            p2_last_q  <= p1_last_q;

            // skid buffer, outputs first
            if (!coef_valid || pop) begin
                if (sk_valid_q) begin
                    coef_valid <= 1'b1;
                    coef_data  <= sk_data_q;
                    coef_block <= sk_block_q;
                    coef_last  <= sk_last_q;
                    sk_valid_q <= push;
                    sk_data_q  <= push_data;
                    sk_block_q <= p2_tag_q;
                    sk_last_q  <= p2_last_q;
                end else begin
                    coef_valid <= push;
                    coef_data  <= push_data;
                    coef_block <= p2_tag_q;
                    coef_last  <= p2_last_q;
                end
            end else if (push) begin
                sk_valid_q <= 1'b1;
                sk_data_q  <= push_data;
                sk_block_q <= p2_tag_q;
                sk_last_q  <= p2_last_q;
            end
        end
    end

endmodule
