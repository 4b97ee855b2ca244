// Piecewise-linear B-H table in flops and the reluctivity lookup from the rounded fields.
module fse_lookup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [9:2]         stage_clk,
  input  logic [31:0]        table_write,    // one enable per segment word
  input  logic [31:0]        table_wdata,
  input  logic signed [11:0] br,
  input  logic signed [11:0] bt,
  input  logic [15:0]        nu_cell,
  input  logic               iron,
  output logic [1023:0]      table_words,
  output logic [15:0]        nu_out
);

  // Both products are reduced to a sum and a carry word in their first stage and added in the
  // second. Each row holds the multiplicand with its sign bit inverted, which replaces the sign
  // extension of every row by one constant row.
  localparam int SQUARE_ROWS    = 25;
  localparam int SQUARE_LEVELS  = 7;
  localparam int PRODUCT_ROWS   = 18;
  localparam int PRODUCT_LEVELS = 6;

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // SEGMENT TABLE
  // Segment i: base in bits 15:0 (unsigned Q1.15), slope in bits 31:16 (signed Q1.15).
  for (genvar segment = 0; segment < 32; segment++) begin : g_table
    logic        word_clk;
    logic [31:0] word_q;

    fse_clock_gate u_word_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (table_write[segment]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= table_wdata;
    end

    assign table_words[32 * segment +: 32] = word_q;
  end

  // STAGES 2 AND 3: CELL NU AND IRON FLAG
  logic [15:0] nu_s2_q;
  logic        iron_s2_q;
  logic [15:0] nu_s3_q;
  logic        iron_s3_q;

  always_ff @(posedge stage_clk[2]) begin
    nu_s2_q   <= nu_cell;
    iron_s2_q <= iron;
  end

  always_ff @(posedge stage_clk[3]) begin
    nu_s3_q   <= nu_s2_q;
    iron_s3_q <= iron_s2_q;
  end

  // STAGE 4: SQUARES IN CARRY-SAVE FORM
  // Br * Br + Bt * Bt, one row per bit of each field. A sign bit weighs -2^11, so its row takes the
  // inverted field plus one at bit 11. Those two ones and the constant of the inverted sign bits
  // (2^12 modulo 2^24) make up the last row.
  logic [23:0] square_partial [SQUARE_ROWS];

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_square_row
    logic        br_selected;
    logic        bt_selected;
    logic [11:0] br_field;
    logic [11:0] bt_field;
    assign br_selected = br[bit_index];
    assign bt_selected = bt[bit_index];
    assign br_field    = {~(br_selected & br[11]), br_selected ? br[10:0] : 11'd0};
    assign bt_field    = {~(bt_selected & bt[11]), bt_selected ? bt[10:0] : 11'd0};
    assign square_partial[bit_index]      = 24'(br_field) << bit_index;
    assign square_partial[11 + bit_index] = 24'(bt_field) << bit_index;
  end

  // When a sign row is selected the field is negative, so ~field is positive and its inverted sign
  // bit is always 1.
  assign square_partial[22] = 24'({1'b1, br[11] ? ~br[10:0] : 11'd0}) << 11;
  assign square_partial[23] = 24'({1'b1, bt[11] ? ~bt[10:0] : 11'd0}) << 11;
  assign square_partial[24] = 24'(3'd2 + 3'(br[11]) + 3'(bt[11])) << 11;

  for (genvar level = 0; level < SQUARE_LEVELS; level++) begin : g_square_level
    localparam int COUNT  = rows_at(SQUARE_ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [23:0] row [COUNT];
    logic [23:0] next [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign row = square_partial;
    end else begin : g_later
      assign row = g_square_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] c;
      assign a = row[3 * group];
      assign b = row[3 * group + 1];
      assign c = row[3 * group + 2];
      assign next[2 * group]     = a ^ b ^ c;
      assign next[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : g_pass
      assign next[index - GROUPS] = row[index];
    end
  end

  logic [23:0] square_sum_q;
  logic [23:0] square_carry_q;
  logic [15:0] nu_s4_q;
  logic        iron_s4_q;

  always_ff @(posedge stage_clk[4]) begin
    square_sum_q   <= g_square_level[SQUARE_LEVELS - 1].next[0];
    square_carry_q <= g_square_level[SQUARE_LEVELS - 1].next[1];
    nu_s4_q        <= nu_s3_q;
    iron_s4_q      <= iron_s3_q;
  end

  // STAGE 5: SEGMENT AND FRACTION
  // |B|^2 reaches 2^23, so everything from 2^21 up takes the end of the last segment.
  logic [23:0] b_square;
  logic        clamp;
  logic [4:0]  segment_q;
  logic [15:0] fraction_q;
  logic [15:0] nu_s5_q;
  logic        iron_s5_q;

  assign b_square = square_sum_q + square_carry_q;
  assign clamp    = b_square[23:21] != 3'd0;

  always_ff @(posedge stage_clk[5]) begin
    segment_q  <= clamp ? 5'd31 : b_square[20:16];
    fraction_q <= clamp ? 16'hFFFF : b_square[15:0];
    nu_s5_q    <= nu_s4_q;
    iron_s5_q  <= iron_s4_q;
  end

  // STAGE 6: SEGMENT SELECT
  logic [15:0]        base_q;
  logic signed [15:0] slope_q;
  logic [15:0]        fraction_s6_q;
  logic [15:0]        nu_s6_q;
  logic               iron_s6_q;

  always_ff @(posedge stage_clk[6]) begin
    base_q        <= table_words[32 * segment_q +: 16];
    slope_q       <= table_words[32 * segment_q + 16 +: 16];
    fraction_s6_q <= fraction_q;
    nu_s6_q       <= nu_s5_q;
    iron_s6_q     <= iron_s5_q;
  end

  // STAGE 7: MULTIPLY-ADD IN CARRY-SAVE FORM
  // base * 2^16 + slope * frac + 2^15, one row per bit of the fraction. The half LSB of the rounding
  // and the constant of the inverted sign bits (-(2^16 - 1) * 2^15 modulo 2^34) add up to the last
  // row.
  localparam logic [33:0] PRODUCT_CONSTANT = 34'h3_8001_0000;

  logic [33:0] product_partial [PRODUCT_ROWS];

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_product_row
    logic        selected;
    logic [15:0] field;
    assign selected = fraction_s6_q[bit_index];
    assign field    = {~(selected & slope_q[15]), selected ? slope_q[14:0] : 15'd0};
    assign product_partial[bit_index] = 34'(field) << bit_index;
  end

  assign product_partial[16] = {2'b00, base_q, 16'd0};
  assign product_partial[17] = PRODUCT_CONSTANT;

  for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_product_level
    localparam int COUNT  = rows_at(PRODUCT_ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [33:0] row [COUNT];
    logic [33:0] next [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign row = product_partial;
    end else begin : g_later
      assign row = g_product_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [33:0] a;
      logic [33:0] b;
      logic [33:0] c;
      assign a = row[3 * group];
      assign b = row[3 * group + 1];
      assign c = row[3 * group + 2];
      assign next[2 * group]     = a ^ b ^ c;
      assign next[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : g_pass
      assign next[index - GROUPS] = row[index];
    end
  end

  logic [33:0] product_sum_q;
  logic [33:0] product_carry_q;
  logic [15:0] nu_s7_q;
  logic        iron_s7_q;

  always_ff @(posedge stage_clk[7]) begin
    product_sum_q   <= g_product_level[PRODUCT_LEVELS - 1].next[0];
    product_carry_q <= g_product_level[PRODUCT_LEVELS - 1].next[1];
    nu_s7_q         <= nu_s6_q;
    iron_s7_q       <= iron_s6_q;
  end

  // STAGE 8: ROUND
  // satu16(rne(x, 16)). Half an LSB is already in x, so a zero remainder marks a tie, which clears
  // the LSB of the quotient.
  logic [33:0]        biased;
  logic signed [17:0] quotient;
  logic               tie;
  logic signed [17:0] rounded;
  logic [15:0]        nu_next_q;
  logic [15:0]        nu_s8_q;
  logic               iron_s8_q;

  assign biased   = product_sum_q + product_carry_q;
  assign quotient = biased[33:16];
  assign tie      = biased[15:0] == 16'd0;
  assign rounded  = {quotient[17:1], quotient[0] & ~tie};

  always_ff @(posedge stage_clk[8]) begin
    if (rounded[17]) begin
      nu_next_q <= 16'h0000;
    end else if (rounded[16]) begin
      nu_next_q <= 16'hFFFF;
    end else begin
      nu_next_q <= rounded[15:0];
    end
    nu_s8_q   <= nu_s7_q;
    iron_s8_q <= iron_s7_q;
  end

  // STAGE 9: STORED NU
  logic [15:0] nu_out_q;

  always_ff @(posedge stage_clk[9]) begin
    nu_out_q <= iron_s8_q ? nu_next_q : nu_s8_q;
  end

  assign nu_out = nu_out_q;

endmodule
