// Register map, counters and table access on the core side of the AXI4-Lite transfer.
module spc_regs #(
    parameter EVALUATORS = 1
) (
    input             clk,
    input             rst_n,
    input             rst_early_n,
    input             transfer_reset,

    input             req_valid,
    input             req_write,
    input      [15:2] req_addr,
    input      [31:0] req_wdata,
    input      [3:0]  req_wstrb,
    output            ack,
    output     [31:0] ack_rdata,
    output     [1:0]  ack_resp,

    output            ft_req,
    output            ft_we,
    output     [7:0]  ft_addr,
    output     [31:0] ft_wdata,
    input             ft_ack,
    input      [31:0] ft_rdata,

    output            desc_req,
    output            desc_we,
    output     [8:0]  desc_addr,
    output     [63:0] desc_wdata,
    output            desc_rd_hi,
    input             desc_ack,
    input      [63:0] desc_rdata,

    output            lim_req,
    output            lim_we,
    output     [8:0]  lim_addr,
    output     [63:0] lim_wdata,
    input             lim_ack,
    input      [63:0] lim_rdata,

    output            st_req,
    output            st_we,
    output     [8:0]  st_index,
    output     [56:0] st_wdata,
    input             st_issued,
    input             st_rvalid,
    input      [56:0] st_rdata,
    input             st_wdone,

    output            rule_we,
    output     [5:0]  rule_addr,
    output     [31:0] rule_wdata,
    input      [31:0] rule_rdata,
    input      [15:0] rule_result,
    input      [15:0] rule_valid,

    input      [63:0] last_alert,
    input             fifo_empty,       // alert FIFO
    input             vrd_empty,        // verdict FIFO

    input             cnt_frame,
    input             cnt_signal,
    input             cnt_range,
    input             cnt_rate,
    input             cnt_length,
    input             cnt_failed,
    input      [2:0]  cnt_cross_n,
    input             cnt_alert,
    input             cnt_drop,
    input      [2:0]  cnt_xdrop_n,
    input             discard_beat
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] LOCAL = 3'd1;
    localparam [2:0] ISSUE = 3'd2;
    localparam [2:0] WAIT  = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] HELD  = 3'd5;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam COUNTERS = 10;
    localparam [2:0] EVALUATOR_FIELD = EVALUATORS[2:0];

    reg  [2:0]  state;
    reg         we_q;
    reg         error_q;
    reg         sel_ft;
    reg         sel_desc;
    reg         sel_lim;
    reg         sel_state;
    reg         request_q;
    reg  [31:0] staging;
    reg  [31:0] rdata_q;
    reg  [1:0]  resp_q;

    // ADDRESS DECODE
    // The request's address decides the kind of access at the take. Every later use reads
    // access_addr, taken with the request, so that the read multiplexers start from a register
    // of this clock and not from the AXI4-Lite slave across the die.
    function [2:0] region;  // {mapped, in_ft, in_entry}
        input [15:2] addr;
        reg [5:0] offset;
        reg local_space;
        begin
            offset = addr[7:2];
            local_space = (addr[15:8] == 8'h00);
            region[1] = (addr[15:10] == 6'b000100);
            region[0] = (addr[15:12] == 4'h4) | (addr[15:12] == 4'h5) | (addr[15:12] == 4'h6);
            region[2] = (local_space & (offset <= 6'd6)) | (local_space & (offset >= 6'd16) & (offset <= 6'd25)) |
                        (addr[15:8] == 8'h01) | region[1] | region[0];
        end
    endfunction

    wire [2:0] req_region = region(req_addr);
    wire request_error = ~req_region[2] | (req_write & (req_wstrb != 4'b1111));
    wire unit_access = ~request_error & (req_region[1] | (req_region[0] & (req_addr[2] | ~req_write)));

    reg  [15:2] access_addr;
    wire [5:0] word = access_addr[7:2];
    wire in_local = (access_addr[15:8] == 8'h00);
    wire in_rules = (access_addr[15:8] == 8'h01);
    wire in_desc = (access_addr[15:12] == 4'h4);
    wire in_lim = (access_addr[15:12] == 4'h5);
    wire in_state = (access_addr[15:12] == 4'h6);
    wire high_word = access_addr[2];

    wire local_counter = in_local & (word >= 6'd16) & (word <= 6'd25);
    wire is_ctrl = in_local & (word == 6'd2);
    wire in_entry = in_desc | in_lim | in_state;

    // TRANSFER CONDITIONS
    // The core takes a request unless the transfer reset is seen. It performs an access, and
    // acknowledges it in the same edge, only when it sees neither the early core reset nor
    // the transfer reset. Every write enable below carries the same condition.
    wire early = ~rst_early_n;
    wire hold = early | transfer_reset;
    wire take = (state == IDLE) & req_valid & ~transfer_reset;

    wire table_ack = (sel_ft & ft_ack) | (sel_desc & desc_ack) | (sel_lim & lim_ack);
    wire state_done = st_rvalid | st_wdone;
    wire unit_done = sel_state ? state_done : table_ack;
    wire request_clear = sel_state ? st_issued : table_ack;

    wire perform_local = (state == LOCAL) & ~hold;
    wire perform_unit = (state == WAIT) & unit_done & ~hold;
    wire perform = perform_local | perform_unit;

    wire write_local = perform_local & we_q & ~error_q;
    wire stage_write = write_local & in_entry & ~high_word;
    wire clear_counters = write_local & is_ctrl & req_wdata[0];

    // ACCESS STATE MACHINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            we_q <= 1'b0;
            error_q <= 1'b0;
            sel_ft <= 1'b0;
            sel_desc <= 1'b0;
            sel_lim <= 1'b0;
            sel_state <= 1'b0;
            request_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        we_q <= req_write;
                        error_q <= request_error;
                        sel_ft <= unit_access & req_region[1];
                        sel_desc <= unit_access & (req_addr[15:12] == 4'h4);
                        sel_lim <= unit_access & (req_addr[15:12] == 4'h5);
                        sel_state <= unit_access & (req_addr[15:12] == 4'h6);
                        state <= unit_access ? ISSUE : LOCAL;
                    end
                end
                LOCAL: begin
                    if (~hold | transfer_reset)
                        state <= IDLE;
                end
                ISSUE: begin
                    if (transfer_reset) begin
                        state <= IDLE;
                    end else if (~early) begin
                        request_q <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (request_clear)
                        request_q <= 1'b0;
                    if (unit_done) begin
                        if (~hold | transfer_reset)
                            state <= IDLE;
                        else
                            state <= HELD;
                    end else if (transfer_reset) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (request_clear)
                        request_q <= 1'b0;
                    if (unit_done)
                        state <= IDLE;
                end
                HELD: begin
                    if (transfer_reset)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk)
        if (take)
            access_addr <= req_addr;

    // COUNTERS
    reg  [32*COUNTERS-1:0] counters;
    reg  [2:0]             drop_increment;

    // Increments in register map order, FRAMES first
    wire [3*COUNTERS-1:0] increments = {
        2'b00, discard_beat,
        drop_increment,
        2'b00, cnt_alert,
        cnt_cross_n,
        2'b00, cnt_failed,
        2'b00, cnt_length,
        2'b00, cnt_rate,
        2'b00, cnt_range,
        2'b00, cnt_signal,
        2'b00, cnt_frame
    };

    // Signal and cross drops can meet in one cycle, so their sum is registered
    // first to keep a single carry chain in front of the counter.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_increment <= 3'd0;
        else
            drop_increment <= cnt_xdrop_n + {2'b00, cnt_drop};
    end

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    counters[32*i +: 32] <= 32'd0;
                else if (clear_counters)
                    counters[32*i +: 32] <= 32'd0;
                else
                    counters[32*i +: 32] <= counters[32*i +: 32] + {29'd0, increments[3*i +: 3]};
            end
        end
    endgenerate

    // LOCAL READ DATA
    reg  [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        if (in_rules)
            local_rdata = rule_rdata;
        else if (local_counter)
            local_rdata = counters[32*word[3:0] +: 32];
        else begin
            case (word[2:0])
                3'd0: local_rdata = 32'h53504301;
                3'd1: local_rdata = {16'd512, 8'd16, 5'd0, EVALUATOR_FIELD};
                3'd3: local_rdata = {30'd0, vrd_empty, fifo_empty};
                3'd4: local_rdata = last_alert[31:0];
                3'd5: local_rdata = last_alert[63:32];
                3'd6: local_rdata = {rule_valid, rule_result};
                default: local_rdata = 32'd0;
            endcase
        end
    end

    // UNIT READ DATA
    reg [31:0] unit_rdata;

    always @(*) begin
        unit_rdata = ft_rdata;
        if (sel_state)
            unit_rdata = high_word ? st_rdata[55:24] : {st_rdata[56], 7'd0, st_rdata[23:0]};
        else if (sel_desc)
            unit_rdata = high_word ? desc_rdata[63:32] : desc_rdata[31:0];
        else if (sel_lim)
            unit_rdata = high_word ? lim_rdata[63:32] : lim_rdata[31:0];
    end

    // RESPONSE
    always @(posedge clk) begin
        if (perform_local)
            rdata_q <= (we_q | error_q) ? 32'd0 : local_rdata;
        else if (perform_unit)
            rdata_q <= we_q ? 32'd0 : unit_rdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            resp_q <= OKAY;
        else if (perform)
            resp_q <= (perform_local & error_q) ? SLVERR : OKAY;
    end

    // WRITE STAGING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            staging <= 32'd0;
        else if (stage_write)
            staging <= req_wdata;
    end

    assign ack = perform;
    assign ack_rdata = rdata_q;
    assign ack_resp = resp_q;

    // UNIT REQUESTS
    // A request is withheld while the early core reset is seen, so a unit never takes one in
    // the two cycles before the internal reset. The early reset always runs into that reset,
    // which clears the request, so no unit sees a second rising edge from it.
    wire unit_request = request_q & rst_early_n;

    assign ft_req = unit_request & sel_ft;
    assign ft_we = we_q;
    assign ft_addr = access_addr[9:2];
    assign ft_wdata = req_wdata;

    assign desc_req = unit_request & sel_desc;
    assign desc_we = we_q;
    assign desc_addr = access_addr[11:3];
    assign desc_wdata = {req_wdata, staging};
    assign desc_rd_hi = high_word;

    assign lim_req = unit_request & sel_lim;
    assign lim_we = we_q;
    assign lim_addr = access_addr[11:3];
    assign lim_wdata = {req_wdata, staging};

    assign st_req = unit_request & sel_state;
    assign st_we = we_q;
    assign st_index = access_addr[11:3];
    assign st_wdata = {staging[31], req_wdata, staging[23:0]};

    assign rule_we = write_local & in_rules;
    assign rule_addr = access_addr[7:2];
    assign rule_wdata = req_wdata;

endmodule
