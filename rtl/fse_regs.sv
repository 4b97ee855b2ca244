// Compute-clock registers: control, tables, tile configuration bus and the mesh window.
module fse_regs #(
  parameter int RINGS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Request from the register crossing, held until answered
  input  logic                   req_valid,
  input  logic [15:2]            req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   resp_done,
  output logic [31:0]            resp_rdata,
  output logic                   resp_err,

  input  logic                   step_active,
  input  logic                   init_active,
  input  logic                   res_valid,
  input  logic [7:0]             substep_cycles,
  input  logic [9:0]             step_cycles,
  input  logic [31:0]            step_count,

  output logic                   run,
  output logic                   hold,
  output logic [2:0]             substeps,
  output logic [15:0]            nu_init,
  output logic [RINGS-1:0]       slot_rings,
  output logic [5:0]             psi_shift,
  output logic [5:0]             torque_shift,
  output logic [255:0]           winding,
  output logic                   init_start,

  output logic [RINGS-1:0]       cfg_we,
  output logic [6:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [RINGS-1:0][31:0] cfg_rdata,

  output logic                   mesh_start,
  output logic                   mesh_write,
  output logic [6:0]             mesh_sector,
  output logic [3:0]             mesh_hit,
  output logic [1:0]             mesh_slot,
  output logic [1:0]             mesh_field,
  input  logic                   mesh_done,
  input  logic [3:0][63:0]       mesh_cell
);

  localparam int HALF = RINGS / 2;

  // ADDRESS DECODE
  localparam logic [3:0] INDEX_STATUS         = 4'd1;
  localparam logic [3:0] INDEX_CTRL           = 4'd2;
  localparam logic [3:0] INDEX_SUBSTEPS       = 4'd3;
  localparam logic [3:0] INDEX_SUBSTEP_CYCLES = 4'd4;
  localparam logic [3:0] INDEX_STEP_CYCLES    = 4'd5;
  localparam logic [3:0] INDEX_NU_INIT        = 4'd6;
  localparam logic [3:0] INDEX_SLOT_RINGS     = 4'd7;
  localparam logic [3:0] INDEX_PSI_SHIFT      = 4'd8;
  localparam logic [3:0] INDEX_TORQUE_SHIFT   = 4'd9;
  localparam logic [3:0] INDEX_STEP_COUNT     = 4'd10;

  logic       is_base;
  logic       is_winding;
  logic       is_tile;
  logic       is_bcast;
  logic       is_mesh;
  logic [3:0] base_index;
  logic [6:0] table_index;
  logic [3:0] tile_ring;
  logic [3:0] mesh_ring;
  logic       is_held;
  logic       substeps_bad;
  logic       busy;

  assign is_base     = (req_addr[15:6] == 10'd0);
  assign is_winding  = (req_addr[15:9] == 7'b0000_010);
  assign is_tile     = (req_addr[15:13] == 3'b001);
  assign is_bcast    = (req_addr[15:9] == 7'b0100_000);
  assign is_mesh     = req_addr[15];
  assign base_index  = req_addr[5:2];
  assign table_index = req_addr[8:2];
  assign tile_ring   = req_addr[12:9];
  assign mesh_ring   = req_addr[14:11];

  // Writes that would change a step in flight wait until it ends.
  always_comb begin
    is_held = is_tile | is_bcast | is_winding;
    if (is_base) begin
      case (base_index)
        INDEX_CTRL:         is_held = req_wdata[2];
        INDEX_SUBSTEPS:     is_held = 1'b1;
        INDEX_NU_INIT:      is_held = 1'b1;
        INDEX_SLOT_RINGS:   is_held = 1'b1;
        INDEX_PSI_SHIFT:    is_held = 1'b1;
        INDEX_TORQUE_SHIFT: is_held = 1'b1;
        default:            is_held = 1'b0;
      endcase
    end
    is_held = is_held & req_write;
  end

  assign substeps_bad = req_write & is_base & (base_index == INDEX_SUBSTEPS)
                      & ((req_wdata[31:3] != 29'd0) | (req_wdata[2:0] == 3'd0) | (req_wdata[2:0] == 3'd7));
  assign busy         = step_active | init_active;

  // MESH ADDRESS
  // Ring r sits in bank r/4 of its side, at slot r%4.
  logic [1:0] mesh_bank;
  logic [3:0] side_ring;
  logic [3:0] mesh_hit_d;
  logic [1:0] mesh_slot_d;
  logic [1:0] mesh_field_d;
  logic [6:0] mesh_sector_d;
  logic       mesh_write_d;

  assign side_ring     = (mesh_ring < 4'(HALF)) ? mesh_ring : mesh_ring - 4'(HALF);
  assign mesh_bank     = {mesh_ring >= 4'(HALF), side_ring[2]};
  assign mesh_slot_d   = side_ring[1:0];
  assign mesh_sector_d = req_addr[10:4];
  assign mesh_field_d  = req_addr[3:2];
  assign mesh_write_d  = req_write & (mesh_field_d != 2'd3);

  for (genvar bank = 0; bank < 4; bank++) begin : g_hit
    assign mesh_hit_d[bank] = (mesh_bank == 2'(bank));
  end

  // REQUEST STATE
  // Every answer leaves from registers, one cycle after it is decided, and
  // ANSWER waits that cycle out so that the request is not taken again.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HELD,
    STATE_READ,
    STATE_TILE_READ,
    STATE_MESH,
    STATE_ANSWER
  } state_t;

  state_t     state_q;
  state_t     state_d;
  logic [1:0] wait_q;
  logic       request_start;
  logic       answer;
  logic       answer_err;
  logic       write_now;
  logic       tile_read_start;
  logic       mesh_go;

  assign request_start = (state_q == STATE_IDLE) & req_valid;

  always_comb begin
    state_d         = state_q;
    answer          = 1'b0;
    answer_err      = 1'b0;
    write_now       = 1'b0;
    tile_read_start = 1'b0;
    mesh_go         = 1'b0;
    case (state_q)
      STATE_IDLE: begin
        if (req_valid) begin
          if (substeps_bad || (is_mesh && busy)) begin
            answer     = 1'b1;
            answer_err = 1'b1;
            state_d    = STATE_ANSWER;
          end else if (is_held && busy) begin
            state_d = STATE_HELD;
          end else if (is_mesh) begin
            mesh_go = 1'b1;
            state_d = STATE_MESH;
          end else if (is_tile && !req_write) begin
            tile_read_start = 1'b1;
            state_d         = STATE_TILE_READ;
          end else if (!req_write) begin
            state_d = STATE_READ;
          end else begin
            write_now = 1'b1;
            answer    = 1'b1;
            state_d   = STATE_ANSWER;
          end
        end
      end
      STATE_HELD: begin
        if (!req_valid) begin
          state_d = STATE_IDLE;
        end else if (!busy) begin
          write_now = 1'b1;
          answer    = 1'b1;
          state_d   = STATE_ANSWER;
        end
      end
      STATE_READ: begin
        if (!req_valid) begin
          state_d = STATE_IDLE;
        end else begin
          answer  = 1'b1;
          state_d = STATE_ANSWER;
        end
      end
      STATE_TILE_READ: begin
        if (!req_valid) begin
          state_d = STATE_IDLE;
        end else if (wait_q == 2'd3) begin
          answer  = 1'b1;
          state_d = STATE_ANSWER;
        end
      end
      STATE_MESH: begin
        // The SRAM operation always completes, even when the request is withdrawn.
        if (mesh_done) begin
          answer  = req_valid;
          state_d = STATE_ANSWER;
        end
      end
      // ANSWER
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      wait_q  <= 2'd0;
    end else begin
      state_q <= state_d;
      wait_q  <= tile_read_start ? 2'd0 : wait_q + 2'd1;
    end
  end

  // REQUEST REGISTERS
  // The read selects and the mesh command are taken from the address once, as
  // the request starts. The tile and bank ends of the read mux and the banks
  // then see only register outputs, because they sit across the die.
  logic             request_clk;
  logic [RINGS-1:0] read_tile_q;
  logic             read_tile_any_q;
  logic             read_mesh_q;
  logic             read_winding_q;
  logic             read_base_q;
  logic [3:0]       mesh_hit_q;
  logic [1:0]       mesh_slot_q;
  logic [1:0]       mesh_field_q;
  logic [6:0]       mesh_sector_q;
  logic             mesh_write_q;
  logic             mesh_start_q;

  fse_clock_gate u_gate_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_start),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      read_tile_q    <= '0;
      read_tile_any_q <= 1'b0;
      read_mesh_q    <= 1'b0;
      read_winding_q <= 1'b0;
      read_base_q    <= 1'b0;
      mesh_hit_q     <= 4'd0;
      mesh_slot_q    <= 2'd0;
      mesh_field_q   <= 2'd0;
      mesh_sector_q  <= 7'd0;
      mesh_write_q   <= 1'b0;
    end else begin
      for (int ring = 0; ring < RINGS; ring++) begin
        read_tile_q[ring] <= ~req_write & is_tile & (tile_ring == 4'(ring));
      end
      read_tile_any_q <= ~req_write & is_tile;
      read_mesh_q    <= ~req_write & is_mesh;
      read_winding_q <= ~req_write & is_winding;
      read_base_q    <= ~req_write & is_base;
      mesh_hit_q     <= mesh_hit_d;
      mesh_slot_q    <= mesh_slot_d;
      mesh_field_q   <= mesh_field_d;
      mesh_sector_q  <= mesh_sector_d;
      mesh_write_q   <= mesh_write_d;
    end
  end

  // The banks load their own copy of the mesh command on this strobe, a cycle
  // before the sequencer starts the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_start_q <= 1'b0;
    end else begin
      mesh_start_q <= mesh_go;
    end
  end

  assign mesh_start  = mesh_start_q;
  assign mesh_hit    = mesh_hit_q;
  assign mesh_slot   = mesh_slot_q;
  assign mesh_field  = mesh_field_q;
  assign mesh_sector = mesh_sector_q;
  assign mesh_write  = mesh_write_q;

  // CONTROL REGISTERS
  logic write_ctrl;
  logic write_substeps;
  logic write_nu_init;
  logic write_slot_rings;
  logic write_psi_shift;
  logic write_torque_shift;

  assign write_ctrl         = write_now & is_base & (base_index == INDEX_CTRL);
  assign write_substeps     = write_now & is_base & (base_index == INDEX_SUBSTEPS);
  assign write_nu_init      = write_now & is_base & (base_index == INDEX_NU_INIT);
  assign write_slot_rings   = write_now & is_base & (base_index == INDEX_SLOT_RINGS);
  assign write_psi_shift    = write_now & is_base & (base_index == INDEX_PSI_SHIFT);
  assign write_torque_shift = write_now & is_base & (base_index == INDEX_TORQUE_SHIFT);
  assign init_start         = write_ctrl & req_wdata[2];

  logic ctrl_clk;
  logic substeps_clk;
  logic nu_init_clk;
  logic slot_rings_clk;
  logic shift_clk;

  fse_clock_gate u_gate_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_ctrl),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (ctrl_clk)
  );

  fse_clock_gate u_gate_substeps (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_substeps),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (substeps_clk)
  );

  fse_clock_gate u_gate_nu_init (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_nu_init),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (nu_init_clk)
  );

  fse_clock_gate u_gate_slot_rings (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_slot_rings),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (slot_rings_clk)
  );

  fse_clock_gate u_gate_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_psi_shift | write_torque_shift),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  logic             run_q;
  logic             hold_q;
  logic [2:0]       substeps_q;
  logic [15:0]      nu_init_q;
  logic [RINGS-1:0] slot_rings_q;
  logic [5:0]       psi_shift_q;
  logic [5:0]       torque_shift_q;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      run_q  <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      run_q  <= req_wdata[0];
      hold_q <= req_wdata[1];
    end
  end

  always_ff @(posedge substeps_clk) begin
    if (!rst_n) begin
      substeps_q <= 3'd6;
    end else begin
      substeps_q <= req_wdata[2:0];
    end
  end

  always_ff @(posedge nu_init_clk) begin
    if (!rst_n) begin
      nu_init_q <= 16'h8000;
    end else begin
      nu_init_q <= req_wdata[15:0];
    end
  end

  always_ff @(posedge slot_rings_clk) begin
    if (!rst_n) begin
      slot_rings_q <= '0;
    end else begin
      slot_rings_q <= req_wdata[RINGS-1:0];
    end
  end

  // Both shifts share a gate; the one not written reloads its own value.
  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      psi_shift_q    <= 6'd0;
      torque_shift_q <= 6'd0;
    end else begin
      psi_shift_q    <= write_psi_shift ? req_wdata[5:0] : psi_shift_q;
      torque_shift_q <= write_torque_shift ? req_wdata[5:0] : torque_shift_q;
    end
  end

  assign run          = run_q;
  assign hold         = hold_q;
  assign substeps     = substeps_q;
  assign nu_init      = nu_init_q;
  assign slot_rings   = slot_rings_q;
  assign psi_shift    = psi_shift_q;
  assign torque_shift = torque_shift_q;

  // WINDING TABLE
  logic [127:0][1:0] winding_q;

  for (genvar sector = 0; sector < 128; sector++) begin : g_winding
    logic       entry_clk;
    logic [1:0] entry_q;

    fse_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_now & is_winding & (table_index == 7'(sector))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= 2'd0;
      end else begin
        entry_q <= req_wdata[1:0];
      end
    end

    assign winding_q[sector] = entry_q;
  end

  assign winding = winding_q;

  // TILE CONFIGURATION BUS
  logic             cfg_load;
  logic             cfg_clk;
  logic [RINGS-1:0] cfg_we_d;
  logic [RINGS-1:0] cfg_we_q;
  logic [6:0]       cfg_addr_q;
  logic [31:0]      cfg_wdata_q;

  assign cfg_load = tile_read_start | (write_now & (is_tile | is_bcast));

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_cfg_we
    assign cfg_we_d[ring] = write_now & (is_bcast | (is_tile & (tile_ring == 4'(ring))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we_q <= '0;
    end else begin
      cfg_we_q <= cfg_we_d;
    end
  end

  fse_clock_gate u_gate_cfg (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q  <= table_index;
    cfg_wdata_q <= req_wdata;
  end

  assign cfg_we    = cfg_we_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // READ DATA
  logic        idle;
  logic        hold_active;
  logic [31:0] base_rdata;
  logic [31:0] tile_rdata;
  logic [63:0] mesh_value;
  logic [31:0] mesh_rdata;
  logic [31:0] read_data;

  assign idle        = ~step_active & ~init_active;
  assign hold_active = hold_q & ~step_active;

  always_comb begin
    case (base_index)
      INDEX_STATUS:         base_rdata = {27'd0, step_active, res_valid, hold_active, init_active, idle};
      INDEX_CTRL:           base_rdata = {29'd0, init_active, hold_q, run_q};
      INDEX_SUBSTEPS:       base_rdata = {29'd0, substeps_q};
      INDEX_SUBSTEP_CYCLES: base_rdata = {24'd0, substep_cycles};
      INDEX_STEP_CYCLES:    base_rdata = {22'd0, step_cycles};
      INDEX_NU_INIT:        base_rdata = {16'd0, nu_init_q};
      INDEX_SLOT_RINGS:     base_rdata = 32'(slot_rings_q);
      INDEX_PSI_SHIFT:      base_rdata = {26'd0, psi_shift_q};
      INDEX_TORQUE_SHIFT:   base_rdata = {26'd0, torque_shift_q};
      INDEX_STEP_COUNT:     base_rdata = step_count;
      default:              base_rdata = 32'd0;
    endcase
  end

  // Tile and bank words are selected by and-or with the one-hot selects.
  // Each tile column's word is registered beside its tiles, and the answer
  // waits a cycle for it, because the select across the die missed the
  // period in one cycle.
  logic [1:0][31:0] column_rdata_d;
  logic [1:0][31:0] column_rdata_q;

  always_comb begin
    column_rdata_d = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      column_rdata_d[ring / HALF] = column_rdata_d[ring / HALF] | (cfg_rdata[ring] & {32{read_tile_q[ring]}});
    end
  end

  always_ff @(posedge clk) begin
    column_rdata_q <= column_rdata_d;
  end

  assign tile_rdata = (column_rdata_q[0] | column_rdata_q[1]) & {32{read_tile_any_q}};

  always_comb begin
    mesh_value = 64'd0;
    for (int bank = 0; bank < 4; bank++) begin
      mesh_value = mesh_value | (mesh_cell[bank] & {64{mesh_hit_q[bank]}});
    end
  end

  always_comb begin
    case (mesh_field_q)
      2'd0:    mesh_rdata = {{8{mesh_value[23]}}, mesh_value[23:0]};
      2'd1:    mesh_rdata = {16'd0, mesh_value[39:24]};
      2'd2:    mesh_rdata = {{4{mesh_value[63]}}, mesh_value[63:52], {4{mesh_value[51]}}, mesh_value[51:40]};
      default: mesh_rdata = 32'd0;
    endcase
  end

  assign read_data = tile_rdata
                   | (mesh_rdata & {32{read_mesh_q}})
                   | ({30'd0, winding_q[table_index]} & {32{read_winding_q}})
                   | (base_rdata & {32{read_base_q}});

  // RESPONSE REGISTERS
  logic        resp_done_q;
  logic        resp_err_q;
  logic        answer_clk;
  logic [31:0] resp_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_done_q <= 1'b0;
      resp_err_q  <= 1'b0;
    end else begin
      resp_done_q <= answer;
      resp_err_q  <= answer_err;
    end
  end

  fse_clock_gate u_gate_answer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (answer),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  // A write or an error is answered with zero data.
  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      resp_rdata_q <= 32'd0;
    end else begin
      resp_rdata_q <= (req_write | answer_err) ? 32'd0 : read_data;
    end
  end

  assign resp_done  = resp_done_q;
  assign resp_err   = resp_err_q;
  assign resp_rdata = resp_rdata_q;

endmodule
