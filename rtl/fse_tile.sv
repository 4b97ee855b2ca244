// Ring tile of the field-solver engine: one cell update per cycle, results ten cycles after the beat.
module fse_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tin_valid,
  input  logic         tin_first,
  input  logic         tin_last,
  input  logic [6:0]   tin_start,
  input  logic [119:0] tin_data,
  output logic         tout_valid,
  output logic [159:0] tout_data,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The flow stitches the chains.
  assign scan_out = 4'd0;

  // RESET REGISTER
  // The reset reaches every clock-gate enable, and a gate is clocked well ahead of its registers, so the
  // reset is registered behind its pin like the other inputs.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // VALID PIPELINE
  // Stages 1 to 3 run on every beat, since the east flux of beat 1 is the west flux of beat 2.
  // Stages 4 to 9 run on the 128 updates only.
  logic       beat_valid;
  logic       update_beat;
  logic [2:1] beat_valid_q;
  logic [9:1] update_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      beat_valid_q   <= 2'd0;
      update_valid_q <= 9'd0;
    end else begin
      beat_valid_q   <= {beat_valid_q[1], beat_valid};
      update_valid_q <= {update_valid_q[8:1], update_beat};
    end
  end

  assign tout_valid = update_valid_q[9];

  // STAGE CLOCK GATES
  logic [9:0] stage_enable;
  logic [9:0] stage_clk;

  assign stage_enable[0]   = tin_valid;
  assign stage_enable[1]   = beat_valid;
  assign stage_enable[3:2] = beat_valid_q[2:1];
  assign stage_enable[9:4] = update_valid_q[8:3];

  for (genvar stage = 0; stage <= 9; stage++) begin : g_stage_gate
    fse_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (reset_n_q),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (stage_clk[stage])
    );
  end

  // CONFIGURATION
  logic [1023:0] table_words;
  logic [31:0]   table_write;
  logic [31:0]   table_wdata;
  logic [127:0]  iron_mask;
  logic [127:0]  wneg_mask;
  logic [15:0]   cang;
  logic [15:0]   cout;
  logic [15:0]   cin;
  logic [15:0]   cbr;
  logic [15:0]   cbt;
  logic [3:0]    jshift;
  logic [3:0]    kdt;
  logic [22:0]   area;
  logic          gap_outer;
  logic          gap_inner;

  fse_tile_config u_config (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .table_words (table_words),
    .table_write (table_write),
    .table_wdata (table_wdata),
    .iron_mask   (iron_mask),
    .wneg_mask   (wneg_mask),
    .cang        (cang),
    .cout        (cout),
    .cin         (cin),
    .cbr         (cbr),
    .cbt         (cbt),
    .jshift      (jshift),
    .kdt         (kdt),
    .area        (area),
    .gap_outer   (gap_outer),
    .gap_inner   (gap_inner)
  );

  // WINDOW
  logic signed [24:0] diff_east;
  logic signed [24:0] diff_outer;
  logic signed [24:0] diff_inner;
  logic signed [24:0] diff_angular;
  logic signed [24:0] diff_radial;
  logic signed [23:0] a_cell;
  logic [15:0]        nu_cell;
  logic [15:0]        nu_outer;
  logic [15:0]        nu_inner;
  logic signed [15:0] current;
  logic               iron;
  logic               wneg;

  fse_window u_window (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .input_clk    (stage_clk[0]),
    .stage1_clk   (stage_clk[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tin_valid    (tin_valid),
    .tin_first    (tin_first),
    .tin_last     (tin_last),
    .tin_start    (tin_start),
    .tin_data     (tin_data),
    .gap_outer    (gap_outer),
    .gap_inner    (gap_inner),
    .iron_mask    (iron_mask),
    .wneg_mask    (wneg_mask),
    .beat_valid   (beat_valid),
    .update_beat  (update_beat),
    .diff_east    (diff_east),
    .diff_outer   (diff_outer),
    .diff_inner   (diff_inner),
    .diff_angular (diff_angular),
    .diff_radial  (diff_radial),
    .a_cell       (a_cell),
    .nu_cell      (nu_cell),
    .nu_outer     (nu_outer),
    .nu_inner     (nu_inner),
    .current      (current),
    .iron         (iron),
    .wneg         (wneg)
  );

  // FLUX AND CURL
  logic signed [59:0] curl;

  fse_flux u_flux (
    .stage_clk  (stage_clk[5:2]),
    .diff_east  (diff_east),
    .diff_outer (diff_outer),
    .diff_inner (diff_inner),
    .nu_cell    (nu_cell),
    .nu_outer   (nu_outer),
    .nu_inner   (nu_inner),
    .current    (current),
    .wneg       (wneg),
    .cang       (cang),
    .cout       (cout),
    .cin        (cin),
    .jshift     (jshift),
    .curl       (curl)
  );

  // FIELD
  logic signed [11:0] br;
  logic signed [11:0] bt;
  logic [23:0]        field_word;

  fse_field u_field (
    .stage_clk    (stage_clk[9:2]),
    .diff_angular (diff_angular),
    .diff_radial  (diff_radial),
    .cbr          (cbr),
    .cbt          (cbt),
    .br           (br),
    .bt           (bt),
    .field_word   (field_word)
  );

  // SATURATION LOOKUP
  logic [15:0] nu_out;

  fse_lookup u_lookup (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .stage_clk   (stage_clk[9:2]),
    .table_write (table_write),
    .table_wdata (table_wdata),
    .br          (br),
    .bt          (bt),
    .nu_cell     (nu_cell),
    .iron        (iron),
    .table_words (table_words),
    .nu_out      (nu_out)
  );

  // UPDATE
  logic signed [23:0] a_out;
  logic signed [46:0] flux_out;
  logic signed [48:0] torque_out;

  fse_update u_update (
    .stage_clk    (stage_clk[9:2]),
    .curl         (curl),
    .a_cell       (a_cell),
    .diff_outer   (diff_outer),
    .diff_angular (diff_angular),
    .wneg         (wneg),
    .kdt          (kdt),
    .area         (area),
    .a_out        (a_out),
    .flux_out     (flux_out),
    .torque_out   (torque_out)
  );

  // OUTPUT
  // Every field comes straight from a stage-9 register.
  assign tout_data = {torque_out, flux_out, field_word, nu_out, a_out};

endmodule
