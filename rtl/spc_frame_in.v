// Frame input: header parse, frame table lookup, payload buffers and last-beat pacing.
module spc_frame_in (
    input          clk,
    input          rst_n,
    input          rst_power_n,
    input          scan_en,
    input          core_ready,
    input          access_hold,
    input          fin_tvalid,
    output         fin_tready,
    input  [63:0]  fin_tdata,
    input  [7:0]   fin_tkeep,
    input          fin_tlast,
    output         discard_beat,
    input          ft_clear,
    output         ft_clear_done,
    input          ft_req,
    input          ft_we,
    input  [7:0]   ft_addr,
    input  [31:0]  ft_wdata,
    output         ft_ack,
    output [31:0]  ft_rdata,
    output         frm_valid,
    output         frm_buf,
    output [7:0]   frm_handle,
    output [31:0]  frm_ts,
    output [8:0]   frm_first,
    output [4:0]   frm_count,
    output [6:0]   frm_bytes,
    output [2:0]   frm_fflags,
    input          frm_take,
    output         pend_valid,
    output [8:0]   pend_first,
    output [4:0]   pend_count,
    input          pend_start_ok,
    input  [1:0]   buf_release,
    output [511:0] payload0,
    output [511:0] payload1
);

    // STATE
    reg         ready;
    reg         inside_frame;       // power-up reset only
    reg         header_taken;
    reg  [3:0]  payload_beats;
    reg         write_buffer;
    reg         read_buffer;
    reg  [1:0]  buffer_busy;
    reg         discard_pulse;

    reg  [63:0] beat_data;
    reg         beat_header;        // a header, waiting or taken
    reg         beat_taken;
    reg         beat_last;
    reg         beat_write;
    reg         beat_buffer;
    reg  [2:0]  beat_word;

    reg  [7:0]  header_handle;
    reg  [3:0]  header_bus;
    reg  [31:0] header_timestamp;

    reg         lookup_stage1;
    reg         lookup_stage2;
    reg  [18:0] table_data;
    reg         lookup_valid;
    reg  [8:0]  lookup_first;
    reg  [4:0]  lookup_count;
    reg         lookup_unknown;
    reg         lookup_bus;

    reg  [1:0]  context_valid;
    reg  [15:0] context_handle;
    reg  [63:0] context_timestamp;
    reg  [17:0] context_first;
    reg  [9:0]  context_count;
    reg  [13:0] context_bytes;
    reg  [5:0]  context_flags;

    reg         clear_busy;
    reg  [7:0]  clear_row;
    reg         clear_done;
    reg         clear_done_out;

    reg         request_previous;
    reg         access_pending;
    reg         access_write;
    reg  [7:0]  access_address;
    reg  [31:0] access_wdata;
    reg         access_stage1;
    reg         access_stage2;
    reg  [31:0] access_rdata;

    wire [31:0] table_port0_rdata;
    wire [31:0] table_port1_rdata;

    // PHASES
    wire header_phase = !inside_frame;
    wire payload_phase = inside_frame & header_taken;
    wire discard_phase = inside_frame & !header_taken;
    wire overlong = payload_beats[3];

    wire accept = fin_tvalid & ready;
    wire waiting = fin_tvalid & !ready;
    wire accept_header = accept & header_phase;
    wire accept_payload = accept & payload_phase;
    wire accept_discard = accept & discard_phase;
    wire frame_done = (accept_header | accept_payload) & fin_tlast;

    // PACING
    // A beat with fin_tlast is taken only when the sequencer has promised a start, and other
    // beats only after they were seen waiting, unless that promise already holds.
    wire buffer_free = !buffer_busy[write_buffer] | buf_release[write_buffer];
    wire start_ok = lookup_valid & pend_start_ok;
    wire last_ok = start_ok & buffer_free;
    wire header_next = waiting & header_phase & (!fin_tlast | last_ok);
    wire payload_next = waiting & payload_phase & buffer_free & (!fin_tlast | start_ok);
    wire stream_next = last_ok & (payload_phase | accept_header);
    wire ready_next = core_ready & !clear_busy & !(accept & fin_tlast) & (discard_phase | header_next | payload_next | stream_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            discard_pulse <= 1'b0;
        end else begin
            ready <= ready_next;
            discard_pulse <= accept_discard;
        end
    end

    assign fin_tready = ready;
    assign discard_beat = discard_pulse;

    // FRAME POSITION
    always @(posedge clk or negedge rst_power_n) begin
        if (!rst_power_n)
            inside_frame <= 1'b0;
        else if (accept_header & !fin_tlast)
            inside_frame <= 1'b1;
        else if ((accept_payload | accept_discard) & fin_tlast)
            inside_frame <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_taken <= 1'b0;
            payload_beats <= 4'd0;
        end else begin
            if (accept_header & !fin_tlast)
                header_taken <= 1'b1;
            else if (accept_payload & fin_tlast)
                header_taken <= 1'b0;
            if (accept_header | accept_payload & fin_tlast)
                payload_beats <= 4'd0;
            else if (accept_payload & !overlong)
                payload_beats <= payload_beats + 4'd1;
        end
    end

    // BEAT REGISTER
    always @(posedge clk) begin
        beat_data <= fin_tdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_header <= 1'b0;
            beat_taken <= 1'b0;
            beat_last <= 1'b0;
            beat_write <= 1'b0;
            beat_buffer <= 1'b0;
            beat_word <= 3'd0;
        end else begin
            beat_header <= fin_tvalid & header_phase & core_ready & !clear_busy;
            beat_taken <= accept;
            beat_last <= fin_tlast;
            beat_write <= accept_payload & !overlong;
            beat_buffer <= write_buffer;
            beat_word <= payload_beats[2:0];
        end
    end

    // HEADER AND LOOKUP
    // The handle goes to the table straight from the beat register, once per header. A table
    // write before the header is taken drops the result and the lookup is made again, so a
    // header taken after the write's response sees the new entry. Looking up only once keeps
    // the row free for such a write while a header waits.
    wire lookup_busy = lookup_valid | lookup_stage1 | lookup_stage2;
    wire lookup_issue = beat_header & !(beat_taken & beat_last) & !lookup_busy;
    wire access_conflict = lookup_issue & (beat_data[7:0] == access_address);
    wire access_issue = access_pending & !clear_busy & !(access_write & access_conflict) & !access_hold;
    wire lookup_kill = frame_done | access_issue & access_write & header_phase;

    always @(posedge clk) begin
        if (lookup_issue) begin
            header_handle <= beat_data[7:0];
            header_bus <= beat_data[11:8];
            header_timestamp <= beat_data[63:32];
        end
    end

    always @(posedge clk) begin
        table_data <= table_port1_rdata[18:0];
    end

    // Reserved entry bits [31:19] have no function.

    wire       table_enable = table_data[0];
    wire [3:0] table_bus = table_data[4:1];
    wire [8:0] table_first = table_data[13:5];
    wire [4:0] table_count = table_data[18:14];
    wire       bus_differs = table_bus != header_bus;
    wire       table_reject = !table_enable | bus_differs;
    wire [4:0] count_limited = table_count[4] ? 5'd16 : table_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_stage1 <= 1'b0;
            lookup_stage2 <= 1'b0;
            lookup_valid <= 1'b0;
            lookup_first <= 9'd0;
            lookup_count <= 5'd0;
            lookup_unknown <= 1'b0;
            lookup_bus <= 1'b0;
        end else begin
            lookup_stage1 <= lookup_issue & !lookup_kill;
            lookup_stage2 <= lookup_stage1 & !lookup_kill;
            if (lookup_kill)
                lookup_valid <= 1'b0;
            else if (lookup_stage2)
                lookup_valid <= 1'b1;
            if (lookup_stage2 & !lookup_kill) begin
                lookup_first <= table_first;
                lookup_count <= table_reject ? 5'd0 : count_limited;
                lookup_unknown <= !table_enable;
                lookup_bus <= table_enable & bus_differs;
            end
        end
    end

    assign pend_valid = lookup_valid;
    assign pend_first = lookup_first;
    assign pend_count = overlong ? 5'd0 : lookup_count;

    // FRAME CONTEXTS
    // A free context follows the frame in reception every cycle and freezes when the last
    // beat is taken, so only the byte count and the valid bit see the port.
    wire [2:0] keep_top = fin_tkeep[6] ? 3'd7 :
                          fin_tkeep[5] ? 3'd6 :
                          fin_tkeep[4] ? 3'd5 :
                          fin_tkeep[3] ? 3'd4 :
                          fin_tkeep[2] ? 3'd3 :
                          fin_tkeep[1] ? 3'd2 :
                          fin_tkeep[0] ? 3'd1 : 3'd0;
    wire [3:0] beats_full = payload_beats + 4'd1;
    wire [6:0] bytes_last = fin_tkeep[7] ? {beats_full, 3'd0} : {payload_beats, keep_top};
    wire [6:0] bytes_received = payload_phase ? bytes_last : 7'd0;
    wire       context_open = !context_valid[write_buffer];

    always @(posedge clk) begin
        if (context_open & !write_buffer) begin
            context_handle[7:0] <= header_handle;
            context_timestamp[31:0] <= header_timestamp;
            context_first[8:0] <= lookup_first;
            context_count[4:0] <= pend_count;
            context_bytes[6:0] <= bytes_received;
            context_flags[2:0] <= {overlong, lookup_bus, lookup_unknown};
        end
        if (context_open & write_buffer) begin
            context_handle[15:8] <= header_handle;
            context_timestamp[63:32] <= header_timestamp;
            context_first[17:9] <= lookup_first;
            context_count[9:5] <= pend_count;
            context_bytes[13:7] <= bytes_received;
            context_flags[5:3] <= {overlong, lookup_bus, lookup_unknown};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_valid <= 2'b00;
            buffer_busy <= 2'b00;
            write_buffer <= 1'b0;
            read_buffer <= 1'b0;
        end else begin
            context_valid[0] <= context_valid[0] & !(frm_take & !read_buffer) | frame_done & !write_buffer;
            context_valid[1] <= context_valid[1] & !(frm_take & read_buffer) | frame_done & write_buffer;
            buffer_busy[0] <= buffer_busy[0] & !buf_release[0] | frame_done & !write_buffer;
            buffer_busy[1] <= buffer_busy[1] & !buf_release[1] | frame_done & write_buffer;
            if (frame_done)
                write_buffer <= !write_buffer;
            if (frm_take)
                read_buffer <= !read_buffer;
        end
    end

    assign frm_valid = context_valid[read_buffer];
    assign frm_buf = read_buffer;
    assign frm_handle = context_handle[8*read_buffer +: 8];
    assign frm_ts = context_timestamp[32*read_buffer +: 32];
    assign frm_first = context_first[9*read_buffer +: 9];
    assign frm_count = context_count[5*read_buffer +: 5];
    assign frm_bytes = context_bytes[7*read_buffer +: 7];
    assign frm_fflags = context_flags[3*read_buffer +: 3];

    // PAYLOAD BUFFERS
    wire [1023:0] payload_all;

    genvar buffer_index;
    genvar word_index;
    genvar part_index;
    generate
        for (buffer_index = 0; buffer_index < 2; buffer_index = buffer_index + 1) begin : g_buffer
            for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : g_word
                localparam [0:0] BUFFER = buffer_index;
                localparam [2:0] WORD = word_index;
                wire word_enable = beat_write & (beat_buffer == BUFFER) & (beat_word == WORD);
                for (part_index = 0; part_index < 4; part_index = part_index + 1) begin : g_part
                    wire       part_clock;
                    reg [15:0] part_data;

                    spc_clock_gate u_gate (
                        .clk     (clk),
                        .enable  (word_enable),
                        .scan_en (scan_en),
                        .gclk    (part_clock)
                    );

                    always @(posedge part_clock) begin
                        part_data <= beat_data[16*part_index +: 16];
                    end

                    assign payload_all[512*buffer_index + 64*word_index + 16*part_index +: 16] = part_data;
                end
            end
        end
    endgenerate

    assign payload0 = payload_all[511:0];
    assign payload1 = payload_all[1023:512];

    // TABLE CLEAR ON OVERLAPPING RESETS
    wire clear_last = clear_busy & (clear_row == 8'hFF);
    wire clear_start = !clear_busy & !clear_done & ft_clear;
    wire clear_busy_next = clear_busy & !clear_last | clear_start;
    wire clear_done_next = clear_done | clear_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b0;
            clear_row <= 8'd0;
            clear_done <= 1'b0;
            clear_done_out <= 1'b0;
        end else begin
            clear_busy <= clear_busy_next;
            clear_done <= clear_done_next;
            clear_done_out <= clear_done_next | !ft_clear & !clear_busy_next;
            if (clear_busy)
                clear_row <= clear_row + 8'd1;
        end
    end

    assign ft_clear_done = clear_done_out;

    // REGISTER ACCESS ON PORT 0
    // A request is taken on the rising edge of ft_req. A write to the row that port 1 reads in
    // the same cycle waits one cycle, so the lookup returns the old entry whole.
    wire request_new = ft_req & !request_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_previous <= 1'b0;
            access_pending <= 1'b0;
            access_write <= 1'b0;
            access_stage1 <= 1'b0;
            access_stage2 <= 1'b0;
        end else begin
            request_previous <= ft_req;
            if (request_new & !access_pending) begin
                access_pending <= 1'b1;
                access_write <= ft_we;
            end else if (access_issue) begin
                access_pending <= 1'b0;
            end
            access_stage1 <= access_issue & !access_write;
            access_stage2 <= access_stage1;
        end
    end

    always @(posedge clk) begin
        if (request_new & !access_pending) begin
            access_address <= ft_addr;
            access_wdata <= ft_wdata;
        end
    end

    always @(posedge clk) begin
        access_rdata <= table_port0_rdata;
    end

    assign ft_ack = access_stage2 | access_issue & access_write;
    assign ft_rdata = access_rdata;

    // FRAME TABLE
    wire        port0_enable = clear_busy | access_issue;
    wire        port0_write = clear_busy | access_write;
    wire [7:0]  port0_address = clear_busy ? clear_row : access_address;
    wire [31:0] port0_wdata = clear_busy ? 32'd0 : access_wdata;

    spc_sram_256x32 u_ft (
        .clk      (clk),
        .p0_en    (port0_enable),
        .p0_we    (port0_write),
        .p0_addr  (port0_address),
        .p0_wdata (port0_wdata),
        .p0_rdata (table_port0_rdata),
        .p1_en    (lookup_issue),
        .p1_addr  (beat_data[7:0]),
        .p1_rdata (table_port1_rdata)
    );

endmodule
