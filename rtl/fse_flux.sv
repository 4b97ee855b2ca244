// Face fluxes, constant scaling, current injection and the curl of one cell, all at full width.
module fse_flux (
  input  logic [5:2]         stage_clk,
  input  logic signed [24:0] diff_east,
  input  logic signed [24:0] diff_outer,
  input  logic signed [24:0] diff_inner,
  input  logic [15:0]        nu_cell,
  input  logic [15:0]        nu_outer,
  input  logic [15:0]        nu_inner,
  input  logic signed [15:0] current,
  input  logic               wneg,
  input  logic [15:0]        cang,
  input  logic [15:0]        cout,
  input  logic [15:0]        cin,
  input  logic [3:0]         jshift,
  output logic signed [59:0] curl
);

  // Two-term constant: shift left by 15 - sh and invert for a negative term. The +1 that completes
  // each negation goes into a row of its own in the curl tree.
  function automatic logic [59:0] scaled_term(input logic [59:0] value, input logic [7:0] setting);
    logic [59:0] shifted;
    shifted = value << (4'd15 - setting[3:0]);
    scaled_term = setting[7] ? (setting[6] ? ~shifted : shifted) : 60'd0;
  endfunction

  // STAGE 2: FACE PRODUCTS IN CARRY-SAVE FORM
  // nu * d is reduced from 16 rows, one per bit of nu, to a sum and a carry word. Each row holds d
  // with its sign bit inverted, which replaces the sign extension of every row by one constant row
  // (-(2^16 - 1) * 2^24 modulo 2^42).
  localparam int          FACES      = 3;      // east, outer, inner
  localparam int          FACE_ROWS  = 17;
  localparam int          FACE_LEVEL = 6;
  localparam logic [41:0] SIGN_ROW   = 42'h300_0100_0000;

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [15:0]        face_nu [FACES];
  logic signed [24:0] face_diff [FACES];
  logic [41:0]        face_sum [FACES];
  logic [41:0]        face_carry [FACES];

  assign face_nu[0]   = nu_cell;
  assign face_nu[1]   = nu_outer;
  assign face_nu[2]   = nu_inner;
  assign face_diff[0] = diff_east;
  assign face_diff[1] = diff_outer;
  assign face_diff[2] = diff_inner;

  for (genvar face = 0; face < FACES; face++) begin : g_face
    logic [41:0] partial [FACE_ROWS];

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
      logic       selected;
      logic [24:0] field;
      assign selected = face_nu[face][bit_index];
      assign field    = {~(selected & face_diff[face][24]), selected ? face_diff[face][23:0] : 24'd0};
      assign partial[bit_index] = 42'(field) << bit_index;
    end

    assign partial[16] = SIGN_ROW;

    for (genvar level = 0; level < FACE_LEVEL; level++) begin : g_level
      localparam int COUNT  = rows_at(FACE_ROWS, level);
      localparam int GROUPS = COUNT / 3;

      logic [41:0] row [COUNT];
      logic [41:0] next [COUNT - GROUPS];

      if (level == 0) begin : g_first
        assign row = partial;
      end else begin : g_later
        assign row = g_level[level - 1].next;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [41:0] a;
        logic [41:0] b;
        logic [41:0] c;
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

    assign face_sum[face]   = g_level[FACE_LEVEL - 1].next[0];
    assign face_carry[face] = g_level[FACE_LEVEL - 1].next[1];
  end

  logic [41:0]        east_sum_q;
  logic [41:0]        east_carry_q;
  logic [41:0]        outer_sum_q;
  logic [41:0]        outer_carry_q;
  logic [41:0]        inner_sum_q;
  logic [41:0]        inner_carry_q;
  logic signed [16:0] current_s2_q;

  always_ff @(posedge stage_clk[2]) begin
    east_sum_q    <= face_sum[0];
    east_carry_q  <= face_carry[0];
    outer_sum_q   <= face_sum[1];
    outer_carry_q <= face_carry[1];
    inner_sum_q   <= face_sum[2];
    inner_carry_q <= face_carry[2];
    current_s2_q  <= wneg ? -current : current;
  end

  // STAGE 3: FACE FLUXES
  // The west flux of a cell is minus the east flux of its west neighbour, which the previous beat
  // left in east_flux_q. One row of full adders takes it into the angular sum.
  logic [41:0]        east_flux;
  logic [41:0]        west_flux_inverted;
  logic [41:0]        angular_sum;
  logic [41:0]        angular_majority;
  logic [41:0]        angular_carry;
  logic signed [40:0] east_flux_q;
  logic signed [41:0] angular_flux_q;
  logic signed [40:0] outer_flux_q;
  logic signed [40:0] inner_flux_q;
  logic signed [16:0] current_s3_q;

  assign east_flux          = east_sum_q + east_carry_q;
  assign west_flux_inverted = ~{east_flux_q[40], east_flux_q};
  assign angular_sum        = east_sum_q ^ east_carry_q ^ west_flux_inverted;
  assign angular_majority   = (east_sum_q & east_carry_q) | (east_sum_q & west_flux_inverted) | (east_carry_q & west_flux_inverted);
  assign angular_carry      = {angular_majority[40:0], 1'b1};   // the 1 completes the negation

  always_ff @(posedge stage_clk[3]) begin
    east_flux_q    <= east_flux[40:0];
    angular_flux_q <= angular_sum + angular_carry;
    outer_flux_q   <= 41'(outer_sum_q + outer_carry_q);
    inner_flux_q   <= 41'(inner_sum_q + inner_carry_q);
    current_s3_q   <= current_s2_q;
  end

  // STAGE 4: CONSTANTS AND CARRY-SAVE CURL
  // Six scaled face terms, the current and the +1s of the negated terms in four rows of full adders.
  localparam int CURL_ROWS   = 8;
  localparam int CURL_LEVELS = 4;

  logic [59:0] angular_wide;
  logic [59:0] outer_wide;
  logic [59:0] inner_wide;
  logic [59:0] curl_partial [CURL_ROWS];

  assign angular_wide = {{18{angular_flux_q[41]}}, angular_flux_q};
  assign outer_wide   = {{19{outer_flux_q[40]}}, outer_flux_q};
  assign inner_wide   = {{19{inner_flux_q[40]}}, inner_flux_q};

  assign curl_partial[0] = scaled_term(angular_wide, cang[7:0]);
  assign curl_partial[1] = scaled_term(angular_wide, cang[15:8]);
  assign curl_partial[2] = scaled_term(outer_wide, cout[7:0]);
  assign curl_partial[3] = scaled_term(outer_wide, cout[15:8]);
  assign curl_partial[4] = scaled_term(inner_wide, cin[7:0]);
  assign curl_partial[5] = scaled_term(inner_wide, cin[15:8]);

  // J = I * 2^(35 - jsh)
  assign curl_partial[6] = {{43{current_s3_q[16]}}, current_s3_q} << (6'd35 - {2'd0, jshift});

  assign curl_partial[7] = 60'(cang[7] & cang[6])
                         + 60'(cang[15] & cang[14])
                         + 60'(cout[7] & cout[6])
                         + 60'(cout[15] & cout[14])
                         + 60'(cin[7] & cin[6])
                         + 60'(cin[15] & cin[14]);

  for (genvar level = 0; level < CURL_LEVELS; level++) begin : g_curl_level
    localparam int COUNT  = rows_at(CURL_ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [59:0] row [COUNT];
    logic [59:0] next [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign row = curl_partial;
    end else begin : g_later
      assign row = g_curl_level[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [59:0] a;
      logic [59:0] b;
      logic [59:0] c;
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

  logic [59:0] curl_sum_q;
  logic [59:0] curl_carry_q;

  always_ff @(posedge stage_clk[4]) begin
    curl_sum_q   <= g_curl_level[CURL_LEVELS - 1].next[0];
    curl_carry_q <= g_curl_level[CURL_LEVELS - 1].next[1];
  end

  // STAGE 5: CURL
  // The curl is below 2^59 in magnitude, so the sum modulo 2^60 is exact.
  logic signed [59:0] curl_q;

  always_ff @(posedge stage_clk[5]) begin
    curl_q <= curl_sum_q + curl_carry_q;
  end

  assign curl = curl_q;

endmodule
