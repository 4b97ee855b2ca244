// Neighbour window of the ring: beat input registers, own-sector history and the stage-one differences.
module fse_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               input_clk,      // gated by tin_valid
  input  logic               stage1_clk,     // gated by a beat in the input registers
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               tin_valid,
  input  logic               tin_first,
  input  logic               tin_last,
  input  logic [6:0]         tin_start,
  input  logic [119:0]       tin_data,
  input  logic               gap_outer,
  input  logic               gap_inner,
  input  logic [127:0]       iron_mask,
  input  logic [127:0]       wneg_mask,
  output logic               beat_valid,
  output logic               update_beat,
  output logic signed [24:0] diff_east,
  output logic signed [24:0] diff_outer,
  output logic signed [24:0] diff_inner,
  output logic signed [24:0] diff_angular,
  output logic signed [24:0] diff_radial,
  output logic signed [23:0] a_cell,
  output logic [15:0]        nu_cell,
  output logic [15:0]        nu_outer,
  output logic [15:0]        nu_inner,
  output logic signed [15:0] current,
  output logic               iron,
  output logic               wneg
);

  localparam logic [15:0] NU_AIR = 16'h8000;

  // INPUT REGISTERS
  logic               beat_valid_q;
  logic               beat_first_q;
  logic               beat_last_q;
  logic [6:0]         beat_start_q;
  logic signed [23:0] in_a_inner_q;
  logic signed [23:0] in_a_own_q;
  logic signed [23:0] in_a_outer_q;
  logic [15:0]        in_nu_own_q;
  logic [15:0]        in_nu_inner_q;
  logic signed [15:0] in_current_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= tin_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    beat_first_q  <= tin_first;
    beat_last_q   <= tin_last;
    beat_start_q  <= tin_start;
    in_a_inner_q  <= tin_data[23:0];
    in_a_own_q    <= tin_data[47:24];
    in_a_outer_q  <= tin_data[71:48];
    in_nu_own_q   <= tin_data[87:72];
    in_nu_inner_q <= tin_data[103:88];
    in_current_q  <= tin_data[119:104];
  end

  // BEAT DECODE
  logic after_first_q;   // the beat in the input registers is beat 1
  logic beat_one;

  assign beat_one    = beat_valid_q & after_first_q;
  assign update_beat = beat_valid_q & ~beat_first_q & ~after_first_q;
  assign beat_valid  = beat_valid_q;

  // OWN-SECTOR HISTORY
  // After each beat, west_q holds the A that the next beat sees as its cell A, so it also serves as
  // the stage-one copy of the cell A.
  logic signed [23:0] centre_a_q;
  logic signed [23:0] west_a_q;
  logic [15:0]        centre_nu_q;
  logic [6:0]         sector_q;      // sector of the cell updated by the beat in the input registers

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      after_first_q <= 1'b0;
      sector_q      <= 7'd0;
    end else begin
      after_first_q <= beat_first_q;
      sector_q      <= beat_first_q ? beat_start_q - 7'd1 : sector_q + 7'd1;
    end
  end

  always_ff @(posedge stage1_clk) begin
    west_a_q    <= centre_a_q;
    centre_a_q  <= in_a_own_q;
    centre_nu_q <= in_nu_own_q;
  end

  // START SECTOR
  // Beat 129 needs the old A of the start sector, which beat 1 brought and the bank has rewritten since.
  logic               start_clk;
  logic signed [23:0] start_a_q;

  fse_clock_gate u_start_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (beat_one),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_a_q <= in_a_own_q;
  end

  // STAGE 1
  logic signed [23:0] east_a;
  logic signed [24:0] diff_east_q;
  logic signed [24:0] diff_outer_q;
  logic signed [24:0] diff_inner_q;
  logic signed [24:0] diff_angular_q;
  logic signed [24:0] diff_radial_q;
  logic [15:0]        nu_cell_q;
  logic [15:0]        nu_outer_q;
  logic [15:0]        nu_inner_q;
  logic signed [15:0] current_q;
  logic               iron_q;
  logic               wneg_q;

  assign east_a = beat_last_q ? start_a_q : in_a_own_q;

  always_ff @(posedge stage1_clk) begin
    diff_east_q    <= east_a - centre_a_q;
    diff_outer_q   <= in_a_outer_q - centre_a_q;
    diff_inner_q   <= in_a_inner_q - centre_a_q;
    diff_angular_q <= east_a - west_a_q;
    diff_radial_q  <= in_a_outer_q - in_a_inner_q;
    nu_cell_q      <= centre_nu_q;
    nu_outer_q     <= gap_outer ? NU_AIR : centre_nu_q;
    nu_inner_q     <= gap_inner ? NU_AIR : in_nu_inner_q;
    current_q      <= in_current_q;
    iron_q         <= iron_mask[sector_q];
    wneg_q         <= wneg_mask[sector_q];
  end

  assign diff_east    = diff_east_q;
  assign diff_outer   = diff_outer_q;
  assign diff_inner   = diff_inner_q;
  assign diff_angular = diff_angular_q;
  assign diff_radial  = diff_radial_q;
  assign a_cell       = west_a_q;
  assign nu_cell      = nu_cell_q;
  assign nu_outer     = nu_outer_q;
  assign nu_inner     = nu_inner_q;
  assign current      = current_q;
  assign iron         = iron_q;
  assign wneg         = wneg_q;

endmodule
