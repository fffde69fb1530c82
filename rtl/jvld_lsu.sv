module jvld_lsu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  e_mem_op0,
    input  logic [3:0]  e_mem_op1,
    input  logic [7:0]  e_address0,
    input  logic [7:0]  e_address1,
    input  logic [31:0] e_store_data0,
    input  logic [31:0] e_store_data1,

    output logic [31:0] w_load_data0,
    output logic [31:0] w_load_data1
);

    logic        param0;
    logic        param1;
    logic        count0;
    logic        count1;
    logic        store0;
    logic        store1;
    logic        upper0;
    logic        upper1;

    logic        param_slot1;
    logic        param_enable;
    logic        param_write;
    logic [7:0]  param_address;
    logic [31:0] param_write_data;
    logic [31:0] param_read_data;

    logic        count_slot1;
    logic        count_enable;
    logic        count_write;
    logic        count_upper;
    logic [7:0]  count_address;
    logic [31:0] count_word;
    logic [63:0] count_mask;
    logic [63:0] count_read_data;

    logic        m_param_read;
    logic        m_count_read;
    logic [1:0]  m_select0;
    logic [1:0]  m_select1;
    logic [2:0]  w_select0;
    logic [2:0]  w_select1;
    logic [31:0] param_q;
    logic [63:0] count_q;

    // op decode, op = {valid, opcode[2:0]}
    assign param0 = e_mem_op0[3] & (e_mem_op0[2:1] == 2'b00);
    assign param1 = e_mem_op1[3] & (e_mem_op1[2:1] == 2'b00);
    assign count0 = e_mem_op0[3] & (e_mem_op0[2:1] != 2'b00);
    assign count1 = e_mem_op1[3] & (e_mem_op1[2:1] != 2'b00);
    assign store0 = (e_mem_op0[2:0] == 3'd1) | e_mem_op0[2];
    assign store1 = (e_mem_op1[2:0] == 3'd1) | e_mem_op1[2];
    assign upper0 = e_mem_op0[0];
    assign upper1 = e_mem_op1[0];

    // parameter memory, slot 1 only when slot 0 leaves it free
    assign param_slot1 = param1 & ~param0;
    assign param_enable = param0 | param_slot1;
    assign param_write = param_slot1 ? store1 : store0;
    assign param_address = param_slot1 ? e_address1 : e_address0;
    assign param_write_data = param_slot1 ? e_store_data1 : e_store_data0;

    jvld_sram_1p #(
        .WORDS (256),
        .BITS  (32)
    ) u_param (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (param_enable),
        .write      (param_write),
        .address    (param_address),
        .write_data (param_write_data),
        .write_mask ({32{1'b1}}),
        .read_data  (param_read_data)
    );

    // nonzero-count memory
    assign count_slot1 = count1 & ~count0;
    assign count_enable = count0 | count_slot1;
    assign count_write = count_slot1 ? store1 : store0;
    assign count_upper = count_slot1 ? upper1 : upper0;
    assign count_address = count_slot1 ? e_address1 : e_address0;
    assign count_word = count_slot1 ? e_store_data1 : e_store_data0;
    assign count_mask = count_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    jvld_sram_1p #(
        .WORDS (256),
        .BITS  (64)
    ) u_count (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (count_enable),
        .write      (count_write),
        .address    (count_address),
        .write_data ({count_word, count_word}),
        .write_mask (count_mask),
        .read_data  (count_read_data)
    );

    // read tracking, select = {upper, count memory}
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_param_read <= 1'b0;
            m_count_read <= 1'b0;
            m_select0 <= '0;
            m_select1 <= '0;
            w_select0 <= 3'b001;
            w_select1 <= 3'b001;
        end else begin
            m_param_read <= param_enable & ~param_write;
            m_count_read <= count_enable & ~count_write;
            m_select0 <= {upper0, count0};
            m_select1 <= {upper1, count1};
            w_select0 <= {m_select0 == 2'b11, m_select0 == 2'b01, ~m_select0[0]};
            w_select1 <= {m_select1 == 2'b11, m_select1 == 2'b01, ~m_select1[0]};
        end
    end

    // capture at the macro outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_q <= '0;
        end else if (m_param_read) begin
            param_q <= param_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (m_count_read) begin
            count_q <= count_read_data;
        end
    end

    // load data in w, one-hot select {upper, lower, parameter}
    assign w_load_data0 = ({32{w_select0[0]}} & param_q) |
                          ({32{w_select0[1]}} & count_q[31:0]) |
                          ({32{w_select0[2]}} & count_q[63:32]);
    assign w_load_data1 = ({32{w_select1[0]}} & param_q) |
                          ({32{w_select1[1]}} & count_q[31:0]) |
                          ({32{w_select1[2]}} & count_q[63:32]);

endmodule
