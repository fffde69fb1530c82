module jvld_sram_1p #(
    parameter int WORDS = 256,
    parameter int BITS = 64
) (
    input  logic                     clk,
    input  logic                     scan_en,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(WORDS)-1:0] address,
    input  logic [BITS-1:0]          write_data,
    input  logic [BITS-1:0]          write_mask,
    output logic [BITS-1:0]          read_data
);

    localparam int ADDRESS_BITS = $clog2(WORDS);

    logic macro_enable;

    assign macro_enable = enable & ~scan_en;

    generate
        if (WORDS == 512 && BITS == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (write),
                .A_REN       (~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else if (WORDS == 256 && BITS == 32) begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (write),
                .A_REN       (~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else if (WORDS == 256 && BITS == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (write),
                .A_REN       (~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

endmodule
