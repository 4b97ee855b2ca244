// Radial and angular field of one cell from the old potentials, rounded once to 12 bits.
module fse_field (
  input  logic [9:2]         stage_clk,
  input  logic signed [24:0] diff_angular,
  input  logic signed [24:0] diff_radial,
  input  logic [15:0]        cbr,
  input  logic [15:0]        cbt,
  output logic signed [11:0] br,
  output logic signed [11:0] bt,
  output logic [23:0]        field_word     // {Bt, Br} in the output stage
);

  // Two-term constant on a difference: shift left by 15 - sh and invert for a negative term. The +1
  // that completes each negation is added in stage 3.
  function automatic logic [40:0] scaled_term(input logic signed [24:0] value, input logic [7:0] setting);
    logic [40:0] shifted;
    shifted = {{16{value[24]}}, value} << (4'd15 - setting[3:0]);
    scaled_term = setting[7] ? (setting[6] ? ~shifted : shifted) : 41'd0;
  endfunction

  // sat(rne(x, 26), 12). Half an LSB is already in x, so a zero remainder marks a tie, which clears
  // the LSB of the quotient.
  function automatic logic signed [11:0] round_field(input logic signed [41:0] biased);
    logic signed [15:0] quotient;
    logic               tie;
    logic signed [15:0] rounded;
    quotient = biased[41:26];
    tie = biased[25:0] == 26'd0;
    rounded = {quotient[15:1], quotient[0] & ~tie};
    if (rounded > 16'sd2047) begin
      round_field = 12'sd2047;
    end else if (rounded < -16'sd2048) begin
      round_field = -12'sd2048;
    end else begin
      round_field = rounded[11:0];
    end
  endfunction

  // STAGE 2: SCALED TERMS
  logic [40:0] br_term1_q;
  logic [40:0] br_term2_q;
  logic [40:0] bt_term1_q;
  logic [40:0] bt_term2_q;

  always_ff @(posedge stage_clk[2]) begin
    br_term1_q <= scaled_term(diff_angular, cbr[7:0]);
    br_term2_q <= scaled_term(diff_angular, cbr[15:8]);
    bt_term1_q <= scaled_term(diff_radial, cbt[7:0]);
    bt_term2_q <= scaled_term(diff_radial, cbt[15:8]);
  end

  // STAGE 3: SUM AND ROUND
  // The product is below 2^40 in magnitude, so 42 bits hold it with the rounding bias. One row of
  // full adders brings the two terms and the bias to a sum and a carry word for the adder.
  logic [41:0]        br_bias;
  logic [41:0]        bt_bias;
  logic [41:0]        br_term1;
  logic [41:0]        br_term2;
  logic [41:0]        bt_term1;
  logic [41:0]        bt_term2;
  logic [41:0]        br_majority;
  logic [41:0]        bt_majority;
  logic signed [41:0] br_sum;
  logic signed [41:0] bt_sum;
  logic signed [11:0] br_q;
  logic signed [11:0] bt_q;

  assign br_bias     = (42'd1 << 25) + 42'(cbr[7] & cbr[6]) + 42'(cbr[15] & cbr[14]);
  assign bt_bias     = (42'd1 << 25) + 42'(cbt[7] & cbt[6]) + 42'(cbt[15] & cbt[14]);
  assign br_term1    = {br_term1_q[40], br_term1_q};
  assign br_term2    = {br_term2_q[40], br_term2_q};
  assign bt_term1    = {bt_term1_q[40], bt_term1_q};
  assign bt_term2    = {bt_term2_q[40], bt_term2_q};
  assign br_majority = (br_term1 & br_term2) | (br_term1 & br_bias) | (br_term2 & br_bias);
  assign bt_majority = (bt_term1 & bt_term2) | (bt_term1 & bt_bias) | (bt_term2 & bt_bias);
  assign br_sum      = (br_term1 ^ br_term2 ^ br_bias) + {br_majority[40:0], 1'b0};
  assign bt_sum      = (bt_term1 ^ bt_term2 ^ bt_bias) + {bt_majority[40:0], 1'b0};

  always_ff @(posedge stage_clk[3]) begin
    br_q <= round_field(br_sum);
    bt_q <= round_field(bt_sum);
  end

  assign br = br_q;
  assign bt = bt_q;

  // STAGES 4 TO 9: CARRIED TO THE OUTPUT
  logic [23:0] field_s4_q;
  logic [23:0] field_s5_q;
  logic [23:0] field_s6_q;
  logic [23:0] field_s7_q;
  logic [23:0] field_s8_q;
  logic [23:0] field_q;

  always_ff @(posedge stage_clk[4]) begin
    field_s4_q <= {bt_q, br_q};
  end

  always_ff @(posedge stage_clk[5]) begin
    field_s5_q <= field_s4_q;
  end

  always_ff @(posedge stage_clk[6]) begin
    field_s6_q <= field_s5_q;
  end

  always_ff @(posedge stage_clk[7]) begin
    field_s7_q <= field_s6_q;
  end

  always_ff @(posedge stage_clk[8]) begin
    field_s8_q <= field_s7_q;
  end

  always_ff @(posedge stage_clk[9]) begin
    field_q <= field_s8_q;
  end

  assign field_word = field_q;

endmodule
