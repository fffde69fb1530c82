module jambolan_vld #(
    parameter int RF_DEPTH = 26
) (
    input  logic [31:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,

    output logic [63:0] coef_data,
    output logic [4:0]  coef_block,
    output logic        coef_last,
    output logic        coef_valid,
    input  logic        coef_ready,

    output logic [31:0] hdr_data,
    output logic        hdr_status,
    output logic        hdr_valid,
    input  logic        hdr_ready,

    input  logic        clk_core,
    input  logic        clk_stream,
    input  logic        rst_core_n,
    input  logic        rst_stream_n,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        core_rst_n;
    logic        stream_rst_n;

    logic        fifo_write_enable;
    logic [8:0]  fifo_write_address;
    logic [31:0] fifo_write_data;
    logic [9:0]  write_pointer_gray;
    logic        fifo_read_enable;
    logic [8:0]  fifo_read_address;
    logic [31:0] fifo_read_data;
    logic [9:0]  read_pointer_gray;

    logic [31:0] pk_word;
    logic [5:0]  pk_word_bits;
    logic        pk_word_end;
    logic        pk_word_valid;
    logic        pk_word_ready;
    logic        pk_force_end;
    logic        pk_end_only;

    logic        core_halted;
    logic        core_in_sync;
    logic        stop_enter;
    logic        d_bits_wait;
    logic        pk_start;
    logic [9:0]  pk_start_pc;
    logic        pk_release;
    logic        pk_prog_we;
    logic [9:0]  pk_prog_addr;
    logic [63:0] pk_prog_data;
    logic        pk_loop_we;
    logic [1:0]  pk_loop_idx;
    logic [9:0]  pk_loop_start;
    logic [9:0]  pk_loop_end;
    logic [15:0] pk_loop_count;
    logic        pk_loop_clear;
    logic        pk_task_we;
    logic [4:0]  pk_task_idx;
    logic [9:0]  pk_task_addr;

    logic        bs_error;
    logic        bs_error_clear;
    logic        core_illegal;
    logic        illegal_clear;
    logic [3:0]  hq_free;
    logic        pk_status_valid;
    logic [31:0] pk_status_data;
    logic        d_hdr_claim;
    logic        m_hdr_valid;
    logic [31:0] m_hdr_data;

    logic        d_hold;
    logic        d_valid;
    logic [9:0]  d_pc;
    logic [63:0] d_bank0;
    logic [63:0] d_bank1;
    logic        e_redirect;
    logic        e_jr;
    logic        e_task;
    logic        e_loop;
    logic        e_sync;
    logic        e_halt;
    logic [9:0]  e_target;
    logic [9:0]  e_pc_next;
    logic        loop_overflow;

    logic [3:0][5:0]  rf_read_address;
    logic [3:0][31:0] rf_read_data;
    logic [1:0]       rf_write_enable;
    logic [1:0][5:0]  rf_write_address;
    logic [1:0][31:0] rf_write_data;

    logic [3:0]  e_func0;
    logic [3:0]  e_func1;
    logic [31:0] e_opa0;
    logic [31:0] e_opb0;
    logic [31:0] e_opa1;
    logic [31:0] e_opb1;
    logic [7:0]  e_offset0;
    logic [7:0]  e_offset1;
    logic [31:0] alu_result0;
    logic [31:0] alu_result1;
    logic        alu_equal0;
    logic        alu_less0;
    logic [7:0]  e_address0;
    logic [7:0]  e_address1;

    logic [3:0]  e_mem_op0;
    logic [3:0]  e_mem_op1;
    logic [31:0] w_load_data0;
    logic [31:0] w_load_data1;

    logic [3:0]  d_bs_op;
    logic [5:0]  d_bs_n;
    logic        bs_d_ok;
    logic [3:0]  e_bs_op;
    logic [5:0]  e_bs_imm;
    logic [31:0] e_bs_opa;
    logic [31:0] m_bs_value;
    logic        bs_flush;
    logic [1:0]  d_asm_op;
    logic        asm_d_ok;
    logic [1:0]  m_asm_op;
    logic [4:0]  m_asm_tag;
    logic        asm_illegal;
    logic        bs_asm_clear;
    logic        bs_asm_push;
    logic [15:0] bs_asm_level;
    logic        bs_asm_place;
    logic [3:0]  bs_asm_pos;
    logic        bs_asm_raster;

    // scan_out stays zero because the scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    jvld_reset_sync u_core_reset (
        .clk         (clk_core),
        .test_mode   (test_mode),
        .own_rst_n   (rst_core_n),
        .other_rst_n (rst_stream_n),
        .rst_n       (core_rst_n)
    );

    jvld_reset_sync u_stream_reset (
        .clk         (clk_stream),
        .test_mode   (test_mode),
        .own_rst_n   (rst_stream_n),
        .other_rst_n (rst_core_n),
        .rst_n       (stream_rst_n)
    );

    // input stream and fifo
    jvld_stream_in u_stream_in (
        .clk                (clk_stream),
        .rst_n              (stream_rst_n),
        .in_data            (in_data),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    (fifo_write_data),
        .write_pointer_gray (write_pointer_gray),
        .read_pointer_gray  (read_pointer_gray)
    );

    jvld_sram_2p #(
        .WORDS (512),
        .BITS  (32)
    ) u_fifo (
        .scan_en       (scan_en),
        .write_clk     (clk_stream),
        .write_enable  (fifo_write_enable),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_clk      (clk_core),
        .read_enable   (fifo_read_enable),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data)
    );

    // packet parser
    jvld_packet u_packet (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .fifo_read_enable   (fifo_read_enable),
        .fifo_read_address  (fifo_read_address),
        .fifo_read_data     (fifo_read_data),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_pointer_gray),
        .pk_word            (pk_word),
        .pk_word_bits       (pk_word_bits),
        .pk_word_end        (pk_word_end),
        .pk_word_valid      (pk_word_valid),
        .pk_word_ready      (pk_word_ready),
        .pk_force_end       (pk_force_end),
        .pk_end_only        (pk_end_only),
        .core_halted        (core_halted),
        .core_in_sync       (core_in_sync),
        .stop_enter         (stop_enter),
        .d_bits_wait        (d_bits_wait),
        .pk_start           (pk_start),
        .pk_start_pc        (pk_start_pc),
        .pk_release         (pk_release),
        .pk_prog_we         (pk_prog_we),
        .pk_prog_addr       (pk_prog_addr),
        .pk_prog_data       (pk_prog_data),
        .pk_loop_we         (pk_loop_we),
        .pk_loop_idx        (pk_loop_idx),
        .pk_loop_start      (pk_loop_start),
        .pk_loop_end        (pk_loop_end),
        .pk_loop_count      (pk_loop_count),
        .pk_loop_clear      (pk_loop_clear),
        .pk_task_we         (pk_task_we),
        .pk_task_idx        (pk_task_idx),
        .pk_task_addr       (pk_task_addr),
        .bs_error           (bs_error),
        .bs_error_clear     (bs_error_clear),
        .core_illegal       (core_illegal),
        .illegal_clear      (illegal_clear),
        .hq_free            (hq_free),
        .pk_status_valid    (pk_status_valid),
        .pk_status_data     (pk_status_data)
    );

    // fetch
    jvld_fetch u_fetch (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .pk_prog_we    (pk_prog_we),
        .pk_prog_addr  (pk_prog_addr),
        .pk_prog_data  (pk_prog_data),
        .pk_loop_we    (pk_loop_we),
        .pk_loop_idx   (pk_loop_idx),
        .pk_loop_start (pk_loop_start),
        .pk_loop_end   (pk_loop_end),
        .pk_loop_count (pk_loop_count),
        .pk_loop_clear (pk_loop_clear),
        .pk_task_we    (pk_task_we),
        .pk_task_idx   (pk_task_idx),
        .pk_task_addr  (pk_task_addr),
        .pk_start      (pk_start),
        .pk_start_pc   (pk_start_pc),
        .pk_release    (pk_release),
        .core_halted   (core_halted),
        .core_in_sync  (core_in_sync),
        .d_hold        (d_hold),
        .d_valid       (d_valid),
        .d_pc          (d_pc),
        .d_bank0       (d_bank0),
        .d_bank1       (d_bank1),
        .e_redirect    (e_redirect),
        .e_jr          (e_jr),
        .e_task        (e_task),
        .e_loop        (e_loop),
        .e_sync        (e_sync),
        .e_halt        (e_halt),
        .e_target      (e_target),
        .e_pc_next     (e_pc_next),
        .e_opa         (e_opa0),
        .loop_overflow (loop_overflow)
    );

    // decode and pipeline control
    jvld_decode #(
        .RF_DEPTH (RF_DEPTH)
    ) u_decode (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .d_valid          (d_valid),
        .d_pc             (d_pc),
        .d_bank0          (d_bank0),
        .d_bank1          (d_bank1),
        .d_hold           (d_hold),
        .e_redirect       (e_redirect),
        .e_jr             (e_jr),
        .e_task           (e_task),
        .e_loop           (e_loop),
        .e_sync           (e_sync),
        .e_halt           (e_halt),
        .e_target         (e_target),
        .e_pc_next        (e_pc_next),
        .loop_overflow    (loop_overflow),
        .rf_read_address  (rf_read_address),
        .rf_read_data     (rf_read_data),
        .rf_write_enable  (rf_write_enable),
        .rf_write_address (rf_write_address),
        .rf_write_data    (rf_write_data),
        .e_func0          (e_func0),
        .e_func1          (e_func1),
        .e_opa0           (e_opa0),
        .e_opb0           (e_opb0),
        .e_opa1           (e_opa1),
        .e_opb1           (e_opb1),
        .e_offset0        (e_offset0),
        .e_offset1        (e_offset1),
        .alu_result0      (alu_result0),
        .alu_result1      (alu_result1),
        .alu_equal0       (alu_equal0),
        .alu_less0        (alu_less0),
        .e_mem_op0        (e_mem_op0),
        .e_mem_op1        (e_mem_op1),
        .w_load_data0     (w_load_data0),
        .w_load_data1     (w_load_data1),
        .d_bs_op          (d_bs_op),
        .d_bs_n           (d_bs_n),
        .bs_d_ok          (bs_d_ok),
        .e_bs_op          (e_bs_op),
        .e_bs_imm         (e_bs_imm),
        .e_bs_opa         (e_bs_opa),
        .m_bs_value       (m_bs_value),
        .d_asm_op         (d_asm_op),
        .asm_d_ok         (asm_d_ok),
        .m_asm_op         (m_asm_op),
        .m_asm_tag        (m_asm_tag),
        .asm_illegal      (asm_illegal),
        .hq_free          (hq_free),
        .d_hdr_claim      (d_hdr_claim),
        .m_hdr_valid      (m_hdr_valid),
        .m_hdr_data       (m_hdr_data),
        .stop_enter       (stop_enter),
        .bs_flush         (bs_flush),
        .d_bits_wait      (d_bits_wait),
        .core_illegal     (core_illegal),
        .illegal_clear    (illegal_clear)
    );

    // register file
    jvld_regfile #(
        .RF_DEPTH (RF_DEPTH)
    ) u_regfile (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_address  (rf_read_address),
        .read_data     (rf_read_data),
        .write_enable  (rf_write_enable),
        .write_address (rf_write_address),
        .write_data    (rf_write_data)
    );

    // execute
    jvld_alu u_alu0 (
        .func    (e_func0),
        .opa     (e_opa0),
        .opb     (e_opb0),
        .offset  (e_offset0),
        .result  (alu_result0),
        .equal   (alu_equal0),
        .less    (alu_less0),
        .address (e_address0)
    );

    jvld_alu u_alu1 (
        .func    (e_func1),
        .opa     (e_opa1),
        .opb     (e_opb1),
        .offset  (e_offset1),
        .result  (alu_result1),
        .equal   (),
        .less    (),
        .address (e_address1)
    );

    jvld_lsu u_lsu (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .e_mem_op0     (e_mem_op0),
        .e_mem_op1     (e_mem_op1),
        .e_address0    (e_address0),
        .e_address1    (e_address1),
        .e_store_data0 (e_opb0),
        .e_store_data1 (e_opb1),
        .w_load_data0  (w_load_data0),
        .w_load_data1  (w_load_data1)
    );

    // bitstream unit and coefficient assembler
    jvld_bitstream u_bitstream (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pk_word        (pk_word),
        .pk_word_bits   (pk_word_bits),
        .pk_word_end    (pk_word_end),
        .pk_word_valid  (pk_word_valid),
        .pk_word_ready  (pk_word_ready),
        .pk_force_end   (pk_force_end),
        .pk_end_only    (pk_end_only),
        .bs_flush       (bs_flush),
        .d_bs_op        (d_bs_op),
        .d_bs_n         (d_bs_n),
        .bs_d_ok        (bs_d_ok),
        .e_bs_op        (e_bs_op),
        .e_bs_imm       (e_bs_imm),
        .e_bs_opa       (e_bs_opa),
        .m_bs_value     (m_bs_value),
        .bs_error       (bs_error),
        .bs_error_clear (bs_error_clear),
        .bs_asm_clear   (bs_asm_clear),
        .bs_asm_push    (bs_asm_push),
        .bs_asm_level   (bs_asm_level),
        .bs_asm_place   (bs_asm_place),
        .bs_asm_pos     (bs_asm_pos),
        .bs_asm_raster  (bs_asm_raster)
    );

    jvld_coef_asm u_coef_asm (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .bs_asm_clear  (bs_asm_clear),
        .bs_asm_push   (bs_asm_push),
        .bs_asm_level  (bs_asm_level),
        .bs_asm_place  (bs_asm_place),
        .bs_asm_pos    (bs_asm_pos),
        .bs_asm_raster (bs_asm_raster),
        .d_asm_op      (d_asm_op),
        .asm_d_ok      (asm_d_ok),
        .m_asm_op      (m_asm_op),
        .m_asm_tag     (m_asm_tag),
        .asm_illegal   (asm_illegal),
        .coef_data     (coef_data),
        .coef_block    (coef_block),
        .coef_last     (coef_last),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready)
    );

    // header queue and port
    jvld_hdr_out u_hdr_out (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .hq_free         (hq_free),
        .d_hdr_claim     (d_hdr_claim),
        .m_hdr_valid     (m_hdr_valid),
        .m_hdr_data      (m_hdr_data),
        .pk_status_valid (pk_status_valid),
        .pk_status_data  (pk_status_data),
        .hdr_data        (hdr_data),
        .hdr_status      (hdr_status),
        .hdr_valid       (hdr_valid),
        .hdr_ready       (hdr_ready)
    );

endmodule
