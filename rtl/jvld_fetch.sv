module jvld_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pk_prog_we,
    input  logic [9:0]  pk_prog_addr,
    input  logic [63:0] pk_prog_data,
    input  logic        pk_loop_we,
    input  logic [1:0]  pk_loop_idx,
    input  logic [9:0]  pk_loop_start,
    input  logic [9:0]  pk_loop_end,
    input  logic [15:0] pk_loop_count,
    input  logic        pk_loop_clear,
    input  logic        pk_task_we,
    input  logic [4:0]  pk_task_idx,
    input  logic [9:0]  pk_task_addr,
    input  logic        pk_start,
    input  logic [9:0]  pk_start_pc,
    input  logic        pk_release,
    output logic        core_halted,
    output logic        core_in_sync,

    input  logic        d_hold,
    output logic        d_valid,
    output logic [9:0]  d_pc,
    output logic [63:0] d_bank0,
    output logic [63:0] d_bank1,

    input  logic        e_redirect,
    input  logic        e_jr,
    input  logic        e_task,
    input  logic        e_loop,
    input  logic        e_sync,
    input  logic        e_halt,
    input  logic [9:0]  e_target,
    input  logic [9:0]  e_pc_next,
    input  logic [31:0] e_opa,
    output logic        loop_overflow
);

    typedef struct packed {
        logic [3:0][9:0]  start;
        logic [3:0][9:0]  last;
        logic [3:0][15:0] count;
        logic [2:0]       depth;
    } loop_stack_t;

    typedef struct packed {
        logic [2:0] pops;
        logic       back;
    } loop_tag_t;

    // loop end check through every level
    function automatic loop_tag_t loop_check(input logic [9:0] address, input logic [3:0][9:0] last,
                                             input logic [3:0][15:0] count, input logic [2:0] depth);
        loop_tag_t tag;
        logic      checking;
        tag = '0;
        checking = 1'b1;
        for (int level = 3; level >= 0; level--) begin
            if (checking && 3'(level) < depth) begin
                if (last[level] != address) begin
                    checking = 1'b0;
                end else if (count[level] > 16'd1) begin
                    tag.back = 1'b1;
                    checking = 1'b0;
                end else begin
                    tag.pops = tag.pops + 3'd1;
                end
            end
        end
        return tag;
    endfunction

    function automatic loop_stack_t loop_apply(input loop_stack_t stack, input loop_tag_t tag);
        loop_stack_t next;
        next = stack;
        next.depth = stack.depth - tag.pops;
        for (int level = 0; level < 4; level++) begin
            if (tag.back && 3'(level) == next.depth - 3'd1) begin
                next.count[level] = stack.count[level] - 16'd1;
            end
        end
        return next;
    endfunction

    logic [9:0]   next_pc;
    logic         running;
    logic         squash;
    logic         hold;
    logic         fetch_new;
    logic         bank_read;
    logic [9:0]   fetch_address;
    logic [1:0]   bank_enable;
    logic         bank_write;
    logic [63:0]  bank0_data;
    logic [63:0]  bank1_data;

    logic [9:0]   f2_pc;
    logic         f2_valid;
    loop_tag_t    f2_tag;
    loop_tag_t    d_tag;
    logic         d_advance;

    loop_stack_t  speculative;
    loop_stack_t  committed;
    loop_stack_t  committed_after;
    loop_stack_t  lookup_stack;
    loop_tag_t    lookup_tag;
    logic [9:0]   lookup_address;
    logic [9:0]   back_pc;
    logic [9:0]   follow_pc;

    logic [31:0][9:0] task_table;
    logic         count_zero;
    logic [15:0]  count_value;
    logic [9:0]   target;

    assign running = ~core_halted & ~core_in_sync;
    assign squash = e_redirect;
    assign hold = d_hold & ~squash;
    assign d_advance = d_valid & ~d_hold & ~squash;

    // loop set-up and task in E
    assign count_zero = (e_opa == 32'd0);
    assign count_value = (e_opa[31:16] != 16'd0) ? 16'hFFFF : e_opa[15:0];
    assign loop_overflow = e_loop & (committed.depth == 3'd4);

    always_comb begin
        committed_after = committed;
        if (e_task) begin
            committed_after.depth = 3'd0;
        end else if (e_loop && !count_zero && committed.depth != 3'd4) begin
            for (int level = 0; level < 4; level++) begin
                if (3'(level) == committed.depth) begin
                    committed_after.start[level] = e_pc_next;
                    committed_after.last[level] = e_target;
                    committed_after.count[level] = count_value;
                end
            end
            committed_after.depth = committed.depth + 3'd1;
        end
    end

    // redirect target
    always_comb begin
        if (e_jr) begin
            target = e_opa[9:0];
        end else if (e_task) begin
            target = task_table[e_opa[4:0]];
        end else if (e_loop && count_zero) begin
            target = e_target + 10'd1;
        end else if (e_loop || e_sync || e_halt) begin
            target = e_pc_next;
        end else begin
            target = e_target;
        end
    end

    // next pc
    assign lookup_address = squash ? target : next_pc;
    assign lookup_stack = squash ? committed_after : speculative;
    assign lookup_tag = loop_check(lookup_address, lookup_stack.last, lookup_stack.count, lookup_stack.depth);
    assign fetch_new = squash ? ~(e_sync | e_halt) : (running & ~d_hold & ~pk_prog_we);

    always_comb begin
        back_pc = lookup_stack.start[0];
        for (int level = 1; level < 4; level++) begin
            if (3'(level) == lookup_stack.depth - lookup_tag.pops - 3'd1) begin
                back_pc = lookup_stack.start[level];
            end
        end
    end

    assign follow_pc = lookup_tag.back ? back_pc : lookup_address + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pc <= '0;
        end else if (pk_start && !running) begin
            next_pc <= pk_start_pc;
        end else if (squash && !fetch_new) begin
            next_pc <= target;
        end else if (fetch_new) begin
            next_pc <= follow_pc;
        end
    end

    // halt and sync
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_halted <= 1'b1;
            core_in_sync <= 1'b0;
        end else if (squash && e_halt) begin
            core_halted <= 1'b1;
        end else if (squash && e_sync) begin
            core_in_sync <= 1'b1;
        end else if (pk_start && !running) begin
            core_halted <= 1'b0;
            core_in_sync <= 1'b0;
        end else if (pk_release) begin
            core_in_sync <= 1'b0;
        end
    end

    // program banks
    // A held bundle is read again from its own address, so the F2 outputs
    // stay valid without relying on the macro keeping its last read.
    always_comb begin
        if (squash) begin
            fetch_address = target;
            bank_read = fetch_new;
        end else if (pk_prog_we) begin
            fetch_address = pk_prog_addr;
            bank_read = 1'b1;
        end else if (d_hold) begin
            fetch_address = f2_pc;
            bank_read = f2_valid;
        end else begin
            fetch_address = next_pc;
            bank_read = running;
        end
    end

    assign bank_enable[0] = bank_read & ~fetch_address[9];
    assign bank_enable[1] = bank_read & fetch_address[9];
    assign bank_write = pk_prog_we & ~squash;

    jvld_sram_1p #(
        .WORDS (512),
        .BITS  (64)
    ) u_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write),
        .address    (fetch_address[8:0]),
        .write_data (pk_prog_data),
        .write_mask ({64{1'b1}}),
        .read_data  (bank0_data)
    );

    jvld_sram_1p #(
        .WORDS (512),
        .BITS  (64)
    ) u_bank1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write),
        .address    (fetch_address[8:0]),
        .write_data (pk_prog_data),
        .write_mask ({64{1'b1}}),
        .read_data  (bank1_data)
    );

    // f2 stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f2_pc <= '0;
            f2_valid <= 1'b0;
            f2_tag <= '0;
        end else if (!hold) begin
            f2_pc <= lookup_address;
            f2_valid <= fetch_new;
            f2_tag <= lookup_tag;
        end
    end

    // bundle capture at the macros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_bank0 <= '0;
            d_bank1 <= '0;
        end else if (f2_valid && !hold) begin
            d_bank0 <= bank0_data;
            d_bank1 <= bank1_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_pc <= '0;
            d_valid <= 1'b0;
            d_tag <= '0;
        end else if (!hold) begin
            d_pc <= f2_pc;
            d_valid <= f2_valid & ~squash;
            d_tag <= f2_tag;
        end
    end

    // speculative and committed loop stacks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            speculative <= '0;
            committed <= '0;
        end else if (pk_loop_clear) begin
            speculative.depth <= 3'd0;
            committed.depth <= 3'd0;
        end else if (pk_loop_we) begin
            speculative.start[pk_loop_idx] <= pk_loop_start;
            speculative.last[pk_loop_idx] <= pk_loop_end;
            speculative.count[pk_loop_idx] <= pk_loop_count;
            speculative.depth <= {1'b0, pk_loop_idx} + 3'd1;
            committed.start[pk_loop_idx] <= pk_loop_start;
            committed.last[pk_loop_idx] <= pk_loop_end;
            committed.count[pk_loop_idx] <= pk_loop_count;
            committed.depth <= {1'b0, pk_loop_idx} + 3'd1;
        end else begin
            if (fetch_new) begin
                speculative <= loop_apply(lookup_stack, lookup_tag);
            end else if (squash) begin
                speculative <= committed_after;
            end

            if (squash) begin
                committed <= committed_after;
            end else if (d_advance) begin
                committed <= loop_apply(committed, d_tag);
            end
        end
    end

    // task table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_table <= '0;
        end else if (pk_task_we) begin
            task_table[pk_task_idx] <= pk_task_addr;
        end
    end

endmodule
