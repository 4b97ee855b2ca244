// Step sequencer: current stream, substep sweeps, INIT, mesh window commands and the result stream.
module fse_sequencer #(
  parameter int RINGS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             cur_valid,
  output logic             cur_ready,
  input  logic [63:0]      cur_data,
  output logic             res_valid,
  input  logic             res_ready,

  input  logic             run,
  input  logic             hold,
  input  logic [2:0]       substeps,
  input  logic [255:0]     winding,         // two bits per sector
  input  logic             request_block,   // held write or mesh access pending
  input  logic             init_start,
  input  logic             mesh_start,
  input  logic [6:0]       mesh_sector,
  input  logic             mesh_write,

  output logic             step_active,
  output logic             init_active,
  output logic             mesh_done,
  output logic [7:0]       substep_cycles,
  output logic [9:0]       step_cycles,
  output logic [31:0]      step_count,

  // Bank commands, one cycle ahead of the SRAM pins
  output logic             cmd_read,
  output logic             cmd_first,
  output logic             cmd_write,
  output logic             cmd_init,
  output logic             cmd_mesh,
  output logic [6:0]       rotor_read_sector,
  output logic [6:0]       rotor_write_sector,
  output logic [6:0]       stator_read_sector,
  output logic [6:0]       stator_write_sector,
  output logic [6:0]       stator_start,
  output logic [1:0]       rotor_phase,
  output logic [1:0]       stator_phase,
  output logic [15:0]      current_a,
  output logic [15:0]      current_b,
  output logic [15:0]      current_c,
  output logic [8:0]       weight,

  // Sums, aligned with the tile outputs
  output logic             term_valid,
  output logic             term_first,
  output logic             term_last,
  output logic [1:0]       term_phase_rotor,
  output logic [1:0]       term_phase_stator,
  input  logic             result_load,

  input  logic [RINGS-1:0] tout_valid
);

  // SWEEP SCHEDULE
  // The count runs one cycle ahead of the bank commands and two ahead of the
  // SRAM pins, so a command computed at count c reaches the SRAM in sweep
  // cycle c. The word read in cycle c is written in cycle c + LATENCY.
  localparam int LATENCY      = 17;
  localparam int LAST_READ    = 128;
  localparam int FIRST_WRITE  = 1 + LATENCY;
  localparam int LAST_WRITE   = 128 + LATENCY;
  localparam int LAST_COUNT   = 129 + LATENCY;
  localparam int FIRST_TERM   = LATENCY;
  localparam int LAST_TERM    = 127 + LATENCY;
  localparam int PHASE_LEAD   = 6;
  localparam int PHASE_DELAY  = LATENCY - 6;
  localparam int INIT_LAST    = 127;
  localparam int MESH_WRITE   = 3;
  localparam int MESH_DONE    = 4;

  // STEP CONTROL
  logic       transfer;
  logic       sweeping_q;
  logic       step_active_q;
  logic       init_active_q;
  logic       mesh_active_q;
  logic       res_valid_q;
  logic [7:0] count_q;
  logic [2:0] substep_q;
  logic       last_substep;
  logic       sweep_end;

  // A mesh access keeps the stream stopped from its start strobe to its end,
  // also when a port reset withdraws the request behind it, because a word
  // taken in between would win over the strobe or sweep over the access.
  assign cur_ready    = rst_n & run & ~hold & ~step_active_q & ~init_active_q & ~res_valid_q & ~request_block
                      & ~mesh_start & ~mesh_active_q;
  assign transfer     = cur_valid & cur_ready;
  assign last_substep = (substep_q == substeps - 3'd1);
  assign sweep_end    = sweeping_q & (count_q == 8'(LAST_COUNT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping_q    <= 1'b0;
      step_active_q <= 1'b0;
      init_active_q <= 1'b0;
      mesh_active_q <= 1'b0;
      count_q       <= 8'd0;
      substep_q     <= 3'd0;
    end else if (transfer) begin
      sweeping_q    <= 1'b1;
      step_active_q <= 1'b1;
      count_q       <= 8'd0;
      substep_q     <= 3'd0;
    end else if (sweeping_q) begin
      if (sweep_end) begin
        count_q    <= 8'd0;
        substep_q  <= substep_q + 3'd1;
        sweeping_q <= ~last_substep;
      end else begin
        count_q <= count_q + 8'd1;
      end
    end else if (init_active_q) begin
      count_q       <= count_q + 8'd1;
      init_active_q <= (count_q != 8'(INIT_LAST));
    end else if (mesh_active_q) begin
      count_q       <= count_q + 8'd1;
      mesh_active_q <= (count_q != 8'(MESH_DONE));
    end else if (init_start) begin
      init_active_q <= 1'b1;
      count_q       <= 8'd0;
    end else if (mesh_start) begin
      mesh_active_q <= 1'b1;
      count_q       <= 8'd0;
    end else if (result_load) begin
      step_active_q <= 1'b0;
    end
  end

  assign step_active = step_active_q;
  assign init_active = init_active_q;
  assign mesh_done   = mesh_active_q & (count_q == 8'(MESH_DONE));

  // RESULT STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (result_load) begin
      res_valid_q <= 1'b1;
    end else if (res_ready) begin
      res_valid_q <= 1'b0;
    end
  end

  assign res_valid = rst_n & res_valid_q;

  // CLOCK GATES
  logic word_clk;
  logic step_clk;
  logic result_clk;
  logic substep_clk;

  // The word and step gates open on cur_ready, which comes from registers
  // only, and the registers behind them take cur_valid as a data enable, so
  // they load in exactly the cycles of the former enables (transfer, and
  // step_active_q | transfer). A gate's enable must settle before the gate's
  // early clock, and cur_valid comes from its port with only the input
  // budget left: top-08 missed setup there by 96.9 ps.
  fse_clock_gate u_gate_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cur_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  fse_clock_gate u_gate_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_active_q | cur_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  fse_clock_gate u_gate_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (result_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  fse_clock_gate u_gate_substep (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_end),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (substep_clk)
  );

  // CURRENT WORD
  logic [63:0] word_q;

  always_ff @(posedge word_clk) begin
    if (cur_valid || !rst_n) begin
      word_q <= cur_data;
    end
  end

  assign current_a    = word_q[15:0];
  assign current_b    = word_q[31:16];
  assign current_c    = word_q[47:32];
  assign weight       = word_q[56:48];
  assign stator_start = word_q[63:57];

  // BANK COMMANDS
  logic       sweep_read;
  logic       sweep_write;
  logic       mesh_read_now;
  logic       mesh_write_now;
  logic [6:0] read_offset;
  logic [6:0] write_offset;
  logic [6:0] stator_offset;
  logic       cmd_read_q;
  logic       cmd_first_q;
  logic       cmd_write_q;
  logic       cmd_init_q;
  logic       cmd_mesh_q;
  logic [6:0] rotor_read_q;
  logic [6:0] rotor_write_q;
  logic [6:0] stator_read_q;
  logic [6:0] stator_write_q;

  assign sweep_read     = sweeping_q & (count_q <= 8'(LAST_READ));
  assign sweep_write    = sweeping_q & (count_q >= 8'(FIRST_WRITE)) & (count_q <= 8'(LAST_WRITE));
  assign mesh_read_now  = mesh_active_q & (count_q == 8'd0);
  assign mesh_write_now = mesh_active_q & (count_q == 8'(MESH_WRITE)) & mesh_write;

  always_comb begin
    if (sweeping_q) begin
      read_offset   = count_q[6:0] - 7'd1;
      write_offset  = count_q[6:0] - 7'(FIRST_WRITE);
      stator_offset = stator_start;
    end else if (mesh_active_q) begin
      read_offset   = mesh_sector;
      write_offset  = mesh_sector;
      stator_offset = 7'd0;
    end else begin
      read_offset   = count_q[6:0];
      write_offset  = count_q[6:0];
      stator_offset = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_read_q  <= 1'b0;
      cmd_first_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_init_q  <= 1'b0;
      cmd_mesh_q  <= 1'b0;
    end else begin
      cmd_read_q  <= sweep_read | mesh_read_now;
      cmd_first_q <= sweeping_q & (count_q == 8'd0);
      cmd_write_q <= sweep_write | init_active_q | mesh_write_now;
      cmd_init_q  <= init_active_q;
      cmd_mesh_q  <= mesh_active_q;
    end
  end

  always_ff @(posedge clk) begin
    rotor_read_q   <= read_offset;
    rotor_write_q  <= write_offset;
    stator_read_q  <= read_offset + stator_offset;
    stator_write_q <= write_offset + stator_offset;
  end

  assign cmd_read            = cmd_read_q;
  assign cmd_first           = cmd_first_q;
  assign cmd_write           = cmd_write_q;
  assign cmd_init            = cmd_init_q;
  assign cmd_mesh            = cmd_mesh_q;
  assign rotor_read_sector   = rotor_read_q;
  assign rotor_write_sector  = rotor_write_q;
  assign stator_read_sector  = stator_read_q;
  assign stator_write_sector = stator_write_q;

  // WINDING PHASES
  // The phase register holds the phase of the sector whose radial beat comes
  // next, so the banks load its current with the radial data. The delay line
  // carries it on to the tile outputs for the sums.
  logic [6:0]             rotor_lookup;
  logic [6:0]             stator_lookup;
  logic [PHASE_DELAY:0][1:0] rotor_phase_q;
  logic [PHASE_DELAY:0][1:0] stator_phase_q;

  assign rotor_lookup  = count_q[6:0] - 7'(PHASE_LEAD);
  assign stator_lookup = rotor_lookup + stator_start;

  always_ff @(posedge step_clk) begin
    if (step_active_q || cur_valid || !rst_n) begin
      rotor_phase_q[0]  <= winding[2*rotor_lookup +: 2];
      stator_phase_q[0] <= winding[2*stator_lookup +: 2];
      for (int stage = 1; stage <= PHASE_DELAY; stage++) begin
        rotor_phase_q[stage]  <= rotor_phase_q[stage-1];
        stator_phase_q[stage] <= stator_phase_q[stage-1];
      end
    end
  end

  assign rotor_phase       = rotor_phase_q[0];
  assign stator_phase      = stator_phase_q[0];
  assign term_phase_rotor  = rotor_phase_q[PHASE_DELAY];
  assign term_phase_stator = stator_phase_q[PHASE_DELAY];

  // SUM TERMS
  logic result_window;
  logic term_valid_q;
  logic term_first_q;
  logic term_last_q;
  logic tout_expected_q;

  assign result_window = sweeping_q & (count_q >= 8'(FIRST_TERM)) & (count_q <= 8'(LAST_TERM));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q    <= 1'b0;
      term_first_q    <= 1'b0;
      term_last_q     <= 1'b0;
      tout_expected_q <= 1'b0;
    end else begin
      term_valid_q    <= result_window & last_substep;
      term_first_q    <= last_substep & sweeping_q & (count_q == 8'(FIRST_TERM));
      term_last_q     <= last_substep & sweeping_q & (count_q == 8'(LAST_TERM));
      tout_expected_q <= result_window;
    end
  end

  assign term_valid = term_valid_q;
  assign term_first = term_first_q;
  assign term_last  = term_last_q;

  // STATUS COUNTERS
  logic [9:0]  step_timer_q;
  logic [7:0]  substep_cycles_q;
  logic [9:0]  step_cycles_q;
  logic [31:0] step_count_q;

  always_ff @(posedge step_clk) begin
    if (!rst_n || transfer) begin
      step_timer_q <= 10'd1;
    end else if (step_active_q) begin
      step_timer_q <= step_timer_q + 10'd1;
    end
  end

  always_ff @(posedge substep_clk) begin
    if (!rst_n) begin
      substep_cycles_q <= 8'd0;
    end else begin
      substep_cycles_q <= count_q + 8'd1;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      step_cycles_q <= 10'd0;
      step_count_q  <= 32'd0;
    end else begin
      step_cycles_q <= step_timer_q + 10'd1;
      step_count_q  <= step_count_q + 32'd1;
    end
  end

  assign substep_cycles = substep_cycles_q;
  assign step_cycles    = step_cycles_q;
  assign step_count     = step_count_q;

  // CHECKS
  // The checks start once this module's synchronized reset has been seen
  // low. From random register contents, as in the gate-level runs, that
  // reset is unknown until the synchronizer has passed it on.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // A word holds four rings and the SRAM has no write mask, so the write must
  // go to the other parity SRAM than the read in the same cycle.
  assert property (@(posedge clk) LATENCY % 2 == 1);

  // Every tile returns its results in the same cycles, LATENCY - 2 after the read.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    tout_valid == {RINGS{tout_expected_q}});

  // Each sweep write goes to the word read LATENCY cycles before.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(cmd_write_q && !cmd_init_q && !cmd_mesh_q)
    || ($past(cmd_read_q, LATENCY) && rotor_write_q == $past(rotor_read_q, LATENCY)
        && stator_write_q == $past(stator_read_q, LATENCY)));

  // No SRAM is read and written in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(cmd_read_q && cmd_write_q && (rotor_read_q[0] == rotor_write_q[0])));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(cmd_read_q && cmd_write_q && (stator_read_q[0] == stator_write_q[0])));

endmodule
