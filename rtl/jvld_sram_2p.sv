module jvld_sram_2p #(
    parameter int WORDS = 512,
    parameter int BITS = 32
) (
    input  logic                     scan_en,
    input  logic                     write_clk,
    input  logic                     write_enable,
    input  logic [$clog2(WORDS)-1:0] write_address,
    input  logic [BITS-1:0]          write_data,
    input  logic                     read_clk,
    input  logic                     read_enable,
    input  logic [$clog2(WORDS)-1:0] read_address,
    output logic [BITS-1:0]          read_data
);

    localparam int ADDRESS_BITS = $clog2(WORDS);

    logic write_port_enable;
    logic read_port_enable;
    logic [BITS-1:0] unused_port_a_data;

    assign write_port_enable = write_enable & ~scan_en;
    assign read_port_enable = read_enable & ~scan_en;

    generate
        if (WORDS == 512 && BITS == 32) begin : g_512x32
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (write_clk),
                .A_MEN       (write_port_enable),
                .A_WEN       (write_port_enable),
                .A_REN       (1'b0),
                .A_ADDR      (write_address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (unused_port_a_data),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}}),
                .B_CLK       (read_clk),
                .B_MEN       (read_port_enable),
                .B_WEN       (1'b0),
                .B_REN       (read_port_enable),
                .B_ADDR      (read_address),
                .B_DIN       ({BITS{1'b0}}),
                .B_DLY       (1'b1),
                .B_DOUT      (read_data),
                .B_BM        ({BITS{1'b0}}),
                .B_BIST_CLK  (1'b0),
                .B_BIST_EN   (1'b0),
                .B_BIST_MEN  (1'b0),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (1'b0),
                .B_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                .B_BIST_DIN  ({BITS{1'b0}}),
                .B_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

endmodule
