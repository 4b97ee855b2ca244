// New potential of one cell with its single rounding, and the flux-linkage and torque terms.
module fse_update (
  input  logic [9:2]         stage_clk,
  input  logic signed [59:0] curl,
  input  logic signed [23:0] a_cell,
  input  logic signed [24:0] diff_outer,
  input  logic signed [24:0] diff_angular,
  input  logic               wneg,
  input  logic [3:0]         kdt,
  input  logic [22:0]        area,
  output logic signed [23:0] a_out,
  output logic signed [46:0] flux_out,
  output logic signed [48:0] torque_out
);

  // Both products are reduced to a sum and a carry word in their first stage and added in the
  // second. Each row holds the multiplicand with its sign bit inverted, which replaces the sign
  // extension of every row by one constant row.
  localparam int TORQUE_ROWS   = 26;
  localparam int TORQUE_LEVELS = 7;
  localparam int FLUX_ROWS     = 24;
  localparam int FLUX_LEVELS   = 7;

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // STAGE 2: TORQUE PRODUCT IN CARRY-SAVE FORM
  // (Ao - A[s]) * (A[s+1] - A[s-1]) with one row per bit of the angular difference. Its sign bit
  // weighs -2^24, so that row takes the inverted multiplicand plus one at bit 24. The constant of
  // the inverted sign bits is 2^24 modulo 2^49, and it shares a row with that one.
  logic [48:0] torque_partial [TORQUE_ROWS];

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_torque_row
    logic        selected;
    logic [24:0] field;
    assign selected = diff_angular[bit_index];
    assign field    = {~(selected & diff_outer[24]), selected ? diff_outer[23:0] : 24'd0};
    assign torque_partial[bit_index] = 49'(field) << bit_index;
  end

  logic [24:0] torque_sign_field;

  assign torque_sign_field  = {~(diff_angular[24] & ~diff_outer[24]), diff_angular[24] ? ~diff_outer[23:0] : 24'd0};
  assign torque_partial[24] = 49'(torque_sign_field) << 24;
  assign torque_partial[25] = 49'({diff_angular[24], ~diff_angular[24]}) << 24;

  for (genvar level = 0; level < TORQUE_LEVELS; level++) begin : g_torque_level
    localparam int COUNT  = rows_at(TORQUE_ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [48:0] row [COUNT];
    logic [48:0] next [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign row = torque_partial;
    end else begin : g_later
      assign row = g_torque_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [48:0] a;
      logic [48:0] b;
      logic [48:0] c;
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

  logic [48:0]        torque_sum_q;
  logic [48:0]        torque_carry_q;
  logic signed [23:0] a_s2_q;
  logic               wneg_s2_q;

  always_ff @(posedge stage_clk[2]) begin
    torque_sum_q   <= g_torque_level[TORQUE_LEVELS - 1].next[0];
    torque_carry_q <= g_torque_level[TORQUE_LEVELS - 1].next[1];
    a_s2_q         <= a_cell;
    wneg_s2_q      <= wneg;
  end

  // STAGE 3: TORQUE TERM
  logic signed [48:0] torque_s3_q;
  logic signed [23:0] a_s3_q;
  logic               wneg_s3_q;

  always_ff @(posedge stage_clk[3]) begin
    torque_s3_q <= torque_sum_q + torque_carry_q;
    a_s3_q      <= a_s2_q;
    wneg_s3_q   <= wneg_s2_q;
  end

  // STAGES 4 AND 5: CARRIED TO THE TIME STEP
  logic signed [48:0] torque_s4_q;
  logic signed [23:0] a_s4_q;
  logic               wneg_s4_q;

  always_ff @(posedge stage_clk[4]) begin
    torque_s4_q <= torque_s3_q;
    a_s4_q      <= a_s3_q;
    wneg_s4_q   <= wneg_s3_q;
  end

  logic signed [48:0] torque_s5_q;
  logic signed [23:0] a_s5_q;
  logic               wneg_s5_q;

  always_ff @(posedge stage_clk[5]) begin
    torque_s5_q <= torque_s4_q;
    a_s5_q      <= a_s4_q;
    wneg_s5_q   <= wneg_s4_q;
  end

  // STAGE 6: TIME STEP
  // Anew = A + curl / 2^(30 + k_dt). The quotient of the curl keeps its sign, and the bits below it
  // decide the rounding: round half to even on the LSB of A plus the quotient.
  logic signed [29:0] curl_high;
  logic [15:0]        curl_round;
  logic [14:0]        curl_middle;
  logic [14:0]        middle_mask;
  logic signed [29:0] step;
  logic               sticky;
  logic signed [29:0] step_q;
  logic               round_up_q;
  logic signed [48:0] torque_s6_q;
  logic signed [23:0] a_s6_q;
  logic               wneg_s6_q;

  assign curl_high   = curl[59:30];
  assign curl_round  = curl[44:29];
  assign curl_middle = curl[43:29];
  assign middle_mask = ~(15'h7FFF << kdt);
  assign step        = curl_high >>> kdt;
  assign sticky      = (curl[28:0] != 29'd0) | ((curl_middle & middle_mask) != 15'd0);

  always_ff @(posedge stage_clk[6]) begin
    step_q      <= step;
    round_up_q  <= curl_round[kdt] & (sticky | (a_s5_q[0] ^ step[0]));
    torque_s6_q <= torque_s5_q;
    a_s6_q      <= a_s5_q;
    wneg_s6_q   <= wneg_s5_q;
  end

  // STAGE 7: NEW POTENTIAL
  // The rounding increment enters as the carry into an extra LSB, so that one adder does the sum.
  logic [31:0]        a_wide;
  logic [31:0]        step_wide;
  logic [31:0]        a_total;
  logic signed [30:0] a_sum;
  logic signed [23:0] a_new_q;
  logic signed [48:0] torque_s7_q;
  logic               wneg_s7_q;

  assign a_wide    = {{7{a_s6_q[23]}}, a_s6_q, 1'b1};
  assign step_wide = {step_q[29], step_q, round_up_q};
  assign a_total   = a_wide + step_wide;
  assign a_sum     = a_total[31:1];

  always_ff @(posedge stage_clk[7]) begin
    if (a_sum > 31'sd8388607) begin
      a_new_q <= 24'sh7FFFFF;
    end else if (a_sum < -31'sd8388608) begin
      a_new_q <= 24'sh800000;
    end else begin
      a_new_q <= a_sum[23:0];
    end
    torque_s7_q <= torque_s6_q;
    wneg_s7_q   <= wneg_s6_q;
  end

  // STAGE 8: FLUX-LINKAGE PRODUCT IN CARRY-SAVE FORM
  // One row per bit of the area weight. For a negative winding the inverted A is multiplied and the
  // weight added once more, because ~A * aw + aw = -A * aw. That row shares the constant of the
  // inverted sign bits (2^46 + 2^23 modulo 2^47), which lies clear of it.
  logic signed [23:0] a_signed;
  logic [46:0]        flux_partial [FLUX_ROWS];

  assign a_signed = wneg_s7_q ? ~a_new_q : a_new_q;

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_flux_row
    logic        selected;
    logic [23:0] field;
    assign selected = area[bit_index];
    assign field    = {~(selected & a_signed[23]), selected ? a_signed[22:0] : 23'd0};
    assign flux_partial[bit_index] = 47'(field) << bit_index;
  end

  assign flux_partial[23] = {1'b1, 22'd0, 1'b1, wneg_s7_q ? area : 23'd0};

  for (genvar level = 0; level < FLUX_LEVELS; level++) begin : g_flux_level
    localparam int COUNT  = rows_at(FLUX_ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [46:0] row [COUNT];
    logic [46:0] next [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign row = flux_partial;
    end else begin : g_later
      assign row = g_flux_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [46:0] a;
      logic [46:0] b;
      logic [46:0] c;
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

  logic [46:0]        flux_sum_q;
  logic [46:0]        flux_carry_q;
  logic signed [23:0] a_new_s8_q;
  logic signed [48:0] torque_s8_q;

  always_ff @(posedge stage_clk[8]) begin
    flux_sum_q   <= g_flux_level[FLUX_LEVELS - 1].next[0];
    flux_carry_q <= g_flux_level[FLUX_LEVELS - 1].next[1];
    a_new_s8_q   <= a_new_q;
    torque_s8_q  <= torque_s7_q;
  end

  // STAGE 9: FLUX-LINKAGE TERM
  logic signed [23:0] a_out_q;
  logic signed [46:0] flux_q;
  logic signed [48:0] torque_q;

  always_ff @(posedge stage_clk[9]) begin
    a_out_q  <= a_new_s8_q;
    flux_q   <= flux_sum_q + flux_carry_q;
    torque_q <= torque_s8_q;
  end

  assign a_out      = a_out_q;
  assign flux_out   = flux_q;
  assign torque_out = torque_q;

endmodule
