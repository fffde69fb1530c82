module jvld_regfile #(
    parameter int RF_DEPTH = 26
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0][5:0]  read_address,
    output logic [3:0][31:0] read_data,

    input  logic [1:0]       write_enable,
    input  logic [1:0][5:0]  write_address,
    input  logic [1:0][31:0] write_data
);

    logic [63:0][31:0] view;

    assign view[0] = 32'd0;

    // one clock gate an entry, slot 1 wins
    for (genvar entry = 1; entry < 64; entry++) begin : g_entry
        if (entry < RF_DEPTH) begin : g_used
            logic        hit0;
            logic        hit1;
            logic        gated_clk;
            logic [31:0] value;

            assign hit0 = write_enable[0] & (write_address[0] == 6'(entry));
            assign hit1 = write_enable[1] & (write_address[1] == 6'(entry));

            jvld_clock_gate u_gate (
                .clk       (clk),
                .enable    (hit0 | hit1),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= hit1 ? write_data[1] : write_data[0];
                end
            end

            assign view[entry] = value;
        end else begin : g_absent
            assign view[entry] = 32'd0;
        end
    end

    // read ports
    for (genvar port = 0; port < 4; port++) begin : g_read
        assign read_data[port] = view[read_address[port]];
    end

endmodule
