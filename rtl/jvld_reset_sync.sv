module jvld_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic own_rst_n,
    input  logic other_rst_n,
    output logic rst_n
);

    logic async_rst_n;
    logic first_stage;
    logic second_stage;

    assign async_rst_n = test_mode ? own_rst_n : (own_rst_n & other_rst_n);

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_n = test_mode ? own_rst_n : second_stage;

endmodule
