// Top level of the signal plausibility checker.
module lionrock_spc #(
    parameter EVALUATORS = 1
) (
    input         clk_core,
    input         clk_lite,
    input         rst_core_n,
    input         rst_lite_n,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,

    input         fin_tvalid,
    output        fin_tready,
    input  [63:0] fin_tdata,
    input  [7:0]  fin_tkeep,
    input         fin_tlast,

    output        vrd_valid,
    input         vrd_ready,
    output [15:0] vrd_data,

    output        alt_tvalid,
    input         alt_tready,
    output [63:0] alt_tdata,
    output        alt_tlast,

    input         axil_awvalid,
    output        axil_awready,
    input  [15:0] axil_awaddr,
    input         axil_wvalid,
    output        axil_wready,
    input  [31:0] axil_wdata,
    input  [3:0]  axil_wstrb,
    output        axil_bvalid,
    input         axil_bready,
    output [1:0]  axil_bresp,
    input         axil_arvalid,
    output        axil_arready,
    input  [15:0] axil_araddr,
    output        axil_rvalid,
    input         axil_rready,
    output [31:0] axil_rdata,
    output [1:0]  axil_rresp
);

    // RESETS
    // The synchronizer output is the early core reset, which the AXI4-Lite slave and the transfer
    // see. The core logic takes the internal reset two clk_core edges later, so the slave has
    // dropped its readies and decided every waiting access before the core enters reset.
    wire rst_core_early_n;
    wire rst_core_int_n;
    wire rst_lite_sync_n;
    reg  core_lag_q1;
    reg  core_lag_q2;

    spc_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_early_n)
    );

    spc_reset_sync u_rst_lite (
        .clk       (clk_lite),
        .rst_in_n  (rst_lite_n),
        .test_mode (test_mode),
        .rst_out_n (rst_lite_sync_n)
    );

    always @(posedge clk_core) begin
        core_lag_q1 <= rst_core_early_n;
        core_lag_q2 <= core_lag_q1;
    end

    assign rst_core_int_n = test_mode ? rst_core_n : core_lag_q2;

    // OVERLAP AND POWER-UP DETECTION
    // Both synchronized resets low in one clk_core cycle is an overlapping reset, which clears the
    // frame table. Both low in POWER_UP_CYCLES consecutive clk_core cycles is the power-up reset,
    // which alone clears the inside-a-frame flop. The overlap history is a shift register, so its
    // state after POWER_UP_CYCLES cycles of overlap does not depend on its power-on contents. The
    // flags are registered because the two resets may move in opposite directions on one edge, and
    // a glitch on either would clear its flops. Test mode takes the port resets for both.
    localparam POWER_UP_CYCLES = 16;
    reg  both_released;
    reg  [POWER_UP_CYCLES-1:0] both_history;
    reg  power_released;
    wire rst_both_n;
    wire rst_power_n;
    reg  ft_clear;
    wire ft_clear_done;
    wire state_ready;
    reg  core_ready;

    always @(posedge clk_core) begin
        both_released <= rst_core_early_n | rst_lite_sync_n;
        both_history <= {both_history[POWER_UP_CYCLES-2:0], ~both_released};
        power_released <= ~&both_history;
    end

    assign rst_both_n = test_mode ? (rst_core_n | rst_lite_n) : both_released;
    assign rst_power_n = test_mode ? (rst_core_n | rst_lite_n) : power_released;

    always @(posedge clk_core or negedge rst_both_n) begin
        if (!rst_both_n)
            ft_clear <= 1'b1;
        else if (ft_clear_done)
            ft_clear <= 1'b0;
    end

    // CORE READY
    // The frame input also drops fin_tready on the early reset, so no beat is taken in the
    // cycles just before the core enters reset.
    wire frame_ready = core_ready & rst_core_early_n;

    always @(posedge clk_core or negedge rst_core_int_n) begin
        if (!rst_core_int_n)
            core_ready <= 1'b0;
        else
            core_ready <= state_ready & ft_clear_done;
    end

    // INTERCONNECT
    wire        pend_start_ok;
    wire [1:0]  buf_release;
    wire        frm_valid;
    wire        frm_buf;
    wire [7:0]  frm_handle;
    wire [31:0] frm_ts;
    wire [8:0]  frm_first;
    wire [4:0]  frm_count;
    wire [6:0]  frm_bytes;
    wire [2:0]  frm_fflags;
    wire        frm_take;
    wire        pend_valid;
    wire [8:0]  pend_first;
    wire [4:0]  pend_count;
    wire [511:0] payload0;
    wire [511:0] payload1;
    wire        discard_beat;

    wire        ft_req;
    wire        ft_we;
    wire [7:0]  ft_addr;
    wire [31:0] ft_wdata;
    wire        ft_ack;
    wire [31:0] ft_rdata;
    wire        desc_req;
    wire        desc_we;
    wire [8:0]  desc_addr;
    wire [63:0] desc_wdata;
    wire        desc_rd_hi;
    wire        desc_ack;
    wire [63:0] desc_rdata;
    wire        lim_req;
    wire        lim_we;
    wire [8:0]  lim_addr;
    wire [63:0] lim_wdata;
    wire        lim_ack;
    wire [63:0] lim_rdata;
    wire        st_req;
    wire        st_we;
    wire [8:0]  st_index;
    wire [56:0] st_wdata;
    wire        st_issued;
    wire        st_rvalid;
    wire [56:0] st_rdata;
    wire        st_wdone;

    wire        vrd_credit_ok;
    wire        vrd_credit_take;

    wire        e0_sig;
    wire        e0_end;
    wire        e0_last;
    wire [8:0]  e0_index;
    wire [63:0] e0_desc;
    wire        e0_buf;
    wire        e0_len_fail;
    wire [7:0]  e0_handle;
    wire [31:0] e0_ts;
    wire [2:0]  e0_fflags;
    wire        e0_count0;
    wire        e0_st_rd;
    wire        e0_st_wr;
    wire [56:0] e0_st_wdata;

    wire [32:0] e2_raw;
    wire [23:0] e4_value;
    wire [23:0] e4_last_value;
    wire [31:0] e4_last_ts;
    wire        e4_last_valid;
    wire        e4_sig_ok;
    wire [8:0]  e4_index;
    wire        e4_last;
    wire [31:0] e4_ts;

    wire        e7_sig;
    wire        e7_end;
    wire        e7_last;
    wire        e7_count0;
    wire [7:0]  e7_handle;
    wire [2:0]  e7_fflags;
    wire        e7_range_fail;
    wire        e7_rate_fail;
    wire        e7_len_fail;
    wire        sig_alert_valid;
    wire [63:0] sig_alert_word;

    wire        rule_we;
    wire [5:0]  rule_addr;
    wire [31:0] rule_wdata;
    wire [31:0] rule_rdata;
    wire [15:0] rule_en;
    wire [16*9-1:0] rule_x;
    wire [16*9-1:0] rule_y;
    wire [15:0] rule_result;
    wire [15:0] rule_valid;
    wire [15:0] xa_valid;
    wire [16*64-1:0] xa_word;
    wire [15:0] xa_take;

    wire [63:0] last_alert;
    wire        fifo_empty;

    wire        cnt_frame;
    wire        cnt_failed;
    wire        cnt_signal;
    wire        cnt_range;
    wire        cnt_rate;
    wire        cnt_length;
    wire [2:0]  cnt_cross_n;
    wire [2:0]  cnt_xdrop_n;
    wire        cnt_alert;
    wire        cnt_drop;

    wire        req_valid;
    wire        req_write;
    wire [15:2] req_addr;
    wire [31:0] req_wdata;
    wire [3:0]  req_wstrb;
    wire        ack;
    wire [31:0] ack_rdata;
    wire [1:0]  ack_resp;
    wire        transfer_reset;

    // FRAME INPUT
    spc_frame_in u_frame_in (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .access_hold    (~rst_core_early_n),
        .rst_power_n    (rst_power_n),
        .scan_en        (scan_en),
        .core_ready     (frame_ready),
        .fin_tvalid     (fin_tvalid),
        .fin_tready     (fin_tready),
        .fin_tdata      (fin_tdata),
        .fin_tkeep      (fin_tkeep),
        .fin_tlast      (fin_tlast),
        .pend_start_ok  (pend_start_ok),
        .buf_release    (buf_release),
        .ft_clear       (ft_clear),
        .ft_clear_done  (ft_clear_done),
        .ft_req         (ft_req),
        .ft_we          (ft_we),
        .ft_addr        (ft_addr),
        .ft_wdata       (ft_wdata),
        .ft_ack         (ft_ack),
        .ft_rdata       (ft_rdata),
        .discard_beat   (discard_beat),
        .frm_valid      (frm_valid),
        .frm_buf        (frm_buf),
        .frm_handle     (frm_handle),
        .frm_ts         (frm_ts),
        .frm_first      (frm_first),
        .frm_count      (frm_count),
        .frm_bytes      (frm_bytes),
        .frm_fflags     (frm_fflags),
        .frm_take       (frm_take),
        .pend_valid     (pend_valid),
        .pend_first     (pend_first),
        .pend_count     (pend_count),
        .payload0       (payload0),
        .payload1       (payload1)
    );

    // SEQUENCER
    spc_sequencer #(
        .EVALUATORS (EVALUATORS)
    ) u_sequencer (
        .clk             (clk_core),
        .rst_n           (rst_core_int_n),
        .access_hold    (~rst_core_early_n),
        .frm_valid       (frm_valid),
        .frm_buf         (frm_buf),
        .frm_handle      (frm_handle),
        .frm_ts          (frm_ts),
        .frm_first       (frm_first),
        .frm_count       (frm_count),
        .frm_bytes       (frm_bytes),
        .frm_fflags      (frm_fflags),
        .frm_take        (frm_take),
        .pend_valid      (pend_valid),
        .pend_first      (pend_first),
        .pend_count      (pend_count),
        .pend_start_ok   (pend_start_ok),
        .buf_release     (buf_release),
        .vrd_credit_ok   (vrd_credit_ok),
        .vrd_credit_take (vrd_credit_take),
        .rule_en         (rule_en),
        .rule_x          (rule_x),
        .rule_y          (rule_y),
        .st_req          (st_req),
        .st_we           (st_we),
        .st_index        (st_index),
        .st_wdata        (st_wdata),
        .st_issued       (st_issued),
        .desc_req        (desc_req),
        .desc_we         (desc_we),
        .desc_addr       (desc_addr),
        .desc_wdata      (desc_wdata),
        .desc_rd_hi      (desc_rd_hi),
        .desc_ack        (desc_ack),
        .desc_rdata      (desc_rdata),
        .e0_sig          (e0_sig),
        .e0_end          (e0_end),
        .e0_last         (e0_last),
        .e0_index        (e0_index),
        .e0_desc         (e0_desc),
        .e0_buf          (e0_buf),
        .e0_len_fail     (e0_len_fail),
        .e0_handle       (e0_handle),
        .e0_ts           (e0_ts),
        .e0_fflags       (e0_fflags),
        .e0_count0       (e0_count0),
        .e0_st_rd        (e0_st_rd),
        .e0_st_wr        (e0_st_wr),
        .e0_st_wdata     (e0_st_wdata)
    );

    // EXTRACTION AND SCALING
    spc_extract u_extract (
        .clk      (clk_core),
        .rst_n    (rst_core_int_n),
        .e0_sig   (e0_sig),
        .e0_desc  (e0_desc),
        .e0_buf   (e0_buf),
        .payload0 (payload0),
        .payload1 (payload1),
        .e2_raw   (e2_raw)
    );

    spc_scale u_scale (
        .clk      (clk_core),
        .rst_n    (rst_core_int_n),
        .e0_sig   (e0_sig),
        .e0_desc  (e0_desc),
        .e2_raw   (e2_raw),
        .e4_value (e4_value)
    );

    // STATE BANKS
    spc_state u_state (
        .clk           (clk_core),
        .rst_n         (rst_core_int_n),
        .access_hold    (~rst_core_early_n),
        .e0_sig        (e0_sig),
        .e0_index      (e0_index),
        .e0_len_fail   (e0_len_fail),
        .e0_ts         (e0_ts),
        .e0_st_rd      (e0_st_rd),
        .e0_st_wr      (e0_st_wr),
        .e0_st_wdata   (e0_st_wdata),
        .e4_value      (e4_value),
        .e4_last_value (e4_last_value),
        .e4_last_ts    (e4_last_ts),
        .e4_last_valid (e4_last_valid),
        .st_rdata      (st_rdata),
        .st_rvalid     (st_rvalid),
        .st_wdone      (st_wdone),
        .state_ready   (state_ready)
    );

    // CHECKS
    spc_check u_check (
        .clk             (clk_core),
        .rst_n           (rst_core_int_n),
        .access_hold    (~rst_core_early_n),
        .e0_sig          (e0_sig),
        .e0_end          (e0_end),
        .e0_last         (e0_last),
        .e0_index        (e0_index),
        .e0_desc         (e0_desc),
        .e0_len_fail     (e0_len_fail),
        .e0_handle       (e0_handle),
        .e0_ts           (e0_ts),
        .e0_fflags       (e0_fflags),
        .e0_count0       (e0_count0),
        .e4_value        (e4_value),
        .e4_last_value   (e4_last_value),
        .e4_last_ts      (e4_last_ts),
        .e4_last_valid   (e4_last_valid),
        .lim_req         (lim_req),
        .lim_we          (lim_we),
        .lim_addr        (lim_addr),
        .lim_wdata       (lim_wdata),
        .lim_ack         (lim_ack),
        .lim_rdata       (lim_rdata),
        .e4_sig_ok       (e4_sig_ok),
        .e4_index        (e4_index),
        .e4_last         (e4_last),
        .e4_ts           (e4_ts),
        .e7_sig          (e7_sig),
        .e7_end          (e7_end),
        .e7_last         (e7_last),
        .e7_count0       (e7_count0),
        .e7_handle       (e7_handle),
        .e7_fflags       (e7_fflags),
        .e7_range_fail   (e7_range_fail),
        .e7_rate_fail    (e7_rate_fail),
        .e7_len_fail     (e7_len_fail),
        .sig_alert_valid (sig_alert_valid),
        .sig_alert_word  (sig_alert_word),
        .cnt_signal      (cnt_signal),
        .cnt_range       (cnt_range),
        .cnt_rate        (cnt_rate),
        .cnt_length      (cnt_length)
    );

    // VERDICTS
    spc_verdict u_verdict (
        .clk             (clk_core),
        .rst_n           (rst_core_int_n),
        .e7_sig          (e7_sig),
        .e7_end          (e7_end),
        .e7_last         (e7_last),
        .e7_count0       (e7_count0),
        .e7_handle       (e7_handle),
        .e7_fflags       (e7_fflags),
        .e7_range_fail   (e7_range_fail),
        .e7_rate_fail    (e7_rate_fail),
        .e7_len_fail     (e7_len_fail),
        .vrd_ready       (vrd_ready),
        .vrd_valid       (vrd_valid),
        .vrd_data        (vrd_data),
        .vrd_credit_ok   (vrd_credit_ok),
        .vrd_credit_take (vrd_credit_take),
        .cnt_frame       (cnt_frame),
        .cnt_failed      (cnt_failed)
    );

    // CROSS RULES
    spc_cross #(
        .EVALUATORS (EVALUATORS)
    ) u_cross (
        .clk         (clk_core),
        .rst_n       (rst_core_int_n),
        .scan_en     (scan_en),
        .e4_sig_ok   (e4_sig_ok),
        .e4_index    (e4_index),
        .e4_value    (e4_value),
        .e4_last     (e4_last),
        .e4_ts       (e4_ts),
        .rule_we     (rule_we),
        .rule_addr   (rule_addr),
        .rule_wdata  (rule_wdata),
        .rule_rdata  (rule_rdata),
        .rule_en     (rule_en),
        .rule_x      (rule_x),
        .rule_y      (rule_y),
        .rule_result (rule_result),
        .rule_valid  (rule_valid),
        .xa_valid    (xa_valid),
        .xa_word     (xa_word),
        .xa_take     (xa_take),
        .cnt_cross_n (cnt_cross_n),
        .cnt_xdrop_n (cnt_xdrop_n)
    );

    // ALERTS
    spc_alert u_alert (
        .clk             (clk_core),
        .rst_n           (rst_core_int_n),
        .scan_en         (scan_en),
        .sig_alert_valid (sig_alert_valid),
        .sig_alert_word  (sig_alert_word),
        .xa_valid        (xa_valid),
        .xa_word         (xa_word),
        .xa_take         (xa_take),
        .alt_tready      (alt_tready),
        .alt_tvalid      (alt_tvalid),
        .alt_tdata       (alt_tdata),
        .alt_tlast       (alt_tlast),
        .last_alert      (last_alert),
        .fifo_empty      (fifo_empty),
        .cnt_alert       (cnt_alert),
        .cnt_drop        (cnt_drop)
    );

    // REGISTERS
    // The verdict FIFO is empty exactly when its output register holds nothing.
    spc_regs #(
        .EVALUATORS (EVALUATORS)
    ) u_regs (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .rst_early_n    (rst_core_early_n),
        .transfer_reset (transfer_reset),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_wstrb      (req_wstrb),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_resp       (ack_resp),
        .ft_req         (ft_req),
        .ft_we          (ft_we),
        .ft_addr        (ft_addr),
        .ft_wdata       (ft_wdata),
        .ft_ack         (ft_ack),
        .ft_rdata       (ft_rdata),
        .desc_req       (desc_req),
        .desc_we        (desc_we),
        .desc_addr      (desc_addr),
        .desc_wdata     (desc_wdata),
        .desc_rd_hi     (desc_rd_hi),
        .desc_ack       (desc_ack),
        .desc_rdata     (desc_rdata),
        .lim_req        (lim_req),
        .lim_we         (lim_we),
        .lim_addr       (lim_addr),
        .lim_wdata      (lim_wdata),
        .lim_ack        (lim_ack),
        .lim_rdata      (lim_rdata),
        .st_req         (st_req),
        .st_we          (st_we),
        .st_index       (st_index),
        .st_wdata       (st_wdata),
        .st_issued      (st_issued),
        .st_rvalid      (st_rvalid),
        .st_rdata       (st_rdata),
        .st_wdone       (st_wdone),
        .rule_we        (rule_we),
        .rule_addr      (rule_addr),
        .rule_wdata     (rule_wdata),
        .rule_rdata     (rule_rdata),
        .rule_result    (rule_result),
        .rule_valid     (rule_valid),
        .last_alert     (last_alert),
        .fifo_empty     (fifo_empty),
        .vrd_empty      (~vrd_valid),
        .cnt_frame      (cnt_frame),
        .cnt_signal     (cnt_signal),
        .cnt_range      (cnt_range),
        .cnt_rate       (cnt_rate),
        .cnt_length     (cnt_length),
        .cnt_failed     (cnt_failed),
        .cnt_cross_n    (cnt_cross_n),
        .cnt_alert      (cnt_alert),
        .cnt_drop       (cnt_drop),
        .cnt_xdrop_n    (cnt_xdrop_n),
        .discard_beat   (discard_beat)
    );

    // REGISTER INTERFACE
    spc_axil u_axil (
        .clk_lite       (clk_lite),
        .clk_core       (clk_core),
        .rst_lite_n     (rst_lite_sync_n),
        .rst_early_n    (rst_core_early_n),
        .axil_awvalid   (axil_awvalid),
        .axil_awready   (axil_awready),
        .axil_awaddr    (axil_awaddr),
        .axil_wvalid    (axil_wvalid),
        .axil_wready    (axil_wready),
        .axil_wdata     (axil_wdata),
        .axil_wstrb     (axil_wstrb),
        .axil_bvalid    (axil_bvalid),
        .axil_bready    (axil_bready),
        .axil_bresp     (axil_bresp),
        .axil_arvalid   (axil_arvalid),
        .axil_arready   (axil_arready),
        .axil_araddr    (axil_araddr),
        .axil_rvalid    (axil_rvalid),
        .axil_rready    (axil_rready),
        .axil_rdata     (axil_rdata),
        .axil_rresp     (axil_rresp),
        .core_ready     (core_ready),
        .transfer_reset (transfer_reset),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_wstrb      (req_wstrb),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_resp       (ack_resp)
    );

    // SCAN
    // The chains are stitched after placement, which rewires these outputs.
    assign scan_out = 8'b0;

endmodule
