// Limit tables, range and rate checks, signal verdict and alert word.
module spc_check (
    input             clk,
    input             rst_n,
    input             e0_sig,
    input             e0_end,
    input             e0_last,
    input      [8:0]  e0_index,
    input      [63:0] e0_desc,
    input             e0_len_fail,
    input      [7:0]  e0_handle,
    input      [31:0] e0_ts,
    input      [2:0]  e0_fflags,
    input             e0_count0,
    input      [23:0] e4_value,
    input      [23:0] e4_last_value,
    input      [31:0] e4_last_ts,
    input             e4_last_valid,
    input             access_hold,
    input             lim_req,
    input             lim_we,
    input      [8:0]  lim_addr,
    input      [63:0] lim_wdata,
    output            lim_ack,
    output reg [63:0] lim_rdata,
    output            e4_sig_ok,
    output     [8:0]  e4_index,
    output            e4_last,
    output     [31:0] e4_ts,
    output reg        e7_sig,
    output reg        e7_end,
    output reg        e7_last,
    output reg        e7_count0,
    output reg [7:0]  e7_handle,
    output reg [2:0]  e7_fflags,
    output reg        e7_range_fail,
    output reg        e7_rate_fail,
    output reg        e7_len_fail,
    output reg        sig_alert_valid,
    output reg [63:0] sig_alert_word,
    output reg        cnt_signal,
    output reg        cnt_range,
    output reg        cnt_rate,
    output reg        cnt_length
);

    localparam [2:0] KIND_RANGE = 3'd0;
    localparam [2:0] KIND_RATE = 3'd1;
    localparam [2:0] KIND_LENGTH = 3'd2;
    localparam [2:0] KIND_UNKNOWN = 3'd4;
    localparam [2:0] KIND_BUS = 3'd5;
    localparam [2:0] KIND_OVERLONG = 3'd6;

    // PIPELINE CONTROL
    // A signal slot is either checked (length passed) or a length failure.
    reg        e1_checked;
    reg        e2_checked;
    reg        e3_checked;
    reg        e4_checked;
    reg        e5_checked;
    reg        e6_checked;
    reg        e1_length;
    reg        e2_length;
    reg        e3_length;
    reg        e4_length;
    reg        e5_length;
    reg        e6_length;
    reg        e1_end;
    reg        e2_end;
    reg        e3_end;
    reg        e4_end;
    reg        e5_end;
    reg        e6_end;
    reg        e1_last;
    reg        e2_last;
    reg        e3_last;
    reg        e4_last_sig;
    reg        e5_last;
    reg        e6_last;
    reg        e1_count0;
    reg        e2_count0;
    reg        e3_count0;
    reg        e4_count0;
    reg        e5_count0;
    reg        e6_count0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_checked <= 1'b0;
            e2_checked <= 1'b0;
            e3_checked <= 1'b0;
            e4_checked <= 1'b0;
            e5_checked <= 1'b0;
            e6_checked <= 1'b0;
            e1_length <= 1'b0;
            e2_length <= 1'b0;
            e3_length <= 1'b0;
            e4_length <= 1'b0;
            e5_length <= 1'b0;
            e6_length <= 1'b0;
            e1_end <= 1'b0;
            e2_end <= 1'b0;
            e3_end <= 1'b0;
            e4_end <= 1'b0;
            e5_end <= 1'b0;
            e6_end <= 1'b0;
            e1_last <= 1'b0;
            e2_last <= 1'b0;
            e3_last <= 1'b0;
            e4_last_sig <= 1'b0;
            e5_last <= 1'b0;
            e6_last <= 1'b0;
            e1_count0 <= 1'b0;
            e2_count0 <= 1'b0;
            e3_count0 <= 1'b0;
            e4_count0 <= 1'b0;
            e5_count0 <= 1'b0;
            e6_count0 <= 1'b0;
        end else begin
            e1_checked <= e0_sig & ~e0_len_fail;
            e2_checked <= e1_checked;
            e3_checked <= e2_checked;
            e4_checked <= e3_checked;
            e5_checked <= e4_checked;
            e6_checked <= e5_checked;
            e1_length <= e0_sig & e0_len_fail;
            e2_length <= e1_length;
            e3_length <= e2_length;
            e4_length <= e3_length;
            e5_length <= e4_length;
            e6_length <= e5_length;
            e1_end <= e0_end;
            e2_end <= e1_end;
            e3_end <= e2_end;
            e4_end <= e3_end;
            e5_end <= e4_end;
            e6_end <= e5_end;
            e1_last <= e0_sig & e0_last;
            e2_last <= e1_last;
            e3_last <= e2_last;
            e4_last_sig <= e3_last;
            e5_last <= e4_last_sig;
            e6_last <= e5_last;
            e1_count0 <= e0_end & e0_count0;
            e2_count0 <= e1_count0;
            e3_count0 <= e2_count0;
            e4_count0 <= e3_count0;
            e5_count0 <= e4_count0;
            e6_count0 <= e5_count0;
        end
    end

    // PIPELINE DATA
    reg [8:0]  e1_index;
    reg [8:0]  e2_index;
    reg [8:0]  e3_index;
    reg [8:0]  e4_index_q;
    reg [8:0]  e5_index;
    reg [8:0]  e6_index;
    reg [7:0]  e1_handle;
    reg [7:0]  e2_handle;
    reg [7:0]  e3_handle;
    reg [7:0]  e4_handle;
    reg [7:0]  e5_handle;
    reg [7:0]  e6_handle;
    reg [2:0]  e1_fflags;
    reg [2:0]  e2_fflags;
    reg [2:0]  e3_fflags;
    reg [2:0]  e4_fflags;
    reg [2:0]  e5_fflags;
    reg [2:0]  e6_fflags;
    reg [31:0] e1_ts;
    reg [31:0] e2_ts;
    reg [31:0] e3_ts;
    reg [31:0] e4_ts_q;
    reg [27:0] e5_ts;
    reg [27:0] e6_ts;
    reg [1:0]  e1_enables;
    reg [1:0]  e2_enables;
    reg [1:0]  e3_enables;
    reg [1:0]  e4_enables;
    reg [23:0] e5_value;
    reg [23:0] e6_value;

    always @(posedge clk) begin
        e1_index <= e0_index;
        e2_index <= e1_index;
        e3_index <= e2_index;
        e4_index_q <= e3_index;
        e5_index <= e4_index_q;
        e6_index <= e5_index;
        e1_handle <= e0_handle;
        e2_handle <= e1_handle;
        e3_handle <= e2_handle;
        e4_handle <= e3_handle;
        e5_handle <= e4_handle;
        e6_handle <= e5_handle;
        e1_fflags <= e0_fflags;
        e2_fflags <= e1_fflags;
        e3_fflags <= e2_fflags;
        e4_fflags <= e3_fflags;
        e5_fflags <= e4_fflags;
        e6_fflags <= e5_fflags;
        e1_ts <= e0_ts;
        e2_ts <= e1_ts;
        e3_ts <= e2_ts;
        e4_ts_q <= e3_ts;
        e5_ts <= e4_ts_q[27:0];
        e6_ts <= e5_ts;
        e1_enables <= e0_desc[49:48];
        e2_enables <= e1_enables;
        e3_enables <= e2_enables;
        e4_enables <= e3_enables;
        e5_value <= e4_value;
        e6_value <= e5_value;
    end

    // OPERAND COPY
    assign e4_sig_ok = e4_checked;
    assign e4_index = e4_index_q;
    assign e4_last = e4_last_sig;
    assign e4_ts = e4_ts_q;

    // REGISTER PORT
    // A write to the row that the pipeline reads in the same cycle waits one cycle, so the read returns the
    // old entry whole. The request fields must hold until lim_ack.
    reg  lim_pending;
    reg  lim_issued;
    reg  lim_read_ack;
    wire lim_collide;
    wire lim_issue;

    assign lim_collide = lim_we & e0_sig & (lim_addr == e0_index);
    assign lim_issue = lim_pending & ~lim_collide & ~access_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lim_pending <= 1'b0;
            lim_issued <= 1'b0;
            lim_read_ack <= 1'b0;
        end else begin
            if (lim_req & ~lim_pending & ~lim_issued & ~lim_read_ack) begin
                lim_pending <= 1'b1;
            end else if (lim_issue) begin
                lim_pending <= 1'b0;
            end
            lim_issued <= lim_issue & ~lim_we;
            lim_read_ack <= lim_issued;
        end
    end

    assign lim_ack = lim_read_ack | lim_issue & lim_we;

    // LIMIT MACROS
    wire [31:0] lim0_port0;
    wire [31:0] lim1_port0;
    wire [31:0] lim0_rdata;
    wire [31:0] lim1_rdata;

    spc_sram_512x32 u_lim0 (
        .clk      (clk),
        .p0_en    (lim_issue),
        .p0_we    (lim_we),
        .p0_addr  (lim_addr),
        .p0_wdata (lim_wdata[31:0]),
        .p0_rdata (lim0_port0),
        .p1_en    (e0_sig),
        .p1_addr  (e0_index),
        .p1_rdata (lim0_rdata)
    );

    spc_sram_512x32 u_lim1 (
        .clk      (clk),
        .p0_en    (lim_issue),
        .p0_we    (lim_we),
        .p0_addr  (lim_addr),
        .p0_wdata (lim_wdata[63:32]),
        .p0_rdata (lim1_port0),
        .p1_en    (e0_sig),
        .p1_addr  (e0_index),
        .p1_rdata (lim1_rdata)
    );

    // READ CAPTURE
    // Both ports land in registers beside the macro pins with no logic in front. The register port data is
    // valid in the lim_ack cycle only.
    reg [31:0] lim0_capture;
    reg [31:0] lim1_capture;
    reg [63:0] e3_limits;
    reg [63:0] e4_limits;

    always @(posedge clk) begin
        lim_rdata <= {lim1_port0, lim0_port0};
        lim0_capture <= lim0_rdata;
        lim1_capture <= lim1_rdata;
        e3_limits <= {lim1_capture, lim0_capture};
        e4_limits <= e3_limits;
    end

    // E4 RANGE, DV AND DT
    wire signed [23:0] limit_min;
    wire signed [23:0] limit_max;
    wire signed [23:0] value;
    wire        [8:0]  dt_byte0;
    wire        [8:0]  dt_byte1;
    wire        [8:0]  dt_byte1_borrowed;
    wire        [15:0] dt_low;
    wire               dt_borrow;
    wire        [15:0] last_ts_high_inverted;
    wire               high_equal;
    wire               high_one_apart;
    wire               dt_saturated;
    reg                e5_range_fail;
    reg                e5_rate_check;
    reg         [24:0] e5_dv;
    reg         [15:0] e5_dt;
    reg         [15:0] e5_rate;

    assign limit_min = e4_limits[23:0];
    assign limit_max = e4_limits[47:24];
    assign value = e4_value;

    // The 32-bit difference is cut into byte-wide borrow chains with a borrow select, to keep E4 short. dt
    // fits in 16 bits exactly when the high halves are equal, or one apart when the low half borrows. The
    // one-apart test uses x == y + 1 <=> (x ^ ~y) == (x | ~y) << 1, which needs no carry.
    assign dt_byte0 = {1'b0, e4_ts_q[7:0]} - {1'b0, e4_last_ts[7:0]};
    assign dt_byte1 = {1'b0, e4_ts_q[15:8]} - {1'b0, e4_last_ts[15:8]};
    assign dt_byte1_borrowed = {1'b0, e4_ts_q[15:8]} - {1'b0, e4_last_ts[15:8]} - 9'd1;
    assign dt_low = {dt_byte0[8] ? dt_byte1_borrowed[7:0] : dt_byte1[7:0], dt_byte0[7:0]};
    assign dt_borrow = dt_byte0[8] ? dt_byte1_borrowed[8] : dt_byte1[8];
    assign last_ts_high_inverted = ~e4_last_ts[31:16];
    assign high_equal = e4_ts_q[31:16] == e4_last_ts[31:16];
    assign high_one_apart = (e4_ts_q[31:16] ^ last_ts_high_inverted)
                            == {e4_ts_q[30:16] | last_ts_high_inverted[14:0], 1'b0};
    assign dt_saturated = dt_borrow ? ~high_one_apart : ~high_equal;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e5_range_fail <= 1'b0;
            e5_rate_check <= 1'b0;
        end else begin
            e5_range_fail <= e4_checked & e4_enables[0] & ((value < limit_min) | (value > limit_max));
            e5_rate_check <= e4_checked & e4_enables[1] & e4_last_valid;
        end
    end

    always @(posedge clk) begin
        e5_dv <= {e4_value[23], e4_value} - {e4_last_value[23], e4_last_value};
        e5_dt <= dt_saturated ? 16'hFFFF : dt_low;
        e5_rate <= e4_limits[63:48];
    end

    // E5 RATE PRODUCT ROWS
    // The rate check is rate * dt - |dv| < 0. The product's sixteen rows, -|dv| and its +1 are reduced by
    // carry-save layers to two rows, so E6 holds the only carry-propagate add.
    function [32:0] csa_sum;
        input [32:0] a;
        input [32:0] b;
        input [32:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [32:0] csa_carry;
        input [32:0] a;
        input [32:0] b;
        input [32:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    wire [32:0] rows0 [0:17];
    wire [32:0] rows1 [0:11];
    wire [32:0] rows2 [0:7];
    wire [32:0] rows3 [0:5];
    wire [32:0] rows4 [0:3];
    wire [32:0] rows5 [0:2];
    wire [32:0] rows6 [0:1];
    wire        dv_positive;
    wire [24:0] dv_term;
    reg  [32:2] e6_sum_row;
    reg  [32:2] e6_carry_row;

    // -|dv| is dv when negative, else ~dv with a carry-in of one.
    assign dv_positive = ~e5_dv[24];
    assign dv_term = e5_dv ^ {25{dv_positive}};

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_product_rows
            assign rows0[i] = {17'd0, e5_rate & {16{e5_dt[i]}}} << i;
        end
    endgenerate

    assign rows0[16] = {{8{dv_term[24]}}, dv_term};
    assign rows0[17] = {32'd0, dv_positive};

    generate
        for (i = 0; i < 6; i = i + 1) begin : gen_layer1
            assign rows1[2 * i] = csa_sum(rows0[3 * i], rows0[3 * i + 1], rows0[3 * i + 2]);
            assign rows1[2 * i + 1] = csa_carry(rows0[3 * i], rows0[3 * i + 1], rows0[3 * i + 2]);
        end
        for (i = 0; i < 4; i = i + 1) begin : gen_layer2
            assign rows2[2 * i] = csa_sum(rows1[3 * i], rows1[3 * i + 1], rows1[3 * i + 2]);
            assign rows2[2 * i + 1] = csa_carry(rows1[3 * i], rows1[3 * i + 1], rows1[3 * i + 2]);
        end
        for (i = 0; i < 2; i = i + 1) begin : gen_layer3
            assign rows3[2 * i] = csa_sum(rows2[3 * i], rows2[3 * i + 1], rows2[3 * i + 2]);
            assign rows3[2 * i + 1] = csa_carry(rows2[3 * i], rows2[3 * i + 1], rows2[3 * i + 2]);
        end
        for (i = 0; i < 2; i = i + 1) begin : gen_layer4
            assign rows4[2 * i] = csa_sum(rows3[3 * i], rows3[3 * i + 1], rows3[3 * i + 2]);
            assign rows4[2 * i + 1] = csa_carry(rows3[3 * i], rows3[3 * i + 1], rows3[3 * i + 2]);
        end
    endgenerate

    assign rows3[4] = rows2[6];
    assign rows3[5] = rows2[7];
    assign rows5[0] = csa_sum(rows4[0], rows4[1], rows4[2]);
    assign rows5[1] = csa_carry(rows4[0], rows4[1], rows4[2]);
    assign rows5[2] = rows4[3];
    assign rows6[0] = csa_sum(rows5[0], rows5[1], rows5[2]);
    assign rows6[1] = csa_carry(rows5[0], rows5[1], rows5[2]);

    // Too few rows reach the low columns to carry into bits 1:0 of the last carry row, so bits 1:0 of the sum row
    // never reach the sign and neither row stores them.
    always @(posedge clk) begin
        e6_sum_row <= rows6[0][32:2];
        e6_carry_row <= rows6[1][32:2];
    end

    // E6 FLAGS
    reg e6_range_fail;
    reg e6_rate_check;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e6_range_fail <= 1'b0;
            e6_rate_check <= 1'b0;
        end else begin
            e6_range_fail <= e5_range_fail;
            e6_rate_check <= e5_rate_check;
        end
    end

    // E6 RATE SIGN
    wire [32:0] margin;
    wire        rate_fail;

    assign margin = {e6_sum_row, 2'b00} + {e6_carry_row, 2'b00};
    assign rate_fail = e6_rate_check & margin[32];

    // E6 ALERT WORD
    // Kind, index and value follow from the slot alone, so only the valid bit waits for the rate sign.
    wire        alert_valid;
    reg  [2:0]  alert_kind;
    wire [8:0]  alert_index;
    wire [23:0] alert_value;

    assign alert_valid = e6_length | e6_range_fail | rate_fail | (e6_end & (e6_fflags != 3'd0));
    assign alert_index = e6_end ? {1'b0, e6_handle} : e6_index;
    assign alert_value = e6_checked ? e6_value : 24'd0;

    always @(*) begin
        if (e6_end) begin
            if (e6_fflags[0]) begin
                alert_kind = KIND_UNKNOWN;
            end else if (e6_fflags[1]) begin
                alert_kind = KIND_BUS;
            end else begin
                alert_kind = KIND_OVERLONG;
            end
        end else if (e6_length) begin
            alert_kind = KIND_LENGTH;
        end else if (e6_range_fail) begin
            alert_kind = KIND_RANGE;
        end else begin
            alert_kind = KIND_RATE;
        end
    end

    always @(posedge clk) begin
        sig_alert_word <= {alert_value, alert_kind, alert_index, e6_ts};
        e7_handle <= e6_handle;
        e7_fflags <= e6_fflags;
    end

    // E7 OUTPUTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e7_sig <= 1'b0;
            e7_end <= 1'b0;
            e7_last <= 1'b0;
            e7_count0 <= 1'b0;
            e7_range_fail <= 1'b0;
            e7_rate_fail <= 1'b0;
            e7_len_fail <= 1'b0;
            sig_alert_valid <= 1'b0;
            cnt_signal <= 1'b0;
            cnt_range <= 1'b0;
            cnt_rate <= 1'b0;
            cnt_length <= 1'b0;
        end else begin
            e7_sig <= e6_checked | e6_length;
            e7_end <= e6_end;
            e7_last <= e6_last;
            e7_count0 <= e6_count0;
            e7_range_fail <= e6_range_fail;
            e7_rate_fail <= rate_fail;
            e7_len_fail <= e6_length;
            sig_alert_valid <= alert_valid;
            cnt_signal <= e6_checked;
            cnt_range <= e6_range_fail;
            cnt_rate <= rate_fail;
            cnt_length <= e6_length;
        end
    end


endmodule
