// Fixed-point scaler: raw times scale plus offset, shifted and saturated to 24 bits.
module spc_scale (
    input             clk,
    input             rst_n,
    input             e0_sig,
    input      [63:0] e0_desc,
    input      [32:0] e2_raw,
    output reg [23:0] e4_value
);

    // Sums are kept modulo 2^49, which holds every raw * scale + offset * 256 exactly.
    localparam integer WIDTH = 49;

    // VALID PIPELINE
    reg e1_valid;
    reg e2_valid;
    reg e3_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
            e3_valid <= 1'b0;
        end else begin
            e1_valid <= e0_sig;
            e2_valid <= e1_valid;
            e3_valid <= e2_valid;
        end
    end

    // E1 COEFFICIENTS
    reg [15:0] e1_scale;
    reg [15:0] e1_offset;

    always @(posedge clk) begin
        if (e0_sig) begin
            e1_scale <= e0_desc[31:16];
            e1_offset <= e0_desc[47:32];
        end
    end

    // E1 BOOTH DIGITS
    // Radix-4 digits of the scale select 0, raw or 2*raw, inverted when negative. The +1 of
    // each inversion joins the offset row, which is the one add of this stage.
    wire [16:0] scale_bits = {e1_scale, 1'b0};
    wire [7:0]  digit_one;
    wire [7:0]  digit_two;
    wire [7:0]  digit_negative;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire low = scale_bits[2*digit];
            wire middle = scale_bits[2*digit+1];
            wire high = scale_bits[2*digit+2];
            assign digit_one[digit] = middle ^ low;
            assign digit_two[digit] = high & !middle & !low | !high & middle & low;
            assign digit_negative[digit] = high & !(middle & low);
        end
    endgenerate

    wire [7:0]  negative_high = {1'b0, digit_negative[7], 1'b0, digit_negative[6], 1'b0, digit_negative[5], 1'b0, digit_negative[4]};
    wire [16:0] offset_high = {e1_offset[15], e1_offset} + {9'd0, negative_high};

    // E2 REGISTERS
    reg [7:0]  e2_one;
    reg [7:0]  e2_two;
    reg [7:0]  e2_negative;
    reg [16:0] e2_offset_high;

    always @(posedge clk) begin
        if (e1_valid) begin
            e2_one <= digit_one;
            e2_two <= digit_two;
            e2_negative <= digit_negative;
            e2_offset_high <= offset_high;
        end
    end

    // E2 PARTIAL PRODUCTS
    wire [WIDTH-1:0] raw_once = {{(WIDTH-33){e2_raw[32]}}, e2_raw};
    wire [WIDTH-1:0] raw_twice = {raw_once[WIDTH-2:0], 1'b0};
    wire [9*WIDTH-1:0] rows;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_row
            wire [WIDTH-1:0] chosen = raw_once & {WIDTH{e2_one[digit]}} | raw_twice & {WIDTH{e2_two[digit]}};
            wire [WIDTH-1:0] signed_row = chosen ^ {WIDTH{e2_negative[digit]}};
            assign rows[WIDTH*digit +: WIDTH] = signed_row << (2 * digit);
        end
    endgenerate

    wire [7:0] negative_low = {1'b0, e2_negative[3], 1'b0, e2_negative[2], 1'b0, e2_negative[1], 1'b0, e2_negative[0]};
    assign rows[WIDTH*8 +: WIDTH] = {{(WIDTH-25){e2_offset_high[16]}}, e2_offset_high, negative_low};

    wire [WIDTH-1:0] row0 = rows[WIDTH*0 +: WIDTH];
    wire [WIDTH-1:0] row1 = rows[WIDTH*1 +: WIDTH];
    wire [WIDTH-1:0] row2 = rows[WIDTH*2 +: WIDTH];
    wire [WIDTH-1:0] row3 = rows[WIDTH*3 +: WIDTH];
    wire [WIDTH-1:0] row4 = rows[WIDTH*4 +: WIDTH];
    wire [WIDTH-1:0] row5 = rows[WIDTH*5 +: WIDTH];
    wire [WIDTH-1:0] row6 = rows[WIDTH*6 +: WIDTH];
    wire [WIDTH-1:0] row7 = rows[WIDTH*7 +: WIDTH];
    wire [WIDTH-1:0] row8 = rows[WIDTH*8 +: WIDTH];

    // E2 CARRY-SAVE TREE
    wire [WIDTH-1:0] sum_a;
    wire [WIDTH-1:0] carry_a;
    wire [WIDTH-1:0] sum_b;
    wire [WIDTH-1:0] carry_b;
    wire [WIDTH-1:0] sum_c;
    wire [WIDTH-1:0] carry_c;
    wire [WIDTH-1:0] sum_d;
    wire [WIDTH-1:0] carry_d;
    wire [WIDTH-1:0] sum_e;
    wire [WIDTH-1:0] carry_e;
    wire [WIDTH-1:0] sum_f;
    wire [WIDTH-1:0] carry_f;
    wire [WIDTH-1:0] sum_g;
    wire [WIDTH-1:0] carry_g;

    assign sum_a = row0 ^ row1 ^ row2;
    assign carry_a = (row0 & row1 | row0 & row2 | row1 & row2) << 1;
    assign sum_b = row3 ^ row4 ^ row5;
    assign carry_b = (row3 & row4 | row3 & row5 | row4 & row5) << 1;
    assign sum_c = row6 ^ row7 ^ row8;
    assign carry_c = (row6 & row7 | row6 & row8 | row7 & row8) << 1;

    assign sum_d = sum_a ^ carry_a ^ sum_b;
    assign carry_d = (sum_a & carry_a | sum_a & sum_b | carry_a & sum_b) << 1;
    assign sum_e = carry_b ^ sum_c ^ carry_c;
    assign carry_e = (carry_b & sum_c | carry_b & carry_c | sum_c & carry_c) << 1;

    assign sum_f = sum_d ^ carry_d ^ sum_e;
    assign carry_f = (sum_d & carry_d | sum_d & sum_e | carry_d & sum_e) << 1;

    assign sum_g = sum_f ^ carry_f ^ carry_e;
    assign carry_g = (sum_f & carry_f | sum_f & carry_e | carry_f & carry_e) << 1;

    // E3 REGISTERS
    // Too few rows reach the low columns to carry into bits 0, 1, 3 and 5 of the carry row, so those bits are not
    // stored, and bits 1:0 of the sum row, which then never reach the result, are dropped as well.
    reg [WIDTH-1:2] e3_sum;
    reg [44:0]      e3_carry;                   // carry row bits 48:6, 4 and 2

    always @(posedge clk) begin
        if (e2_valid) begin
            e3_sum <= sum_g[WIDTH-1:2];
            e3_carry <= {carry_g[WIDTH-1:6], carry_g[4], carry_g[2]};
        end
    end

    // E3 FINAL ADD AND SATURATION
    // total[48:8] fits 24 bits when total[48:31] are all equal.
    wire [WIDTH-1:0] carry_row = {e3_carry[44:2], 1'b0, e3_carry[1], 1'b0, e3_carry[0], 2'b00};
    wire [WIDTH-1:0] total = {e3_sum, 2'b00} + carry_row;
    wire             fits = (total[48:31] == 18'h00000) | (total[48:31] == 18'h3FFFF);
    wire [23:0]      limit = total[48] ? 24'h800000 : 24'h7FFFFF;
    wire [23:0]      value = fits ? total[31:8] : limit;

    always @(posedge clk) begin
        if (e3_valid)
            e4_value <= value;
    end

endmodule
