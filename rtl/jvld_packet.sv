module jvld_packet (
    input  logic        clk,
    input  logic        rst_n,

    output logic        fifo_read_enable,
    output logic [8:0]  fifo_read_address,
    input  logic [31:0] fifo_read_data,
    output logic [9:0]  read_pointer_gray,
    input  logic [9:0]  write_pointer_gray,

    output logic [31:0] pk_word,
    output logic [5:0]  pk_word_bits,
    output logic        pk_word_end,
    output logic        pk_word_valid,
    input  logic        pk_word_ready,
    output logic        pk_force_end,
    output logic        pk_end_only,

    input  logic        core_halted,
    input  logic        core_in_sync,
    input  logic        stop_enter,
    input  logic        d_bits_wait,
    output logic        pk_start,
    output logic [9:0]  pk_start_pc,
    output logic        pk_release,

    output logic        pk_prog_we,
    output logic [9:0]  pk_prog_addr,
    output logic [63:0] pk_prog_data,

    output logic        pk_loop_we,
    output logic [1:0]  pk_loop_idx,
    output logic [9:0]  pk_loop_start,
    output logic [9:0]  pk_loop_end,
    output logic [15:0] pk_loop_count,
    output logic        pk_loop_clear,

    output logic        pk_task_we,
    output logic [4:0]  pk_task_idx,
    output logic [9:0]  pk_task_addr,

    input  logic        bs_error,
    output logic        bs_error_clear,
    input  logic        core_illegal,
    output logic        illegal_clear,

    input  logic [3:0]  hq_free,
    output logic        pk_status_valid,
    output logic [31:0] pk_status_data
);

    localparam logic [7:0] SYNC_CODE = 8'hA5;

    localparam logic [3:0] TYPE_BITS = 4'd1;
    localparam logic [3:0] TYPE_PROG = 4'd2;
    localparam logic [3:0] TYPE_LOOP = 4'd3;
    localparam logic [3:0] TYPE_TASK = 4'd4;
    localparam logic [3:0] TYPE_STATUS = 4'd5;
    localparam logic [3:0] TYPE_START = 4'd6;

    typedef enum logic [2:0] {
        HUNT,
        HEADER,
        BITS,
        PROG,
        LOOP,
        TASK,
        SKIP
    } state_t;

    state_t      state;
    logic [7:0]  remaining;
    logic        phase;
    logic [7:0]  idle_run;
    logic [4:0]  last_bits;
    logic        end_flag;
    logic        in_slice;
    logic        discard;
    logic        window_clean;
    logic        bits_wait;
    logic        length_error;
    logic [15:0] discard_count;

    logic        read_pending;
    logic        word_valid;
    logic        take_pending;
    logic [9:0]  read_pointer;
    logic [9:0]  read_pointer_next;
    logic [9:0]  write_gray_synced;
    logic        empty;
    logic        consume;

    logic        is_idle;
    logic        sync_ok;
    logic [3:0]  header_type;
    logic [9:0]  argument;
    logic        end_mark;
    logic [7:0]  length;
    logic        is_bits;
    logic        is_status;
    logic        is_config;
    logic        is_unknown;
    logic        core_stopped;
    logic        bits_allowed;
    logic        status_allowed;
    logic        config_allowed;
    logic        cut_off;
    logic        header_accept;
    logic        last_word;
    logic        status_fire;
    logic        count_discard;
    logic        set_length_error;

    // fifo read side
    jvld_sync #(
        .WIDTH (10)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_pointer_gray),
        .q     (write_gray_synced)
    );

    assign empty = (read_pointer_gray == write_gray_synced);
    assign take_pending = read_pending & (~word_valid | consume);
    assign fifo_read_enable = ~empty & (~read_pending | take_pending);
    assign fifo_read_address = read_pointer[8:0];
    assign read_pointer_next = read_pointer + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_pointer_gray <= '0;
            read_pending <= 1'b0;
        end else begin
            if (fifo_read_enable) begin
                read_pointer <= read_pointer_next;
                read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            end
            read_pending <= fifo_read_enable | (read_pending & ~take_pending);
        end
    end

    // word register at the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            pk_word <= '0;
        end else begin
            if (take_pending) begin
                pk_word <= fifo_read_data;
            end
            word_valid <= take_pending | (word_valid & ~consume);
        end
    end

    // header fields
    assign is_idle = (pk_word == 32'd0);
    assign sync_ok = (pk_word[31:24] == SYNC_CODE);
    assign header_type = pk_word[23:20];
    assign argument = pk_word[17:8];
    assign end_mark = pk_word[19];
    assign length = pk_word[7:0];

    assign is_bits = sync_ok & (header_type == TYPE_BITS);
    assign is_status = sync_ok & (header_type == TYPE_STATUS);
    assign is_config = sync_ok & ((header_type == TYPE_PROG) | (header_type == TYPE_LOOP) |
                                  (header_type == TYPE_TASK) | (header_type == TYPE_START));
    assign is_unknown = sync_ok & ~is_bits & ~is_status & ~is_config;

    // ordering rules
    // the core flags are registered one cycle behind pk_start and pk_release,
    // so a stopped core is not trusted in the cycle after either pulse.
    // a status packet waits only while the window holds a slice's end that
    // the running core has not reached. a configuration packet also ends a
    // slice that has not begun when the core holds in D for its bits.
    assign core_stopped = (core_halted | core_in_sync) & ~pk_start & ~pk_release;
    assign bits_allowed = in_slice | window_clean;
    assign status_allowed = (core_stopped | (window_clean & ~pk_start & ~pk_release)) &
                            (hq_free >= 4'd2);
    assign config_allowed = ~in_slice & core_stopped;
    assign cut_off = (state == HEADER) & word_valid & ~stop_enter & is_config &
                     (in_slice | (bits_wait & window_clean));

    always_comb begin
        header_accept = 1'b1;
        if (is_bits) begin
            header_accept = bits_allowed;
        end else if (is_status) begin
            header_accept = status_allowed;
        end else if (is_config) begin
            header_accept = config_allowed;
        end
    end

    assign last_word = (remaining == 8'd1);

    // a word is held back in the cycle of stop_enter, so the flush in the
    // window never races a word or an end mark handed over in that cycle.
    always_comb begin
        consume = 1'b0;
        if (word_valid && !stop_enter) begin
            case (state)
                HEADER:  consume = header_accept;
                BITS:    consume = discard | pk_word_ready;
                default: consume = 1'b1;
            endcase
        end
    end

    // window handshake
    assign pk_word_valid = word_valid & (state == BITS) & ~discard & ~stop_enter;
    assign pk_word_end = last_word & end_flag;
    assign pk_word_bits = (last_word && last_bits != 5'd0) ? {1'b0, last_bits} : 6'd32;

    // status reply
    assign status_fire = (state == HEADER) & consume & is_status;
    assign pk_status_valid = status_fire;
    assign pk_status_data = {bs_error, core_illegal, length_error, core_halted, core_in_sync,
                             11'd0, discard_count};
    assign bs_error_clear = status_fire;
    assign illegal_clear = status_fire;

    assign count_discard = consume &
                           (((state == HUNT) & ~is_idle) |
                            ((state == HEADER) & ~is_idle & (~sync_ok | is_unknown)));

    assign set_length_error = (state == HEADER) & consume & (length != 8'd0) &
                              ((is_status | (is_config & (header_type == TYPE_START))) |
                               (is_config & length[0] &
                                ((header_type == TYPE_PROG) | (header_type == TYPE_LOOP))));

    // flags and counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_error <= 1'b0;
            discard_count <= '0;
        end else begin
            length_error <= (length_error & ~status_fire) | set_length_error;

            if (status_fire) begin
                discard_count <= '0;
            end else if (count_discard && discard_count != 16'hFFFF) begin
                discard_count <= discard_count + 16'd1;
            end
        end
    end

    // parser
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            remaining <= '0;
            phase <= 1'b0;
            idle_run <= '0;
            last_bits <= '0;
            end_flag <= 1'b0;
            in_slice <= 1'b0;
            discard <= 1'b0;
            window_clean <= 1'b1;
            bits_wait <= 1'b0;
            pk_force_end <= 1'b0;
            pk_end_only <= 1'b0;
            pk_release <= 1'b0;
            pk_start <= 1'b0;
            pk_start_pc <= '0;
            pk_loop_clear <= 1'b0;
        end else begin
            pk_force_end <= 1'b0;
            pk_end_only <= 1'b0;
            pk_release <= 1'b0;
            pk_start <= 1'b0;
            pk_loop_clear <= 1'b0;
            bits_wait <= d_bits_wait;

            if (stop_enter) begin
                window_clean <= 1'b1;
                discard <= in_slice;
            end

            // configuration before the end mark
            if (cut_off) begin
                in_slice <= 1'b0;
                discard <= 1'b0;
                if (!discard) begin
                    pk_force_end <= 1'b1;
                    window_clean <= 1'b0;
                end
            end

            if (consume) begin
                case (state)
                    HUNT: begin
                        if (!is_idle) begin
                            idle_run <= '0;
                        end else if (idle_run == 8'd255) begin
                            state <= HEADER;
                        end else begin
                            idle_run <= idle_run + 8'd1;
                        end
                    end

                    HEADER: begin
                        remaining <= length;
                        phase <= 1'b0;
                        if (is_bits) begin
                            last_bits <= argument[4:0];
                            end_flag <= end_mark;
                            if (core_in_sync && !in_slice && !pk_release && !pk_start) begin
                                pk_release <= 1'b1;
                            end
                            if (length != 8'd0) begin
                                state <= BITS;
                                in_slice <= 1'b1;
                            end else if (end_mark) begin
                                // an empty end packet ends the slice at the last bit delivered
                                in_slice <= 1'b0;
                                discard <= 1'b0;
                                if (!discard) begin
                                    pk_end_only <= 1'b1;
                                    window_clean <= 1'b0;
                                end
                            end
                        end else if (is_config) begin
                            if (header_type == TYPE_START) begin
                                pk_start <= 1'b1;
                                pk_start_pc <= argument[9:0];
                                if (length != 8'd0) begin
                                    state <= SKIP;
                                end
                            end else if (length != 8'd0) begin
                                case (header_type)
                                    TYPE_PROG: state <= PROG;
                                    TYPE_LOOP: state <= LOOP;
                                    default:   state <= TASK;
                                endcase
                            end else if (header_type == TYPE_LOOP && argument[1:0] == 2'd0) begin
                                pk_loop_clear <= 1'b1;
                            end
                        end else if (is_status || is_unknown) begin
                            if (length != 8'd0) begin
                                state <= SKIP;
                            end
                        end
                    end

                    BITS: begin
                        remaining <= remaining - 8'd1;
                        if (last_word) begin
                            state <= HEADER;
                            if (end_flag) begin
                                in_slice <= 1'b0;
                                discard <= 1'b0;
                                window_clean <= discard;
                            end
                        end
                    end

                    default: begin
                        remaining <= remaining - 8'd1;
                        phase <= ~phase;
                        if (last_word) begin
                            state <= HEADER;
                        end
                    end
                endcase
            end
        end
    end

    // table writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_prog_we <= 1'b0;
            pk_prog_addr <= '0;
            pk_prog_data <= '0;
            pk_loop_we <= 1'b0;
            pk_loop_idx <= '0;
            pk_loop_start <= '0;
            pk_loop_end <= '0;
            pk_loop_count <= '0;
            pk_task_we <= 1'b0;
            pk_task_idx <= '0;
            pk_task_addr <= '0;
        end else begin
            pk_prog_we <= 1'b0;
            pk_loop_we <= 1'b0;
            pk_task_we <= 1'b0;

            if (pk_prog_we) begin
                pk_prog_addr <= pk_prog_addr + 10'd1;
            end
            if (pk_loop_we) begin
                pk_loop_idx <= pk_loop_idx + 2'd1;
            end
            if (pk_task_we) begin
                pk_task_idx <= pk_task_idx + 5'd1;
            end

            if (state == HEADER && consume && is_config) begin
                pk_prog_addr <= argument[9:0];
                pk_loop_idx <= argument[1:0];
                pk_task_idx <= argument[4:0];
            end

            if (consume) begin
                case (state)
                    PROG: begin
                        if (!phase) begin
                            pk_prog_data[63:32] <= pk_word;
                        end else begin
                            pk_prog_data[31:0] <= pk_word;
                            pk_prog_we <= 1'b1;
                        end
                    end

                    LOOP: begin
                        if (!phase) begin
                            pk_loop_start <= pk_word[9:0];
                            pk_loop_end <= pk_word[19:10];
                        end else begin
                            pk_loop_count <= pk_word[15:0];
                            pk_loop_we <= 1'b1;
                        end
                    end

                    TASK: begin
                        pk_task_addr <= pk_word[9:0];
                        pk_task_we <= 1'b1;
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
