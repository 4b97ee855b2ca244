// Flux-linkage and torque sums over the last substep, rounded once to the 32-bit results.
module fse_sums #(
  parameter int RINGS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Tile output registers
  input  logic [RINGS-1:0][46:0] flux,
  input  logic [48:0]            torque,          // rotor gap tile

  // Aligned with the tile outputs
  input  logic                   term_valid,
  input  logic                   term_first,
  input  logic                   term_last,
  input  logic [1:0]             phase_rotor,
  input  logic [1:0]             phase_stator,

  input  logic [RINGS-1:0]       slot_rings,
  input  logic [5:0]             psi_shift,
  input  logic [5:0]             torque_shift,

  output logic                   result_load,
  output logic [127:0]           result
);

  localparam int HALF = RINGS / 2;

  // CONTROL PIPELINE
  logic       stage1_valid_q;
  logic       stage1_first_q;
  logic       stage1_last_q;
  logic       stage2_valid_q;
  logic       stage2_first_q;
  logic       stage2_last_q;
  logic [2:0] round_psi_q;       // psi a, b and c enter the rounding unit
  logic [3:0] round_slot_q;      // result word leaving the rounding unit
  logic       round_start;
  logic [1:0] stage1_phase_rotor_q;
  logic [1:0] stage1_phase_stator_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_first_q <= 1'b0;
      stage1_last_q  <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_first_q <= 1'b0;
      stage2_last_q  <= 1'b0;
      round_psi_q    <= 3'd0;
      round_slot_q   <= 4'd0;
    end else begin
      stage1_valid_q <= term_valid;
      stage1_first_q <= term_first;
      stage1_last_q  <= term_last;
      stage2_valid_q <= stage1_valid_q;
      stage2_first_q <= stage1_first_q;
      stage2_last_q  <= stage1_last_q;
      round_psi_q    <= {round_psi_q[1:0], round_start};
      round_slot_q   <= {round_start, round_psi_q};
    end
  end

  // The torque sum is complete two cycles before the flux sums.
  assign round_start = stage2_valid_q & stage2_last_q;

  always_ff @(posedge clk) begin
    stage1_phase_rotor_q  <= phase_rotor;
    stage1_phase_stator_q <= phase_stator;
  end

  // CLOCK GATES
  logic stage1_clk;
  logic stage2_clk;
  logic accumulate_clk;
  logic shift_clk;

  fse_clock_gate u_gate_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (term_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  fse_clock_gate u_gate_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage1_valid_q),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  fse_clock_gate u_gate_accumulate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage2_valid_q),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (accumulate_clk)
  );

  fse_clock_gate u_gate_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (round_start | (|round_psi_q)),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  // STAGE 1: CARRY-SAVE SIDE SUMS AND TORQUE
  // Each side's eight flux terms are reduced to a sum and a carry word in four
  // levels of full adders, which leaves room for the wires from the far rows.
  localparam int SIDE_WIDTH = 50;

  function automatic logic [1:0][SIDE_WIDTH-1:0] compress(input logic [SIDE_WIDTH-1:0] first,
                                                          input logic [SIDE_WIDTH-1:0] second,
                                                          input logic [SIDE_WIDTH-1:0] third);
    logic [SIDE_WIDTH-1:0] sum;
    logic [SIDE_WIDTH-1:0] carry;

    sum   = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry << 1, sum};
  endfunction

  logic [1:0][SIDE_WIDTH-1:0] side_save_q;
  logic [1:0][SIDE_WIDTH-1:0] side_carry_q;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [7:0][SIDE_WIDTH-1:0] term;
    logic [1:0][SIDE_WIDTH-1:0] level1_a;
    logic [1:0][SIDE_WIDTH-1:0] level1_b;
    logic [1:0][SIDE_WIDTH-1:0] level2_a;
    logic [1:0][SIDE_WIDTH-1:0] level2_b;
    logic [1:0][SIDE_WIDTH-1:0] level3;
    logic [1:0][SIDE_WIDTH-1:0] level4;

    for (genvar slot = 0; slot < 8; slot++) begin : g_term
      if (slot < HALF) begin : g_ring
        assign term[slot] = slot_rings[side * HALF + slot] ? SIDE_WIDTH'(signed'(flux[side * HALF + slot])) : '0;
      end else begin : g_none
        assign term[slot] = '0;
      end
    end

    assign level1_a = compress(term[0], term[1], term[2]);
    assign level1_b = compress(term[3], term[4], term[5]);
    assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
    assign level2_b = compress(level1_b[1], term[6], term[7]);
    assign level3   = compress(level2_a[0], level2_a[1], level2_b[0]);
    assign level4   = compress(level3[0], level3[1], level2_b[1]);

    always_ff @(posedge stage1_clk) begin
      side_save_q[side]  <= level4[0];
      side_carry_q[side] <= level4[1];
    end
  end

  logic signed [48:0] torque_term;
  logic signed [55:0] torque_sum_q;

  assign torque_term = torque;

  always_ff @(posedge stage1_clk) begin
    if (term_first) begin
      torque_sum_q <= 56'(torque_term);
    end else begin
      torque_sum_q <= torque_sum_q + 56'(torque_term);
    end
  end

  // STAGE 2: SIDE SUMS AND PHASE SELECTS
  logic [1:0][SIDE_WIDTH-1:0] side_sum_q;
  logic [2:0]                 rotor_hit_q;
  logic [2:0]                 stator_hit_q;

  always_ff @(posedge stage2_clk) begin
    for (int side = 0; side < 2; side++) begin
      side_sum_q[side] <= side_save_q[side] + side_carry_q[side];
    end
    for (int phase = 0; phase < 3; phase++) begin
      rotor_hit_q[phase]  <= (stage1_phase_rotor_q == 2'(phase + 1));
      stator_hit_q[phase] <= (stage1_phase_stator_q == 2'(phase + 1));
    end
  end

  // STAGE 3: PHASE ACCUMULATORS
  // psi[0] to psi[2] hold phases a to c; winding code 0 adds nothing.
  logic [2:0][57:0] psi_sum_q;

  for (genvar phase = 0; phase < 3; phase++) begin : g_phase
    logic signed [57:0] rotor_part;
    logic signed [57:0] stator_part;
    logic signed [57:0] previous;

    assign rotor_part  = rotor_hit_q[phase] ? 58'(signed'(side_sum_q[0])) : 58'd0;
    assign stator_part = stator_hit_q[phase] ? 58'(signed'(side_sum_q[1])) : 58'd0;
    assign previous    = stage2_first_q ? 58'd0 : psi_sum_q[phase];

    always_ff @(posedge accumulate_clk) begin
      psi_sum_q[phase] <= previous + rotor_part + stator_part;
    end
  end

  // ROUNDING
  // One unit rounds the four sums in turn: torque, then psi a, b and c. The
  // first stage shifts and finds the rounding bit and the range, the second
  // rounds and saturates into the result word.
  logic signed [63:0] value;
  logic [5:0]         shift;

  always_comb begin
    if (round_start) begin
      value = 64'(torque_sum_q);
      shift = torque_shift;
    end else if (round_psi_q[0]) begin
      value = 64'(signed'(psi_sum_q[0]));
      shift = psi_shift;
    end else if (round_psi_q[1]) begin
      value = 64'(signed'(psi_sum_q[1]));
      shift = psi_shift;
    end else begin
      value = 64'(signed'(psi_sum_q[2]));
      shift = psi_shift;
    end
  end

  logic signed [63:0] shifted;
  logic [63:0]        below_mask;
  logic               guard;
  logic               sticky;
  logic [31:0]        low_q;
  logic               up_q;
  logic               sign_q;
  logic               fits_q;

  assign shifted    = value >>> shift;
  assign below_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << shift);
  assign guard      = (shift != 6'd0) & value[shift - 6'd1];
  assign sticky     = |(value & (below_mask >> 1));

  always_ff @(posedge shift_clk) begin
    low_q  <= shifted[31:0];
    up_q   <= guard & (sticky | shifted[0]);
    sign_q <= value[63];
    fits_q <= (~|shifted[63:31]) | (&shifted[63:31]);
  end

  // Rounding up carries past the top only from the largest positive value.
  logic [31:0] rounded;
  logic [31:0] saturated;

  assign rounded = low_q + 32'(up_q);

  always_comb begin
    if (!fits_q) begin
      saturated = sign_q ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (!sign_q && rounded[31]) begin
      saturated = 32'h7FFF_FFFF;
    end else begin
      saturated = rounded;
    end
  end

  logic [3:0][31:0] result_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_result
    logic        slot_clk;
    logic [31:0] word_q;

    fse_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (round_slot_q[slot]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= saturated;
    end

    assign result_q[slot] = word_q;
  end

  assign result_load = round_slot_q[2];
  assign result      = result_q;

endmodule
