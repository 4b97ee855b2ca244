// Field-solver engine: ring tiles, mesh banks, sequencer, gap interpolator, sums and the AHB-Lite port.
module fse_top #(
  parameter int RINGS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [63:0]  cur_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int HALF = RINGS / 2;

  // Rotor rings fill banks 0 and 1, stator rings banks 2 and 3, four to a bank.
  function automatic int ring_bank(input int ring);
    return (ring < HALF) ? ring / 4 : 2 + (ring - HALF) / 4;
  endfunction

  function automatic int ring_slot(input int ring);
    return (ring < HALF) ? ring % 4 : (ring - HALF) % 4;
  endfunction

  function automatic int slot_ring(input int bank, input int slot);
    return (bank < 2) ? 4 * bank + slot : HALF + 4 * (bank - 2) + slot;
  endfunction

  function automatic bit slot_used(input int bank, input int slot);
    return 4 * (bank % 2) + slot < HALF;
  endfunction

  // COMPUTE RESET
  logic rst_sync_n;

  fse_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // REGISTER PORT
  logic        req_valid;
  logic        req_block;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        resp_done;
  logic [31:0] resp_rdata;
  logic        resp_err;

  fse_ahb_port #(
    .RINGS (RINGS)
  ) u_ahb_port (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .req_valid  (req_valid),
    .req_block  (req_block),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .resp_done  (resp_done),
    .resp_rdata (resp_rdata),
    .resp_err   (resp_err)
  );

  logic                   step_active;
  logic                   init_active;
  logic                   mesh_done;
  logic [7:0]             substep_cycles;
  logic [9:0]             step_cycles;
  logic [31:0]            step_count;
  logic                   run;
  logic                   hold;
  logic [2:0]             substeps;
  logic [15:0]            nu_init;
  logic [RINGS-1:0]       slot_rings;
  logic [5:0]             psi_shift;
  logic [5:0]             torque_shift;
  logic [255:0]           winding;
  logic                   init_start;
  logic [RINGS-1:0]       cfg_we;
  logic [6:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [RINGS-1:0][31:0] cfg_rdata;
  logic                   mesh_start;
  logic                   mesh_write;
  logic [6:0]             mesh_sector;
  logic [3:0]             mesh_hit;
  logic [1:0]             mesh_slot;
  logic [1:0]             mesh_field;
  logic [3:0][63:0]       mesh_cell;

  fse_regs #(
    .RINGS (RINGS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .resp_done      (resp_done),
    .resp_rdata     (resp_rdata),
    .resp_err       (resp_err),
    .step_active    (step_active),
    .init_active    (init_active),
    .res_valid      (res_valid),
    .substep_cycles (substep_cycles),
    .step_cycles    (step_cycles),
    .step_count     (step_count),
    .run            (run),
    .hold           (hold),
    .substeps       (substeps),
    .nu_init        (nu_init),
    .slot_rings     (slot_rings),
    .psi_shift      (psi_shift),
    .torque_shift   (torque_shift),
    .winding        (winding),
    .init_start     (init_start),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .mesh_start     (mesh_start),
    .mesh_write     (mesh_write),
    .mesh_sector    (mesh_sector),
    .mesh_hit       (mesh_hit),
    .mesh_slot      (mesh_slot),
    .mesh_field     (mesh_field),
    .mesh_done      (mesh_done),
    .mesh_cell      (mesh_cell)
  );

  // SEQUENCER
  logic             cmd_read;
  logic             cmd_first;
  logic             cmd_write;
  logic             cmd_init;
  logic             cmd_mesh;
  logic [6:0]       rotor_read_sector;
  logic [6:0]       rotor_write_sector;
  logic [6:0]       stator_read_sector;
  logic [6:0]       stator_write_sector;
  logic [6:0]       stator_start;
  logic [1:0]       rotor_phase;
  logic [1:0]       stator_phase;
  logic [15:0]      current_a;
  logic [15:0]      current_b;
  logic [15:0]      current_c;
  logic [8:0]       weight;
  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic [1:0]       term_phase_rotor;
  logic [1:0]       term_phase_stator;
  logic             result_load;
  logic [RINGS-1:0] tout_valid;

  fse_sequencer #(
    .RINGS (RINGS)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .cur_valid           (cur_valid),
    .cur_ready           (cur_ready),
    .cur_data            (cur_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .run                 (run),
    .hold                (hold),
    .substeps            (substeps),
    .winding             (winding),
    .request_block       (req_block),
    .init_start          (init_start),
    .mesh_start          (mesh_start),
    .mesh_sector         (mesh_sector),
    .mesh_write          (mesh_write),
    .step_active         (step_active),
    .init_active         (init_active),
    .mesh_done           (mesh_done),
    .substep_cycles      (substep_cycles),
    .step_cycles         (step_cycles),
    .step_count          (step_count),
    .cmd_read            (cmd_read),
    .cmd_first           (cmd_first),
    .cmd_write           (cmd_write),
    .cmd_init            (cmd_init),
    .cmd_mesh            (cmd_mesh),
    .rotor_read_sector   (rotor_read_sector),
    .rotor_write_sector  (rotor_write_sector),
    .stator_read_sector  (stator_read_sector),
    .stator_write_sector (stator_write_sector),
    .stator_start        (stator_start),
    .rotor_phase         (rotor_phase),
    .stator_phase        (stator_phase),
    .current_a           (current_a),
    .current_b           (current_b),
    .current_c           (current_c),
    .weight              (weight),
    .term_valid          (term_valid),
    .term_first          (term_first),
    .term_last           (term_last),
    .term_phase_rotor    (term_phase_rotor),
    .term_phase_stator   (term_phase_stator),
    .result_load         (result_load),
    .tout_valid          (tout_valid)
  );

  // BANKS
  logic [3:0]                bank_tin_valid;
  logic [3:0]                bank_tin_first;
  logic [3:0]                bank_tin_last;
  logic [3:0][6:0]           bank_tin_start;
  logic [3:0][3:0][23:0]     bank_own_a;
  logic [3:0][3:0][15:0]     bank_own_nu;
  logic [3:0][3:0][23:0]     bank_radial_a;
  logic [3:0][3:0][15:0]     bank_radial_nu;
  logic [3:0][15:0]          bank_current;
  logic [3:0][3:0]           bank_tout_valid;
  logic [3:0][3:0][63:0]     bank_tout_cell;
  logic [3:0][3:0][23:0]     bank_read_a;
  logic [3:0][3:0][23:0]     bank_delay_a;
  logic [3:0]                bank_delay_end;
  logic [3:0]                bank_delay_valid;
  logic [3:0]                bank_delay_first;
  logic [RINGS-1:0][159:0]   tout_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit STATOR = (bank >= 2);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      if (slot_used(bank, slot)) begin : g_used
        assign bank_tout_valid[bank][slot] = tout_valid[slot_ring(bank, slot)];
        assign bank_tout_cell[bank][slot]  = tout_data[slot_ring(bank, slot)][63:0];
      end else begin : g_unused
        assign bank_tout_valid[bank][slot] = 1'b0;
        assign bank_tout_cell[bank][slot]  = 64'd0;
      end
    end

    fse_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .cmd_read     (cmd_read),
      .cmd_first    (cmd_first),
      .cmd_write    (cmd_write),
      .cmd_init     (cmd_init),
      .cmd_mesh     (cmd_mesh),
      .read_sector  (STATOR ? stator_read_sector : rotor_read_sector),
      .write_sector (STATOR ? stator_write_sector : rotor_write_sector),
      .start_sector (STATOR ? stator_start : 7'd0),
      .phase        (STATOR ? stator_phase : rotor_phase),
      .current_a    (current_a),
      .current_b    (current_b),
      .current_c    (current_c),
      .nu_init      (nu_init),
      .mesh_load    (mesh_start),
      .mesh_hit     (mesh_hit[bank]),
      .mesh_slot    (mesh_slot),
      .mesh_field   (mesh_field),
      .mesh_wdata   (req_wdata[27:0]),
      .mesh_cell    (mesh_cell[bank]),
      .tin_valid    (bank_tin_valid[bank]),
      .tin_first    (bank_tin_first[bank]),
      .tin_last     (bank_tin_last[bank]),
      .tin_start    (bank_tin_start[bank]),
      .own_a        (bank_own_a[bank]),
      .own_nu       (bank_own_nu[bank]),
      .radial_a     (bank_radial_a[bank]),
      .radial_nu    (bank_radial_nu[bank]),
      .current      (bank_current[bank]),
      .tout_valid   (bank_tout_valid[bank]),
      .tout_cell    (bank_tout_cell[bank]),
      .read_a       (bank_read_a[bank]),
      .delay_a      (bank_delay_a[bank]),
      .delay_end    (bank_delay_end[bank]),
      .delay_valid  (bank_delay_valid[bank]),
      .delay_first  (bank_delay_first[bank])
    );
  end

  // GAP INTERPOLATOR
  localparam int ROTOR_GAP       = HALF - 1;
  localparam int STATOR_GAP      = HALF;
  localparam int ROTOR_GAP_BANK  = ring_bank(ROTOR_GAP);
  localparam int ROTOR_GAP_SLOT  = ring_slot(ROTOR_GAP);
  localparam int STATOR_GAP_BANK = ring_bank(STATOR_GAP);
  localparam int STATOR_GAP_SLOT = ring_slot(STATOR_GAP);

  logic [23:0] rotor_outer_a;
  logic [23:0] stator_inner_a;

  fse_gap_interpolator u_gap_interpolator (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .weight         (weight),
    .delay_end      (bank_delay_end[STATOR_GAP_BANK]),
    .delay_valid    (bank_delay_valid[STATOR_GAP_BANK]),
    .delay_first    (bank_delay_first[STATOR_GAP_BANK]),
    .stator_read_a  (bank_read_a[STATOR_GAP_BANK][STATOR_GAP_SLOT]),
    .stator_delay_a (bank_delay_a[STATOR_GAP_BANK][STATOR_GAP_SLOT]),
    .rotor_delay1_a (bank_delay_a[ROTOR_GAP_BANK][ROTOR_GAP_SLOT]),
    .rotor_delay2_a (bank_own_a[ROTOR_GAP_BANK][ROTOR_GAP_SLOT]),
    .rotor_outer_a  (rotor_outer_a),
    .stator_inner_a (stator_inner_a)
  );

  // TILES
  logic [RINGS-1:0][3:0]  tile_scan_in;
  logic [RINGS-1:0][3:0]  tile_scan_out;
  logic [RINGS-1:0][46:0] flux;

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    localparam int BANK = ring_bank(ring);
    localparam int SLOT = ring_slot(ring);

    logic [23:0]  inner_a;
    logic [15:0]  inner_nu;
    logic [23:0]  outer_a;
    logic [15:0]  current;
    logic [119:0] tin_data;

    if (ring == 0) begin : g_shaft
      assign inner_a  = 24'd0;
      assign inner_nu = bank_radial_nu[BANK][SLOT];
    end else if (ring == STATOR_GAP) begin : g_stator_gap
      assign inner_a  = stator_inner_a;
      assign inner_nu = 16'h8000;
    end else begin : g_inner
      assign inner_a  = bank_radial_a[ring_bank(ring - 1)][ring_slot(ring - 1)];
      assign inner_nu = bank_radial_nu[ring_bank(ring - 1)][ring_slot(ring - 1)];
    end

    if (ring == RINGS - 1) begin : g_frame
      assign outer_a = 24'd0;
    end else if (ring == ROTOR_GAP) begin : g_rotor_gap
      assign outer_a = rotor_outer_a;
    end else begin : g_outer
      assign outer_a = bank_radial_a[ring_bank(ring + 1)][ring_slot(ring + 1)];
    end

    assign current  = slot_rings[ring] ? bank_current[BANK] : 16'd0;
    assign tin_data = {current, inner_nu, bank_own_nu[BANK][SLOT], outer_a, bank_own_a[BANK][SLOT], inner_a};

    // Scan chains run ring by ring from the shaft outward and from the frame
    // inward, so that both leave their column at its south tile, next to the
    // scan_out pins.
    if (ring == 0 || ring == RINGS - 1) begin : g_chain_head
      assign tile_scan_in[ring] = (ring == 0) ? scan_in[3:0] : scan_in[7:4];
    end else if (ring < STATOR_GAP) begin : g_chain_rotor
      assign tile_scan_in[ring] = tile_scan_out[ring - 1];
    end else begin : g_chain_stator
      assign tile_scan_in[ring] = tile_scan_out[ring + 1];
    end

    fse_tile u_tile (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .tin_valid  (bank_tin_valid[BANK]),
      .tin_first  (bank_tin_first[BANK]),
      .tin_last   (bank_tin_last[BANK]),
      .tin_start  (bank_tin_start[BANK]),
      .tin_data   (tin_data),
      .tout_valid (tout_valid[ring]),
      .tout_data  (tout_data[ring]),
      .cfg_we     (cfg_we[ring]),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_rdata  (cfg_rdata[ring]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (tile_scan_in[ring]),
      .scan_out   (tile_scan_out[ring])
    );

    assign flux[ring] = tout_data[ring][110:64];
  end

  // The flow stitches the top's own flops into chains 8 to 11.
  assign scan_out[3:0]  = tile_scan_out[ROTOR_GAP];
  assign scan_out[7:4]  = tile_scan_out[STATOR_GAP];
  assign scan_out[11:8] = 4'd0;

  // SUMS
  fse_sums #(
    .RINGS (RINGS)
  ) u_sums (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .flux         (flux),
    .torque       (tout_data[ROTOR_GAP][159:111]),
    .term_valid   (term_valid),
    .term_first   (term_first),
    .term_last    (term_last),
    .phase_rotor  (term_phase_rotor),
    .phase_stator (term_phase_stator),
    .slot_rings   (slot_rings),
    .psi_shift    (psi_shift),
    .torque_shift (torque_shift),
    .result_load  (result_load),
    .result       (res_data)
  );

endmodule
