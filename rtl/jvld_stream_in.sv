module jvld_stream_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,

    output logic        fifo_write_enable,
    output logic [8:0]  fifo_write_address,
    output logic [31:0] fifo_write_data,

    output logic [9:0]  write_pointer_gray,
    input  logic [9:0]  read_pointer_gray
);

    logic        head_valid;
    logic [31:0] head_data;
    logic        spare_valid;
    logic [31:0] spare_data;
    logic        push;
    logic        pop;
    logic        head_free;

    logic [9:0]  write_pointer;
    logic [9:0]  write_pointer_next;
    logic [9:0]  write_gray_next;
    logic [9:0]  read_gray_synced;
    logic [9:0]  full_pattern;
    logic        full;
    logic        full_after;
    logic        ready_next;

    // read pointer from the core side
    jvld_sync #(
        .WIDTH (10)
    ) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_pointer_gray),
        .q     (read_gray_synced)
    );

    // full test
    assign full_pattern = {~read_gray_synced[9:8], read_gray_synced[7:0]};
    assign full = (write_pointer_gray == full_pattern);

    assign push = in_valid & in_ready;
    assign pop = head_valid & ~full;
    assign head_free = ~head_valid | pop;

    assign write_pointer_next = write_pointer + 10'(pop);
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
    assign full_after = (write_gray_next == full_pattern);

    // ready for the next edge
    always_comb begin
        if (spare_valid) begin
            ready_next = head_free & ~push & ~full_after;
        end else if (head_valid) begin
            ready_next = (head_free | ~push) & ~full_after;
        end else begin
            ready_next = ~full_after;
        end
    end

    // skid buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_data <= '0;
            spare_valid <= 1'b0;
            spare_data <= '0;
            in_ready <= 1'b0;
        end else begin
            in_ready <= ready_next;

            if (head_free) begin
                if (spare_valid) begin
                    head_valid <= 1'b1;
                    head_data <= spare_data;
                end else begin
                    head_valid <= push;
                    head_data <= in_data;
                end
            end

            if (spare_valid) begin
                if (head_free) begin
                    spare_valid <= push;
                    spare_data <= in_data;
                end
            end else if (push && !head_free) begin
                spare_valid <= 1'b1;
                spare_data <= in_data;
            end
        end
    end

    // write pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            write_pointer_gray <= '0;
        end else if (pop) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_gray_next;
        end
    end

    assign fifo_write_enable = pop;
    assign fifo_write_address = write_pointer[8:0];
    assign fifo_write_data = head_data;

endmodule
