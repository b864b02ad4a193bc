// Four-state reset and traffic bench for the control outputs.
`timescale 1ns/1ps

module xprop_tb;

    localparam CORE_HALF = 6.4;
    localparam SAMPLE_LEAD = 0.1;
    localparam RESET_LENGTH = 256.0;
    localparam TIMEOUT_CYCLES = 2000;

    reg         clk_core = 1'b0;
    reg         clk_lite = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         rst_lite_n = 1'b1;

    reg         fin_tvalid = 1'b0;
    wire        fin_tready;
    reg  [63:0] fin_tdata = 64'h0;
    reg  [7:0]  fin_tkeep = 8'h0;
    reg         fin_tlast = 1'b0;
    wire        vrd_valid;
    reg         vrd_ready = 1'b1;
    wire [15:0] vrd_data;
    wire        alt_tvalid;
    reg         alt_tready = 1'b1;
    wire [63:0] alt_tdata;
    wire        alt_tlast;

    reg         axil_awvalid = 1'b0;
    wire        axil_awready;
    reg  [15:0] axil_awaddr = 16'h0;
    reg         axil_wvalid = 1'b0;
    wire        axil_wready;
    reg  [31:0] axil_wdata = 32'h0;
    reg  [3:0]  axil_wstrb = 4'h0;
    wire        axil_bvalid;
    reg         axil_bready = 1'b0;
    wire [1:0]  axil_bresp;
    reg         axil_arvalid = 1'b0;
    wire        axil_arready;
    reg  [15:0] axil_araddr = 16'h0;
    wire        axil_rvalid;
    reg         axil_rready = 1'b0;
    wire [31:0] axil_rdata;
    wire [1:0]  axil_rresp;

    lionrock_spc dut (
        .clk_core     (clk_core),
        .clk_lite     (clk_lite),
        .rst_core_n   (rst_core_n),
        .rst_lite_n   (rst_lite_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'h00),
        .scan_out     (),
        .fin_tvalid   (fin_tvalid),
        .fin_tready   (fin_tready),
        .fin_tdata    (fin_tdata),
        .fin_tkeep    (fin_tkeep),
        .fin_tlast    (fin_tlast),
        .vrd_valid    (vrd_valid),
        .vrd_ready    (vrd_ready),
        .vrd_data     (vrd_data),
        .alt_tvalid   (alt_tvalid),
        .alt_tready   (alt_tready),
        .alt_tdata    (alt_tdata),
        .alt_tlast    (alt_tlast),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_awaddr  (axil_awaddr),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_bresp   (axil_bresp),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_araddr  (axil_araddr),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp)
    );

    // CLOCKS
    // clk_lite rises with every other rising edge of clk_core.
    integer core_edges = 0;
    integer lite_edges = 0;

    always begin
        #(CORE_HALF) clk_core = 1'b1;
        clk_lite = !clk_lite;
        core_edges = core_edges + 1;
        if (clk_lite)
            lite_edges = lite_edges + 1;
        #(CORE_HALF) clk_core = 1'b0;
    end

    // OUTPUT CHECKS
    // Each output is read just before the edge that a receiver would clock
    // it with, from the edge after the one at which the reset takes effect.
    integer core_check_from = -1;
    integer lite_check_from = -1;
    integer errors = 0;
    integer core_checked = 0;
    integer lite_checked = 0;
    integer verdicts = 0;
    integer alerts = 0;

    task report_unknown;
        input [8*16-1:0] name;
        input [63:0] value;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("xprop: FAIL %0s is %0b at %0.1f ns", name, value, $realtime + SAMPLE_LEAD);
        end
    endtask

    always @(negedge clk_core) begin
        #(CORE_HALF - SAMPLE_LEAD);
        if (core_check_from >= 0 && core_edges + 1 >= core_check_from) begin
            core_checked = core_checked + 1;
            if (^fin_tready === 1'bx) report_unknown("fin_tready", fin_tready);
            if (^vrd_valid === 1'bx) report_unknown("vrd_valid", vrd_valid);
            if (^alt_tvalid === 1'bx) report_unknown("alt_tvalid", alt_tvalid);
            if (^alt_tlast === 1'bx) report_unknown("alt_tlast", alt_tlast);
            if (vrd_valid === 1'b1 && ^vrd_data === 1'bx) report_unknown("vrd_data", vrd_data);
            if (alt_tvalid === 1'b1 && ^alt_tdata === 1'bx) report_unknown("alt_tdata", alt_tdata);
            if (vrd_valid === 1'b1 && vrd_ready === 1'b1) begin
                verdicts = verdicts + 1;
                $display("xprop: verdict %h", vrd_data);
            end
            if (alt_tvalid === 1'b1 && alt_tready === 1'b1) begin
                alerts = alerts + 1;
                $display("xprop: alert %h", alt_tdata);
            end
        end
    end

    always @(negedge clk_lite) begin
        #(2.0 * CORE_HALF - SAMPLE_LEAD);
        if (lite_check_from >= 0 && lite_edges + 1 >= lite_check_from) begin
            lite_checked = lite_checked + 1;
            if (^axil_awready === 1'bx) report_unknown("axil_awready", axil_awready);
            if (^axil_wready === 1'bx) report_unknown("axil_wready", axil_wready);
            if (^axil_bvalid === 1'bx) report_unknown("axil_bvalid", axil_bvalid);
            if (^axil_bresp === 1'bx) report_unknown("axil_bresp", axil_bresp);
            if (^axil_arready === 1'bx) report_unknown("axil_arready", axil_arready);
            if (^axil_rvalid === 1'bx) report_unknown("axil_rvalid", axil_rvalid);
            if (^axil_rresp === 1'bx) report_unknown("axil_rresp", axil_rresp);
            if (axil_rvalid === 1'b1 && ^axil_rdata === 1'bx) report_unknown("axil_rdata", axil_rdata);
        end
    end

    // HANDSHAKES
    // Inputs change just after a rising edge; a transfer is counted when
    // valid and ready are both high just before one.
    task before_lite_edge;
        begin
            @(negedge clk_lite);
            #(2.0 * CORE_HALF - SAMPLE_LEAD);
        end
    endtask

    task before_core_edge;
        begin
            @(negedge clk_core);
            #(CORE_HALF - SAMPLE_LEAD);
        end
    endtask

    task axil_write;
        input [15:0] address;
        input [31:0] data;
        integer address_done;
        integer data_done;
        integer response_done;
        integer waited;
        begin
            axil_awvalid = 1'b1;
            axil_awaddr = address;
            axil_wvalid = 1'b1;
            axil_wdata = data;
            axil_wstrb = 4'hF;
            axil_bready = 1'b1;
            address_done = 0;
            data_done = 0;
            response_done = 0;
            waited = 0;
            while (!response_done) begin
                before_lite_edge;
                if (axil_awvalid && axil_awready === 1'b1)
                    address_done = 1;
                if (axil_wvalid && axil_wready === 1'b1)
                    data_done = 1;
                if (axil_bvalid === 1'b1) begin
                    if (axil_bresp !== 2'b00)
                        $display("xprop: write of %h answered %b", address, axil_bresp);
                    response_done = 1;
                end
                #(2.0 * SAMPLE_LEAD);
                if (address_done)
                    axil_awvalid = 1'b0;
                if (data_done)
                    axil_wvalid = 1'b0;
                if (response_done)
                    axil_bready = 1'b0;
                waited = waited + 1;
                if (waited > TIMEOUT_CYCLES) begin
                    $display("xprop: FAIL write of %h got no response", address);
                    $finish;
                end
            end
        end
    endtask

    task axil_read;
        input [15:0] address;
        output [31:0] data;
        integer address_done;
        integer response_done;
        integer waited;
        begin
            axil_arvalid = 1'b1;
            axil_araddr = address;
            axil_rready = 1'b1;
            address_done = 0;
            response_done = 0;
            waited = 0;
            while (!response_done) begin
                before_lite_edge;
                if (axil_arvalid && axil_arready === 1'b1)
                    address_done = 1;
                if (axil_rvalid === 1'b1) begin
                    data = axil_rdata;
                    response_done = 1;
                end
                #(2.0 * SAMPLE_LEAD);
                if (address_done)
                    axil_arvalid = 1'b0;
                if (response_done)
                    axil_rready = 1'b0;
                waited = waited + 1;
                if (waited > TIMEOUT_CYCLES) begin
                    $display("xprop: FAIL read of %h got no response", address);
                    $finish;
                end
            end
        end
    endtask

    task send_beat;
        input [63:0] data;
        input [7:0] keep;
        input last;
        integer taken;
        integer waited;
        begin
            fin_tvalid = 1'b1;
            fin_tdata = data;
            fin_tkeep = keep;
            fin_tlast = last;
            taken = 0;
            waited = 0;
            while (!taken) begin
                before_core_edge;
                if (fin_tready === 1'b1)
                    taken = 1;
                #(2.0 * SAMPLE_LEAD);
                if (taken)
                    fin_tvalid = 1'b0;
                waited = waited + 1;
                if (waited > TIMEOUT_CYCLES) begin
                    $display("xprop: FAIL a frame beat was never accepted");
                    $finish;
                end
            end
        end
    endtask

    // SEQUENCE
    reg [31:0] read_data;

    initial begin
        // Power-up reset of the power-up length, from an unknown state
        repeat (3) @(posedge clk_core);
        #(CORE_HALF / 2.0);
        rst_core_n = 1'b0;
        rst_lite_n = 1'b0;
        core_check_from = core_edges + 5;
        lite_check_from = lite_edges + 3;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_lite_n = 1'b1;

        // The first write waits for the state clear to end
        // Handle 5 on bus 1 carries signal 0, one byte checked against 0 to 100
        axil_write(16'h1014, 32'h0000_4003);
        axil_write(16'h4000, 32'h0100_0E00);
        axil_write(16'h4004, 32'h0003_0000);
        axil_write(16'h5000, 32'h6400_0000);
        axil_write(16'h5004, 32'h000A_0000);
        axil_read(16'h0000, read_data);
        $display("xprop: ID read %h", read_data);

        // A frame out of range, then one with a disabled handle
        send_beat({32'd1000, 20'h0, 4'd1, 8'h05}, 8'h00, 1'b0);
        send_beat(64'h0000_0000_0000_00C8, 8'h01, 1'b1);
        send_beat({32'd1010, 20'h0, 4'd0, 8'h09}, 8'h00, 1'b1);
        repeat (100) @(posedge clk_core);

        $display("xprop: %0d clk_core and %0d clk_lite edges checked, %0d verdicts, %0d alerts",
                 core_checked, lite_checked, verdicts, alerts);
        if (verdicts != 2 || alerts != 2)
            $display("xprop: FAIL expected 2 verdicts and 2 alerts");
        else if (errors == 0)
            $display("xprop: no control output unknown after reset");
        $finish;
    end

endmodule
