module jvld_hdr_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic [3:0]  hq_free,
    input  logic        d_hdr_claim,
    input  logic        m_hdr_valid,
    input  logic [31:0] m_hdr_data,
    input  logic        pk_status_valid,
    input  logic [31:0] pk_status_data,

    output logic [31:0] hdr_data,
    output logic        hdr_status,
    output logic        hdr_valid,
    input  logic        hdr_ready
);

    localparam int ENTRIES = 8;

    logic [32:0] queue [ENTRIES];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;
    logic [3:0]  count_next;
    logic [2:0]  second_index;
    logic        pop;

    logic        output_load;
    logic        spare_valid;
    logic [31:0] spare_data;
    logic        spare_status;

    // queue, status ahead of hdr in one cycle
    assign second_index = write_index + 3'(pk_status_valid);
    assign pop = (count != 4'd0) & ~spare_valid;
    assign count_next = count + 4'(pk_status_valid) + 4'(m_hdr_valid) - 4'(pop);

    // queue entries, one clock gate each
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic        status_here;
        logic        hdr_here;
        logic        gated_clk;
        logic [32:0] value;

        assign status_here = pk_status_valid & (write_index == 3'(entry));
        assign hdr_here = m_hdr_valid & (second_index == 3'(entry));

        jvld_clock_gate u_gate (
            .clk       (clk),
            .enable    (status_here | hdr_here),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= hdr_here ? {1'b0, m_hdr_data} : {1'b1, pk_status_data};
            end
        end

        assign queue[entry] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
        end else begin
            write_index <= write_index + 3'(pk_status_valid) + 3'(m_hdr_valid);
            read_index <= read_index + 3'(pop);
            count <= count_next;
        end
    end

    // free entries, claims counted at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hq_free <= 4'(ENTRIES);
        end else begin
            hq_free <= hq_free - 4'(d_hdr_claim) - 4'(pk_status_valid) + 4'(pop);
        end
    end

    // output skid buffer
    assign output_load = ~hdr_valid | hdr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_valid <= 1'b0;
            hdr_data <= '0;
            hdr_status <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_load) begin
            if (spare_valid) begin
                hdr_valid <= 1'b1;
                hdr_data <= spare_data;
                hdr_status <= spare_status;
                spare_valid <= 1'b0;
            end else begin
                hdr_valid <= pop;
                hdr_data <= queue[read_index][31:0];
                hdr_status <= queue[read_index][32];
            end
        end else if (pop) begin
            spare_valid <= 1'b1;
        end
    end

    // spare word, one clock gate
    logic        spare_clk;

    jvld_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (~output_load & pop),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data <= '0;
            spare_status <= 1'b0;
        end else begin
            spare_data <= queue[read_index][31:0];
            spare_status <= queue[read_index][32];
        end
    end

endmodule
