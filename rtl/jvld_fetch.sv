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
    logic         stopping;
    logic         fetch_new;
    logic         fetch_sequential;
    logic [8:0]   fetch_address;
    logic         bank_on;
    logic [1:0]   bank_write;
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
    loop_tag_t    sequential_tag;
    loop_tag_t    redirect_tag;
    logic [9:0]   sequential_back;
    logic [9:0]   redirect_back;
    logic [9:0]   sequential_pc;
    logic [9:0]   redirect_pc;
    loop_stack_t  sequential_stack;
    loop_stack_t  redirect_stack;
    logic [9:0]   lookup_address;
    loop_tag_t    lookup_tag;

    logic [31:0][9:0] task_table;
    logic         count_zero;
    logic [15:0]  count_value;
    logic [9:0]   target;

    assign running = ~core_halted & ~core_in_sync;
    assign squash = e_redirect;
    assign hold = d_hold & ~squash;
    assign d_advance = d_valid & ~d_hold & ~squash;
    assign stopping = e_sync | e_halt;

    // loop set-up and task in e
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

    // next pc, sequential and redirected side by side
    assign sequential_tag = loop_check(next_pc, speculative.last, speculative.count, speculative.depth);
    assign redirect_tag = loop_check(target, committed_after.last, committed_after.count, committed_after.depth);

    always_comb begin
        sequential_back = speculative.start[0];
        redirect_back = committed_after.start[0];
        for (int level = 1; level < 4; level++) begin
            if (3'(level) == speculative.depth - sequential_tag.pops - 3'd1) begin
                sequential_back = speculative.start[level];
            end
            if (3'(level) == committed_after.depth - redirect_tag.pops - 3'd1) begin
                redirect_back = committed_after.start[level];
            end
        end
    end

    assign sequential_pc = sequential_tag.back ? sequential_back : next_pc + 10'd1;
    assign redirect_pc = stopping ? target :
                         redirect_tag.back ? redirect_back : target + 10'd1;
    assign sequential_stack = loop_apply(speculative, sequential_tag);
    assign redirect_stack = stopping ? committed_after : loop_apply(committed_after, redirect_tag);

    assign fetch_sequential = running & ~d_hold & ~pk_prog_we;
    assign fetch_new = squash ? ~stopping : fetch_sequential;
    assign lookup_address = squash ? target : next_pc;
    assign lookup_tag = squash ? redirect_tag : sequential_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pc <= '0;
        end else if (pk_start && !running) begin
            next_pc <= pk_start_pc;
        end else if (squash) begin
            next_pc <= redirect_pc;
        end else if (fetch_sequential) begin
            next_pc <= sequential_pc;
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
    // a held bundle is read again from its own address, so the f2 outputs
    // stay valid without relying on the macro keeping its last read.
    // both banks are enabled in every cycle of a running core, so the macro
    // enables come from flip-flops and not from the hold or the redirect.
    // program writes come only while the core is stopped, so they need no
    // redirect term.
    always_comb begin
        if (pk_prog_we) begin
            fetch_address = pk_prog_addr[8:0];
        end else if (squash) begin
            fetch_address = target[8:0];
        end else if (d_hold) begin
            fetch_address = f2_pc[8:0];
        end else begin
            fetch_address = next_pc[8:0];
        end
    end

    assign bank_on = running | pk_prog_we;
    assign bank_write[0] = pk_prog_we & ~pk_prog_addr[9];
    assign bank_write[1] = pk_prog_we & pk_prog_addr[9];

    jvld_sram_1p #(
        .WORDS (512),
        .BITS  (64)
    ) u_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_on),
        .write      (bank_write[0]),
        .address    (fetch_address),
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
        .enable     (bank_on),
        .write      (bank_write[1]),
        .address    (fetch_address),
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

    // speculative and committed loop stacks, one clock gate each
    // the gates skip the loads that give back the same stack: those with a
    // zero tag, and for the committed copy a squash other than task or loop.
    // task and loop are jumps, so they always come with a squash.
    logic         speculative_load;
    logic         committed_load;
    logic         speculative_clk;
    logic         committed_clk;

    assign speculative_load = pk_loop_clear | pk_loop_we | squash | (fetch_sequential & (sequential_tag != '0));
    assign committed_load = pk_loop_clear | pk_loop_we | e_task | e_loop | (d_advance & (d_tag != '0));

    jvld_clock_gate u_speculative_gate (
        .clk       (clk),
        .enable    (speculative_load),
        .scan_en   (scan_en),
        .gated_clk (speculative_clk)
    );

    jvld_clock_gate u_committed_gate (
        .clk       (clk),
        .enable    (committed_load),
        .scan_en   (scan_en),
        .gated_clk (committed_clk)
    );

    always_ff @(posedge speculative_clk or negedge rst_n) begin
        if (!rst_n) begin
            speculative <= '0;
        end else if (pk_loop_clear) begin
            speculative.depth <= 3'd0;
        end else if (pk_loop_we) begin
            speculative.start[pk_loop_idx] <= pk_loop_start;
            speculative.last[pk_loop_idx] <= pk_loop_end;
            speculative.count[pk_loop_idx] <= pk_loop_count;
            speculative.depth <= {1'b0, pk_loop_idx} + 3'd1;
        end else if (squash) begin
            speculative <= redirect_stack;
        end else begin
            speculative <= sequential_stack;
        end
    end

    always_ff @(posedge committed_clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= '0;
        end else if (pk_loop_clear) begin
            committed.depth <= 3'd0;
        end else if (pk_loop_we) begin
            committed.start[pk_loop_idx] <= pk_loop_start;
            committed.last[pk_loop_idx] <= pk_loop_end;
            committed.count[pk_loop_idx] <= pk_loop_count;
            committed.depth <= {1'b0, pk_loop_idx} + 3'd1;
        end else if (squash) begin
            committed <= committed_after;
        end else begin
            committed <= loop_apply(committed, d_tag);
        end
    end

    // task table, one clock gate an entry
    for (genvar entry = 0; entry < 32; entry++) begin : g_task
        logic       gated_clk;
        logic [9:0] value;

        jvld_clock_gate u_gate (
            .clk       (clk),
            .enable    (pk_task_we & (pk_task_idx == 5'(entry))),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= pk_task_addr;
            end
        end

        assign task_table[entry] = value;
    end

endmodule
