// One cross-rule evaluator: operand select, carry-save compression, then sum and tolerance compare.
module spc_cross_lane #(
  parameter RULES = 8
) (
  input clk,
  input rst_n,
  input scan_en,
  input issue,
  input [3:0] issue_select,
  input [RULES-1:0] rule_pending,
  input [RULES*16-1:0] rule_a,
  input [RULES*16-1:0] rule_b,
  input [RULES*32-1:0] rule_c,
  input [RULES*32-1:0] rule_tol,
  input [RULES*28-1:0] rule_ts,
  input [RULES*24-1:0] operand_x,
  input [RULES*24-1:0] operand_y,
  input cancel,
  input [3:0] cancel_select,
  output result_valid,
  output [3:0] result_select,
  output result_fail,
  output [23:0] result_value,
  output [27:0] result_ts
);

  localparam BANK = 20;                         // flops per clock gate
  localparam STAGE1_BITS = 192;
  localparam STAGE2_BITS = 143;
  localparam STAGE1_BANKS = (STAGE1_BITS + BANK - 1) / BANK;
  localparam STAGE2_BANKS = (STAGE2_BITS + BANK - 1) / BANK;
  localparam ROWS = 18;

  // Inverting the sign bit of each Booth row and of c leaves -2^24 at every row's weight and -2^31 for c.
  // Their sum goes into the free top bits of row 0.
  localparam [41:0] SIGN_CONSTANT = ~((42'h0AAAA << 24) + (42'h1 << 31)) + 42'd1;

  genvar k;
  genvar group;
  genvar level;

  // OPERAND SELECT
  wire [15:0] pending_table;
  wire [16*16-1:0] a_table;
  wire [16*16-1:0] b_table;
  wire [16*32-1:0] c_table;
  wire [16*32-1:0] tol_table;
  wire [16*28-1:0] ts_table;
  wire [16*24-1:0] x_table;
  wire [16*24-1:0] y_table;

  generate
    for (k = 0; k < 16; k = k + 1) begin : table_entry
      if (k < RULES) begin : used
        assign pending_table[k] = rule_pending[k];
        assign a_table[k*16 +: 16] = rule_a[k*16 +: 16];
        assign b_table[k*16 +: 16] = rule_b[k*16 +: 16];
        assign c_table[k*32 +: 32] = rule_c[k*32 +: 32];
        assign tol_table[k*32 +: 32] = rule_tol[k*32 +: 32];
        assign ts_table[k*28 +: 28] = rule_ts[k*28 +: 28];
        assign x_table[k*24 +: 24] = operand_x[k*24 +: 24];
        assign y_table[k*24 +: 24] = operand_y[k*24 +: 24];
      end else begin : unused
        assign pending_table[k] = 1'b0;
        assign a_table[k*16 +: 16] = 16'd0;
        assign b_table[k*16 +: 16] = 16'd0;
        assign c_table[k*32 +: 32] = 32'd0;
        assign tol_table[k*32 +: 32] = 32'd0;
        assign ts_table[k*28 +: 28] = 28'd0;
        assign x_table[k*24 +: 24] = 24'd0;
        assign y_table[k*24 +: 24] = 24'd0;
      end
    end
  endgenerate

  wire load = issue && pending_table[issue_select];
  wire [15:0] select_a = a_table[issue_select*16 +: 16];
  wire [15:0] select_b = b_table[issue_select*16 +: 16];

  // Booth digit controls
  wire [7:0] a_neg;
  wire [7:0] a_one;
  wire [7:0] a_two;
  wire [7:0] b_neg;
  wire [7:0] b_one;
  wire [7:0] b_two;
  wire [16:0] a_window = {select_a, 1'b0};
  wire [16:0] b_window = {select_b, 1'b0};

  generate
    for (k = 0; k < 8; k = k + 1) begin : booth_encode
      assign a_neg[k] = a_window[2*k+2];
      assign a_one[k] = a_window[2*k+1] ^ a_window[2*k];
      assign a_two[k] = (a_window[2*k+2] & ~a_window[2*k+1] & ~a_window[2*k]) | (~a_window[2*k+2] & a_window[2*k+1] & a_window[2*k]);
      assign b_neg[k] = b_window[2*k+2];
      assign b_one[k] = b_window[2*k+1] ^ b_window[2*k];
      assign b_two[k] = (b_window[2*k+2] & ~b_window[2*k+1] & ~b_window[2*k]) | (~b_window[2*k+2] & b_window[2*k+1] & b_window[2*k]);
    end
  endgenerate

  wire [STAGE1_BITS-1:0] stage1_next = {
    issue_select,
    ts_table[issue_select*28 +: 28],
    y_table[issue_select*24 +: 24],
    x_table[issue_select*24 +: 24],
    tol_table[issue_select*32 +: 32],
    c_table[issue_select*32 +: 32],
    b_two,
    b_one,
    b_neg,
    a_two,
    a_one,
    a_neg
  };
  wire [STAGE1_BITS-1:0] stage1;

  generate
    for (group = 0; group < STAGE1_BANKS; group = group + 1) begin : stage1_bank
      localparam LOW = group * BANK;
      localparam WIDTH = (STAGE1_BITS - LOW < BANK) ? STAGE1_BITS - LOW : BANK;
      wire bank_clock;
      reg [WIDTH-1:0] bits;
      spc_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gclk(bank_clock)
      );
      always @(posedge bank_clock)
        bits <= stage1_next[LOW +: WIDTH];
      assign stage1[LOW +: WIDTH] = bits;
    end
  endgenerate

  reg stage1_valid;
  wire [7:0] stage1_a_neg = stage1[7:0];
  wire [7:0] stage1_a_one = stage1[15:8];
  wire [7:0] stage1_a_two = stage1[23:16];
  wire [7:0] stage1_b_neg = stage1[31:24];
  wire [7:0] stage1_b_one = stage1[39:32];
  wire [7:0] stage1_b_two = stage1[47:40];
  wire [31:0] stage1_c = stage1[79:48];
  wire [31:0] stage1_tol = stage1[111:80];
  wire [23:0] stage1_x = stage1[135:112];
  wire [23:0] stage1_y = stage1[159:136];
  wire [27:0] stage1_ts = stage1[187:160];
  wire [3:0] stage1_select = stage1[191:188];

  // PARTIAL PRODUCTS
  // Each Booth row is the one's complement of the picked multiple with its sign bit inverted; the
  // negate bit of row k rides in the empty low columns of row k+1, and the last two go in their own row.
  wire [ROWS*42-1:0] rows;
  wire [24:0] x_single = {stage1_x[23], stage1_x};
  wire [24:0] x_double = {stage1_x, 1'b0};
  wire [24:0] y_single = {stage1_y[23], stage1_y};
  wire [24:0] y_double = {stage1_y, 1'b0};

  generate
    for (k = 0; k < 8; k = k + 1) begin : booth_row
      wire [24:0] a_pick = (({25{stage1_a_one[k]}} & x_single) | ({25{stage1_a_two[k]}} & x_double)) ^ {25{stage1_a_neg[k]}};
      wire [24:0] b_pick = (({25{stage1_b_one[k]}} & y_single) | ({25{stage1_b_two[k]}} & y_double)) ^ {25{stage1_b_neg[k]}};
      wire [41:0] a_body = {17'd0, ~a_pick[24], a_pick[23:0]} << (2*k);
      wire [41:0] b_body = {17'd0, ~b_pick[24], b_pick[23:0]} << (2*k);
      if (k == 0) begin : first
        assign rows[0*42 +: 42] = a_body | {SIGN_CONSTANT[41:25], 25'd0};
        assign rows[8*42 +: 42] = b_body;
      end else begin : next
        assign rows[k*42 +: 42] = a_body | ({41'd0, stage1_a_neg[k-1]} << (2*k-2));
        assign rows[(8+k)*42 +: 42] = b_body | ({41'd0, stage1_b_neg[k-1]} << (2*k-2));
      end
    end
  endgenerate

  assign rows[16*42 +: 42] = {10'd0, ~stage1_c[31], stage1_c[30:0]};
  assign rows[17*42 +: 42] = {26'd0, stage1_a_neg[7] & stage1_b_neg[7], stage1_a_neg[7] ^ stage1_b_neg[7], 14'd0};

  // CARRY-SAVE TREE
  function integer rows_at;
    input integer start;
    input integer depth;
    integer step;
    begin
      rows_at = start;
      for (step = 0; step < depth; step = step + 1)
        rows_at = rows_at - rows_at / 3;
    end
  endfunction

  function integer tree_base;
    input integer start;
    input integer depth;
    integer step;
    begin
      tree_base = 0;
      for (step = 0; step < depth; step = step + 1)
        tree_base = tree_base + rows_at(start, step);
    end
  endfunction

  function integer levels;
    input integer start;
    integer depth;
    begin
      levels = 0;
      for (depth = 0; depth < start; depth = depth + 1)
        if (rows_at(start, depth) > 2)
          levels = depth + 1;
    end
  endfunction

  localparam LEVELS = levels(ROWS);
  localparam TREE_ROWS = tree_base(ROWS, LEVELS + 1);

  wire [TREE_ROWS*42-1:0] tree;
  assign tree[ROWS*42-1:0] = rows;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : compress
      localparam IN_BASE = tree_base(ROWS, level);
      localparam OUT_BASE = tree_base(ROWS, level + 1);
      localparam COUNT = rows_at(ROWS, level);
      localparam ADDERS = COUNT / 3;
      for (k = 0; k < ADDERS; k = k + 1) begin : adder
        wire [41:0] in0 = tree[(IN_BASE+3*k)*42 +: 42];
        wire [41:0] in1 = tree[(IN_BASE+3*k+1)*42 +: 42];
        wire [41:0] in2 = tree[(IN_BASE+3*k+2)*42 +: 42];
        assign tree[(OUT_BASE+2*k)*42 +: 42] = in0 ^ in1 ^ in2;
        assign tree[(OUT_BASE+2*k+1)*42 +: 42] = {(in0[40:0] & in1[40:0]) | (in0[40:0] & in2[40:0]) | (in1[40:0] & in2[40:0]), 1'b0};
      end
      for (k = 3 * ADDERS; k < COUNT; k = k + 1) begin : pass
        assign tree[(OUT_BASE+k-ADDERS)*42 +: 42] = tree[(IN_BASE+k)*42 +: 42];
      end
    end
  endgenerate

  localparam FINAL_BASE = tree_base(ROWS, LEVELS);

  // The tree's row layout fixes bits 41:40 of the sum row at 1 and bits 41, 1 and 0 of the carry row at 0 for
  // any operands, so those five bits are not stored.
  wire [STAGE2_BITS-1:0] stage2_next = {
    stage1_select,
    stage1_ts,
    stage1_tol,
    tree[(FINAL_BASE+1)*42+2 +: 39],
    tree[FINAL_BASE*42 +: 40]
  };
  wire [STAGE2_BITS-1:0] stage2;

  generate
    for (group = 0; group < STAGE2_BANKS; group = group + 1) begin : stage2_bank
      localparam LOW = group * BANK;
      localparam WIDTH = (STAGE2_BITS - LOW < BANK) ? STAGE2_BITS - LOW : BANK;
      wire bank_clock;
      reg [WIDTH-1:0] bits;
      spc_clock_gate u_gate (
        .clk(clk),
        .enable(stage1_valid),
        .scan_en(scan_en),
        .gclk(bank_clock)
      );
      always @(posedge bank_clock)
        bits <= stage2_next[LOW +: WIDTH];
      assign stage2[LOW +: WIDTH] = bits;
    end
  endgenerate

  reg stage2_valid;
  wire [41:0] stage2_sum_row = {2'b11, stage2[39:0]};
  wire [41:0] stage2_carry_row = {1'b0, stage2[78:40], 2'b00};
  wire [31:0] stage2_tol = stage2[110:79];
  wire [27:0] stage2_ts = stage2[138:111];
  wire [3:0] stage2_select = stage2[142:139];

  // VALID AND CANCEL
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= load && !(cancel && cancel_select == issue_select);
      stage2_valid <= stage1_valid && !(cancel && cancel_select == stage1_select);
    end

  // SUM AND COMPARE
  // The rule fails when sum - tol - 1 >= 0 or sum + tol < 0. Each bound is the sign of a three-row sum, so it
  // costs one 3:2 level and one carry chain beside the sum's own.
  wire [41:0] tol_row = {10'd0, stage2_tol};
  wire [41:0] sum = stage2_sum_row + stage2_carry_row;
  wire [41:0] above_sum = stage2_sum_row ^ stage2_carry_row ^ ~tol_row;
  wire [41:0] above_carry = {(stage2_sum_row[40:0] & stage2_carry_row[40:0]) | ((stage2_sum_row[40:0] | stage2_carry_row[40:0]) & ~tol_row[40:0]), 1'b0};
  wire [41:0] below_sum = stage2_sum_row ^ stage2_carry_row ^ tol_row;
  wire [41:0] below_carry = {(stage2_sum_row[40:0] & stage2_carry_row[40:0]) | ((stage2_sum_row[40:0] | stage2_carry_row[40:0]) & tol_row[40:0]), 1'b0};
  wire above_negative = |((above_sum + above_carry) >> 41);
  wire below_negative = |((below_sum + below_carry) >> 41);
  wire fits = &sum[41:23] | ~|sum[41:23];

  assign result_valid = stage2_valid && !(cancel && cancel_select == stage2_select);
  assign result_select = stage2_select;
  assign result_fail = ~above_negative | below_negative;
  assign result_value = fits ? sum[23:0] : {sum[41], {23{~sum[41]}}};
  assign result_ts = stage2_ts;

endmodule
