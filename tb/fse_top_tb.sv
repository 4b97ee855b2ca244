`timescale 1ns/1ps

module fse_top_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR             = 16'h0000;
  localparam logic [15:0] STATUS_ADDR         = 16'h0004;
  localparam logic [15:0] CTRL_ADDR           = 16'h0008;
  localparam logic [15:0] SUBSTEPS_ADDR       = 16'h000C;
  localparam logic [15:0] SUBSTEP_CYCLES_ADDR = 16'h0010;
  localparam logic [15:0] STEP_CYCLES_ADDR    = 16'h0014;
  localparam logic [15:0] NU_INIT_ADDR        = 16'h0018;
  localparam logic [15:0] SLOT_RINGS_ADDR     = 16'h001C;
  localparam logic [15:0] PSI_SHIFT_ADDR      = 16'h0020;
  localparam logic [15:0] TORQUE_SHIFT_ADDR   = 16'h0024;
  localparam logic [15:0] STEP_COUNT_ADDR     = 16'h0028;
  localparam logic [15:0] WINDING_BASE        = 16'h0400;
  localparam logic [15:0] TILE_BASE           = 16'h2000;
  localparam logic [15:0] BCAST_BASE          = 16'h4000;
  localparam logic [15:0] MESH_BASE           = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4653_4501;

  localparam logic [31:0] ST_IDLE   = 32'h01;
  localparam logic [31:0] ST_INIT   = 32'h02;
  localparam logic [31:0] ST_HOLD   = 32'h04;
  localparam logic [31:0] ST_RESULT = 32'h08;
  localparam logic [31:0] ST_STEP   = 32'h10;

  localparam int TILE_RING = 7;           // ring of the tile instance that the tile level is judged on
  localparam int SUBSTEP_LENGTH = 147;
  localparam int STEP_MARGIN = 8;
  localparam int LONGEST_STEP = 6 * SUBSTEP_LENGTH + STEP_MARGIN;
  localparam int RST_N_WIDTH = 8;         // minimum reset widths, in cycles of each reset's own clock
  localparam int HRESETN_WIDTH = 4;
  localparam int PROMPT_WAITS = 24;       // wait states allowed for an access that is not held
  localparam int HUNG_WAITS = 4000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] DROPPED = 2'd2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  localparam int SETUP_MAX = 16384;
  localparam int STEP_MAX = 256;
  localparam int MID_MAX = 1024;
  localparam int RESPONSE_SLOTS = 8192;
  localparam int ZERO_WORD = STEP_MAX - 1;   // zero currents, for steps on a mesh just cleared by INIT
  localparam int INIT_CYCLES = 128;

  // CLOCKS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk edges stay clear of clk edges
  initial begin
    #0.713;
    forever #1.25 hclk = ~hclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = WORD;
  logic [2:0]   hburst = 3'b000;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire [31:0]   hrdata;
  wire          hresp;
  logic         cur_valid = 1'b0;
  wire          cur_ready;
  logic [63:0]  cur_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire [127:0]  res_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  wire [11:0]   scan_out;

  assign hready = hreadyout;

  fse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_data  (cur_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // REPORTING
  string test_name = "";
  int errors = 0;
  int repeats [0:63];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < 64; i++)
      repeats[i] = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %t: %s", test_name, $realtime, message);
  endtask

  // Per-cycle checks print their first few hits only, so a broken output does not flood the log.
  task automatic fail_cycle(input int check, input string message);
    errors++;
    repeats[check]++;
    if (repeats[check] <= 10)
      $display("BENCH FAIL %s at %t: %s", test_name, $realtime, message);
    if (repeats[check] == 10)
      $display("BENCH FAIL %s: check %0d repeats, further hits counted only", test_name, check);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // CASE DATA
  string case_dir;
  logic [31:0]  params      [0:5];
  logic [47:0]  setup_words [0:SETUP_MAX-1];
  logic [63:0]  cur_words   [0:STEP_MAX-1];
  logic [127:0] res_words   [0:STEP_MAX-1];
  logic [47:0]  mid_words   [0:MID_MAX-1];
  logic [63:0]  mesh_words  [0:2047];
  int n_setup = 0;
  int n_steps = 0;
  int n_mid = 0;
  int mid_step = 0;
  int check_mesh = 0;
  int rings = 12;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_file(input string name);
    if (!file_exists({case_dir, name}))
      fatal($sformatf("missing case file %s%s", case_dir, name));
  endtask

  task automatic load_case();
    string cases_root;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    case_dir = {cases_root, "/", test_name, "/"};
    load_file("params.hex");
    $readmemh({case_dir, "params.hex"}, params);
    n_setup = params[0];
    n_steps = params[1];
    n_mid = params[2];
    mid_step = params[3];
    check_mesh = params[4];
    rings = params[5];
    if (n_setup < 1 || n_setup > SETUP_MAX || n_steps < 1 || n_steps > STEP_MAX || n_mid > MID_MAX)
      fatal($sformatf("case sizes out of range: %0d setup, %0d steps, %0d mid", n_setup, n_steps, n_mid));
    if (rings < 12 || rings > 16 || rings % 2 != 0)
      fatal($sformatf("case gives RINGS = %0d", rings));
    load_file("setup.hex");
    $readmemh({case_dir, "setup.hex"}, setup_words);
    load_file("cur.hex");
    $readmemh({case_dir, "cur.hex"}, cur_words);
    load_file("res.hex");
    $readmemh({case_dir, "res.hex"}, res_words);
    if (n_mid > 0) begin
      load_file("mid.hex");
      $readmemh({case_dir, "mid.hex"}, mid_words);
    end
    if (check_mesh != 0) begin
      load_file("mesh.hex");
      $readmemh({case_dir, "mesh.hex"}, mesh_words);
    end
    $display("case %s: %0d setup writes, %0d steps, %0d mid-step writes at step %0d, mesh check %0d, RINGS %0d",
             test_name, n_setup, n_steps, n_mid, mid_step, check_mesh, rings);
  endtask

  // SHADOW REGISTERS
  logic [1:0]  ctrl_shadow = 2'b00;      // RUN, HOLD
  int          ctrl_writes_open = 0;
  int          substeps_shadow = 6;
  logic [31:0] nu_init_shadow = 32'h8000;
  logic [31:0] slot_shadow = '0;
  logic [31:0] psi_shadow = '0;
  logic [31:0] torque_shadow = '0;
  logic [1:0]  winding_shadow [0:127];
  logic [31:0] tile_shadow [0:15][0:127];
  bit          tile_known [0:15][0:127];
  bit          winding_written [0:127];
  bit          tile_written [0:15][0:127];

  function automatic logic [31:0] tile_mask(input int word);
    if (word < 'h28)
      return 32'hFFFF_FFFF;
    if (word <= 'h2C)
      return 32'h0000_FFFF;
    if (word <= 'h2E)
      return 32'h0000_000F;
    if (word == 'h2F)
      return 32'h007F_FFFF;
    if (word == 'h30)
      return 32'h0000_0003;
    return 32'h0;
  endfunction

  function automatic logic [31:0] slot_mask();
    return (32'h1 << rings) - 32'h1;
  endfunction

  function automatic bit is_tile(input logic [15:0] addr);
    return addr >= TILE_BASE && addr < BCAST_BASE;
  endfunction

  function automatic bit is_bcast(input logic [15:0] addr);
    return addr >= BCAST_BASE && addr < BCAST_BASE + 16'h0200;
  endfunction

  function automatic bit is_winding(input logic [15:0] addr);
    return addr >= WINDING_BASE && addr < WINDING_BASE + 16'h0200;
  endfunction

  // Writes that the engine holds in wait states while a step or INIT is in flight
  function automatic bit is_held(input logic [15:0] addr, input logic write, input logic [31:0] data);
    if (!write)
      return 1'b0;
    if (is_tile(addr) || is_bcast(addr) || is_winding(addr))
      return 1'b1;
    if (addr == SUBSTEPS_ADDR || addr == NU_INIT_ADDR || addr == SLOT_RINGS_ADDR)
      return 1'b1;
    if (addr == PSI_SHIFT_ADDR || addr == TORQUE_SHIFT_ADDR)
      return 1'b1;
    return addr == CTRL_ADDR && data[2];
  endfunction

  task automatic shadow_reset_clk_domain();
    ctrl_shadow = 2'b00;
    substeps_shadow = 6;
    nu_init_shadow = 32'h8000;
    slot_shadow = '0;
    psi_shadow = '0;
    torque_shadow = '0;
    for (int s = 0; s < 128; s++) begin
      winding_shadow[s] = 2'b00;
      winding_written[s] = 1'b0;
    end
    for (int r = 0; r < 16; r++)
      for (int a = 0; a < 128; a++) begin
        tile_shadow[r][a] = '0;
        tile_known[r][a] = a >= 'h28;
        tile_written[r][a] = 1'b0;
      end
  endtask

  task automatic shadow_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == CTRL_ADDR)
      ctrl_shadow = data[1:0];
    else if (addr == SUBSTEPS_ADDR)
      substeps_shadow = int'(data[2:0]);
    else if (addr == NU_INIT_ADDR)
      nu_init_shadow = data & 32'hFFFF;
    else if (addr == SLOT_RINGS_ADDR)
      slot_shadow = data & slot_mask();
    else if (addr == PSI_SHIFT_ADDR)
      psi_shadow = data & 32'h3F;
    else if (addr == TORQUE_SHIFT_ADDR)
      torque_shadow = data & 32'h3F;
    else if (is_winding(addr)) begin
      winding_shadow[(addr - WINDING_BASE) >> 2] = data[1:0];
      winding_written[(addr - WINDING_BASE) >> 2] = 1'b1;
    end
    else if (is_tile(addr)) begin
      int r;
      int a;
      r = (addr - TILE_BASE) >> 9;
      a = (addr >> 2) & 'h7F;
      tile_shadow[r][a] = data & tile_mask(a);
      tile_known[r][a] = 1'b1;
      tile_written[r][a] = 1'b1;
    end
    else if (is_bcast(addr)) begin
      int a;
      a = (addr >> 2) & 'h7F;
      for (int r = 0; r < 16; r++) begin
        tile_shadow[r][a] = data & tile_mask(a);
        tile_known[r][a] = 1'b1;
        tile_written[r][a] = 1'b1;
      end
    end
  endtask

  // STREAM STATE
  int          clk_count = 0;
  bit          stream_checks = 1'b0;
  int          reset_low_edges = 0;
  int          release_edges = 0;
  bit          in_flight = 1'b0;
  bit          result_waiting = 1'b0;
  int          transfer_edge = 0;
  int          step_index = 0;
  int          step_substeps = 6;
  logic [127:0] held_result = '0;
  int          n_transfers = 0;
  int          n_results = 0;
  int          n_taken = 0;
  int          n_lost = 0;          // results dropped by rst_n
  int          steps_since_reset = 0;
  int          last_step_cycles = 0;
  int          longest_step_cycles = 0;
  realtime     result_time = 0.0;
  int          init_guard = 0;

  // current stream driver
  int          cur_queue [$];
  int          cur_gap_queue [$];
  bit          cur_busy = 1'b0;
  int          cur_index = 0;
  bit          cur_next = 1'b0;
  int          cur_next_index = 0;
  int          cur_gap = 0;
  bit          cur_pause = 1'b0;

  // result stream driver: 0 always ready, 1 random stalls, 2 held low
  int          ready_mode = 0;
  int          ready_low_run = 0;

  logic [31:0] lfsr = 32'h1F2E_3D4C;

  task automatic next_random(output logic [31:0] value);
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    value = lfsr;
  endtask

  task automatic check_result(input logic [127:0] seen);
    logic [127:0] expected;
    string fields;
    expected = res_words[step_index];
    if (seen !== expected) begin
      fields = "";
      if (seen[31:0] !== expected[31:0])
        fields = {fields, " psi_a"};
      if (seen[63:32] !== expected[63:32])
        fields = {fields, " psi_b"};
      if (seen[95:64] !== expected[95:64])
        fields = {fields, " psi_c"};
      if (seen[127:96] !== expected[127:96])
        fields = {fields, " T"};
      fail($sformatf("step %0d result differs in%s: expected T %h psi_c %h psi_b %h psi_a %h, seen T %h psi_c %h psi_b %h psi_a %h",
                     step_index, fields,
                     expected[127:96], expected[95:64], expected[63:32], expected[31:0],
                     seen[127:96], seen[95:64], seen[63:32], seen[31:0]));
    end
  endtask

  // STREAM MONITOR AND DRIVERS
  always @(posedge clk) begin
    logic [31:0] draw;
    clk_count++;
    if (!rst_n) begin
      reset_low_edges++;
      release_edges = 0;
      // The engine sees rst_n through its two-flop synchronizer, so the streams may still move in the first two
      // cycles of the reset, and in a third while the skew model is drawing.
      if ((stream_checks && reset_low_edges > (fse_sync_skew::enable && fse_sync_skew::changes > 0 ? 3 : 2))
          || reset_low_edges > 8) begin
        if (cur_ready !== 1'b0)
          fail_cycle(0, "cur_ready high while rst_n is asserted");
        if (res_valid !== 1'b0)
          fail_cycle(1, "res_valid high while rst_n is asserted");
      end
      in_flight = 1'b0;
      if (result_waiting)
        n_lost++;
      result_waiting = 1'b0;
      steps_since_reset = 0;
      init_guard = 0;
      shadow_reset_clk_domain();
      cur_queue.delete();
      cur_gap_queue.delete();
      cur_busy = 1'b0;
      cur_next = 1'b0;
      cur_valid <= 1'b0;
    end
    else begin
      reset_low_edges = 0;
      if (release_edges < 2) begin
        release_edges++;
        if (stream_checks && (cur_ready !== 1'b0 || res_valid !== 1'b0))
          fail_cycle(2, "cur_ready or res_valid high before the rst_n synchronizer has released");
      end
      if (init_guard > 0)
        init_guard--;

      if (stream_checks) begin
        // result side
        if (res_valid === 1'b1) begin
          if (!result_waiting) begin
            if (!in_flight)
              fail_cycle(3, "res_valid rose with no step in flight");
            else begin
              last_step_cycles = clk_count - transfer_edge;
              if (last_step_cycles > longest_step_cycles)
                longest_step_cycles = last_step_cycles;
              if (last_step_cycles > step_substeps * SUBSTEP_LENGTH + STEP_MARGIN)
                fail($sformatf("step %0d took %0d cycles, more than %0d x %0d + %0d",
                               step_index, last_step_cycles, step_substeps, SUBSTEP_LENGTH, STEP_MARGIN));
              check_result(res_data);
              steps_since_reset++;
            end
            in_flight = 1'b0;
            result_waiting = 1'b1;
            held_result = res_data;
            n_results++;
            result_time = $realtime;
          end
          else if (res_data !== held_result)
            fail_cycle(4, $sformatf("res_data changed from %h to %h while the result waited", held_result, res_data));
          if (res_ready) begin
            result_waiting = 1'b0;
            n_taken++;
          end
        end
        else begin
          if (res_valid !== 1'b0)
            fail_cycle(5, "res_valid unknown");
          if (result_waiting) begin
            fail_cycle(6, "res_valid fell before the result was taken");
            result_waiting = 1'b0;
          end
        end

        // current side
        if (cur_ready === 1'b1) begin
          if (res_valid === 1'b1)
            fail_cycle(7, "cur_ready high while a result waits");
          if (in_flight)
            fail_cycle(8, "cur_ready high while a step is in flight");
          if (ctrl_writes_open == 0 && ctrl_shadow != 2'b01)
            fail_cycle(9, $sformatf("cur_ready high with CTRL.RUN %0d and CTRL.HOLD %0d", ctrl_shadow[0], ctrl_shadow[1]));
          if (init_guard > 0)
            fail_cycle(10, "cur_ready high during INIT");
        end
        else if (cur_ready !== 1'b0)
          fail_cycle(11, "cur_ready unknown");

        if (cur_valid && cur_ready === 1'b1) begin
          in_flight = 1'b1;
          transfer_edge = clk_count;
          step_index = cur_index;
          step_substeps = substeps_shadow;
          n_transfers++;
        end
      end

      // current word driver
      if (cur_valid && cur_ready === 1'b1)
        cur_busy = 1'b0;
      if (!cur_busy && !cur_next && cur_queue.size() > 0 && !cur_pause) begin
        cur_next_index = cur_queue.pop_front();
        cur_gap = cur_gap_queue.pop_front();
        cur_next = 1'b1;
      end
      if (!cur_busy) begin
        if (cur_next && cur_gap > 0)
          cur_gap--;
        else if (cur_next) begin
          cur_index = cur_next_index;
          cur_next = 1'b0;
          cur_data <= cur_words[cur_index];
          cur_busy = 1'b1;
        end
        cur_valid <= cur_busy;
      end
      if (!cur_busy) begin
        next_random(draw);
        cur_data <= {draw, ~draw};
      end
    end

    // result ready driver
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: begin
        if (ready_low_run > 0) begin
          ready_low_run--;
          res_ready <= 1'b0;
        end
        else begin
          next_random(draw);
          if (draw[2:0] == 3'd0)
            ready_low_run = int'(draw[9:4]);
          res_ready <= draw[3];
        end
      end
      default: res_ready <= 1'b0;
    endcase
  end

  // AHB-LITE MASTER
  typedef struct packed {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        sel;
    logic [2:0]  burst;
    logic [31:0] wdata;
    logic        read_data;   // a read drives wdata on hwdata instead of junk
    int          seq;
  } ahb_cmd_t;

  ahb_cmd_t    ahb_queue [$];
  int          ahb_pushed = 0;
  int          ahb_done = 0;
  int          hclk_count = 0;
  bit          ahb_checks = 1'b0;
  int          hreset_low_edges = 0;
  int          port_accesses = 0;   // clk-domain accesses answered since hresetn was last asserted

  logic [31:0] rsp_rdata [0:RESPONSE_SLOTS-1];
  logic [1:0]  rsp_code  [0:RESPONSE_SLOTS-1];
  int          rsp_waits [0:RESPONSE_SLOTS-1];
  realtime     rsp_time  [0:RESPONSE_SLOTS-1];

  ahb_cmd_t    addr_phase;
  bit          addr_busy = 1'b0;
  ahb_cmd_t    data_phase;
  bit          data_busy = 1'b0;
  int          data_waits = 0;
  bit          error_first = 1'b0;
  bit          data_held = 1'b0;
  bit          data_during_step = 1'b0;
  int          data_results = 0;
  logic [31:0] read_junk = 32'h6A09_E667;  // hwdata during reads

  function automatic bit is_transfer(input ahb_cmd_t cmd);
    return cmd.sel && (cmd.trans == NONSEQ || cmd.trans == SEQ);
  endfunction

  task automatic finish_cmd(input ahb_cmd_t cmd, input logic [1:0] code, input logic [31:0] rdata, input int waits);
    int slot;
    slot = cmd.seq % RESPONSE_SLOTS;
    rsp_code[slot] = code;
    rsp_rdata[slot] = rdata;
    rsp_waits[slot] = waits;
    rsp_time[slot] = $realtime;
    if (cmd.addr == CTRL_ADDR && cmd.write && is_transfer(cmd))
      ctrl_writes_open--;
    if (is_transfer(cmd) && cmd.addr != ID_ADDR && code != DROPPED)
      port_accesses++;
    if (code == OKAY && cmd.write && is_transfer(cmd) && cmd.size == WORD) begin
      if (!(cmd.addr == SUBSTEPS_ADDR && (cmd.wdata[2:0] == 3'd0 || cmd.wdata[2:0] == 3'd7)))
        shadow_write(cmd.addr, cmd.wdata);
      // The write completes after its answer has crossed back to hclk, some cycles into INIT.
      if (cmd.addr == CTRL_ADDR && cmd.wdata[2])
        init_guard = INIT_CYCLES / 2;
    end
    ahb_done++;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hburst <= 3'b000;
  endtask

  task automatic drive_address(input ahb_cmd_t cmd);
    hsel <= cmd.sel;
    haddr <= cmd.addr;
    htrans <= cmd.trans;
    hwrite <= cmd.write;
    hsize <= cmd.size;
    hburst <= cmd.burst;
    hprot <= cmd.addr[4] ? 4'b0011 : 4'b1010;
  endtask

  always @(posedge hclk) begin
    hclk_count++;
    if (!hresetn) begin
      hreset_low_edges++;
      port_accesses = 0;
      if ((ahb_checks || hreset_low_edges > 4) && hreadyout !== 1'b1)
        fail_cycle(20, "hreadyout low while hresetn is asserted");
      if (data_busy)
        finish_cmd(data_phase, DROPPED, '0, data_waits);
      if (addr_busy)
        finish_cmd(addr_phase, DROPPED, '0, 0);
      data_busy = 1'b0;
      addr_busy = 1'b0;
      drive_idle();
    end
    else begin
      hreset_low_edges = 0;

      // data phase
      if (data_busy) begin
        if (hreadyout === 1'b1) begin
          if (!is_transfer(data_phase)) begin
            if (data_phase.sel && ahb_checks && (hresp !== 1'b0 || data_waits != 0))
              fail_cycle(21, $sformatf("%s transfer not given a zero-wait OKAY",
                                       data_phase.trans == BUSY ? "BUSY" : "IDLE"));
          end
          else begin
            if (hresp === 1'b1 && !error_first)
              fail_cycle(22, $sformatf("ERROR to 0x%h ended without its first cycle", data_phase.addr));
            if (hresp === 1'b0 && error_first)
              fail_cycle(23, $sformatf("ERROR to 0x%h turned into OKAY", data_phase.addr));
            if (hresp === 1'b0 && data_held && data_during_step && n_results == data_results)
              fail($sformatf("held write to 0x%h completed while the step was still in flight", data_phase.addr));
            if (!data_held && data_waits > PROMPT_WAITS)
              fail($sformatf("access to 0x%h took %0d wait states", data_phase.addr, data_waits));
          end
          finish_cmd(data_phase, hresp === 1'b1 ? ERROR : OKAY, hrdata, data_waits);
          data_busy = 1'b0;
        end
        else begin
          data_waits++;
          if (error_first)
            fail_cycle(24, $sformatf("ERROR to 0x%h longer than two cycles", data_phase.addr));
          error_first = hresp === 1'b1;
          if (data_waits > HUNG_WAITS)
            fatal($sformatf("access to 0x%h hung with hreadyout low", data_phase.addr));
        end
      end
      else if (ahb_checks && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail_cycle(25, $sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));

      // address phase
      if (hreadyout === 1'b1) begin
        if (addr_busy) begin
          data_phase = addr_phase;
          data_busy = 1'b1;
          data_waits = 0;
          error_first = 1'b0;
          data_held = is_transfer(addr_phase) && is_held(addr_phase.addr, addr_phase.write, addr_phase.wdata);
          data_during_step = in_flight;
          data_results = n_results;
          read_junk = read_junk * 32'd1664525 + 32'd1013904223;
          hwdata <= addr_phase.write || addr_phase.read_data ? addr_phase.wdata : read_junk;
          addr_busy = 1'b0;
        end
        if (ahb_queue.size() > 0) begin
          addr_phase = ahb_queue.pop_front();
          addr_busy = 1'b1;
          if (addr_phase.addr == CTRL_ADDR && addr_phase.write && is_transfer(addr_phase))
            ctrl_writes_open++;
          drive_address(addr_phase);
        end
        else
          drive_idle();
      end
    end
  end

  // AHB TASKS
  function automatic ahb_cmd_t make_cmd(input logic [15:0] addr, input logic write, input logic [31:0] wdata);
    ahb_cmd_t cmd;
    cmd.addr = addr;
    cmd.write = write;
    cmd.size = WORD;
    cmd.trans = NONSEQ;
    cmd.sel = 1'b1;
    cmd.burst = 3'b000;
    cmd.wdata = wdata;
    cmd.read_data = 1'b0;
    cmd.seq = 0;
    return cmd;
  endfunction

  task automatic ahb_push(input ahb_cmd_t cmd, output int seq);
    while (ahb_pushed - ahb_done >= RESPONSE_SLOTS / 2)
      @(posedge hclk);
    cmd.seq = ahb_pushed;
    seq = ahb_pushed;
    ahb_pushed++;
    ahb_queue.push_back(cmd);
  endtask

  task automatic ahb_wait(input int seq);
    int cycles;
    int done_before;
    cycles = 0;
    done_before = ahb_done;
    while (ahb_done <= seq) begin
      @(posedge hclk);
      #0.1;
      cycles++;
      if (ahb_done != done_before) begin
        cycles = 0;
        done_before = ahb_done;
      end
      if (cycles > 2 * HUNG_WAITS)
        fatal($sformatf("AHB transfer %0d never completed", done_before));
    end
  endtask

  task automatic ahb_do(input ahb_cmd_t cmd, output logic [31:0] rdata, output logic [1:0] code, output int waits);
    int seq;
    ahb_push(cmd, seq);
    ahb_wait(seq);
    rdata = rsp_rdata[seq % RESPONSE_SLOTS];
    code = rsp_code[seq % RESPONSE_SLOTS];
    waits = rsp_waits[seq % RESPONSE_SLOTS];
  endtask

  function automatic string code_name(input logic [1:0] code);
    return code == OKAY ? "OKAY" : code == ERROR ? "ERROR" : "dropped";
  endfunction

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] code);
    int waits;
    ahb_do(make_cmd(addr, 1'b0, '0), data, code, waits);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] code);
    logic [31:0] unused;
    int waits;
    ahb_do(make_cmd(addr, 1'b1, data), unused, code, waits);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] code;
    read_reg(addr, data, code);
    if (code != OKAY)
      fail($sformatf("read of %s at 0x%h answered %s", what, addr, code_name(code)));
    else if (data !== expected)
      fail($sformatf("%s at 0x%h: expected %h, seen %h", what, addr, expected, data));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [1:0] code;
    write_reg(addr, data, code);
    if (code != OKAY)
      fail($sformatf("write of %h to %s at 0x%h answered %s", data, what, addr, code_name(code)));
  endtask

  task automatic expect_read_error(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic [1:0] code;
    read_reg(addr, data, code);
    if (code != ERROR)
      fail($sformatf("read of %s at 0x%h answered %s, expected ERROR", what, addr, code_name(code)));
  endtask

  task automatic expect_write_error(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [1:0] code;
    write_reg(addr, data, code);
    if (code != ERROR)
      fail($sformatf("write to %s at 0x%h answered %s, expected ERROR", what, addr, code_name(code)));
  endtask

  // Puts an address phase on an idle bus at once, between edges, so that it is sampled by the next hclk edge.
  task automatic ahb_inject(input ahb_cmd_t cmd, output int seq);
    if (addr_busy || data_busy || ahb_queue.size() > 0)
      fatal("AHB bus not idle for an injected transfer");
    cmd.seq = ahb_pushed;
    seq = ahb_pushed;
    ahb_pushed++;
    addr_phase = cmd;
    addr_busy = 1'b1;
    if (cmd.addr == CTRL_ADDR && cmd.write)
      ctrl_writes_open++;
    drive_address(cmd);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    expect_read(STATUS_ADDR, expected, {"STATUS ", when});
  endtask

  function automatic logic [15:0] mesh_addr(input int r, input int s, input int f);
    return MESH_BASE + 16'(16 * (128 * r + s) + 4 * f);
  endfunction

  function automatic logic [15:0] tile_addr(input int r, input int a);
    return TILE_BASE + 16'(512 * r + 4 * a);
  endfunction

  // WAITING
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #0.1;
  endtask

  function automatic int stream_count(input int which);
    if (which == 0)
      return n_transfers;
    if (which == 1)
      return n_results;
    return n_taken;
  endfunction

  task automatic wait_stream(input int which, input int target, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (stream_count(which) < target) begin
      @(posedge clk);
      #0.1;
      cycles++;
      if (cycles > limit)
        fatal($sformatf("timed out after %0d cycles waiting for %s", limit, what));
    end
  endtask

  function automatic int step_length();
    return substeps_shadow * SUBSTEP_LENGTH;
  endfunction

  task automatic push_word(input int index, input int gap);
    cur_queue.push_back(index);
    cur_gap_queue.push_back(gap);
  endtask

  // Queues the words of steps first to last with no gaps and waits for every result to be taken.
  task automatic run_steps(input int first, input int last);
    int target;
    target = n_taken + last - first + 1;
    for (int i = first; i <= last; i++)
      push_word(i, 0);
    wait_stream(2, target, (last - first + 1) * (LONGEST_STEP + 400) + 2000, "the results");
  endtask

  // RESET AND SETUP
  task automatic await_crossing();
    logic [31:0] data;
    logic [1:0] code;
    for (int poll = 0; poll < 64; poll++) begin
      read_reg(STATUS_ADDR, data, code);
      if (code == OKAY)
        return;
    end
    fatal("clk-domain registers still answer ERROR after 64 reads");
  endtask

  // The mesh window answers ERROR beyond the last ring, which shows whether the DUT has the case's ring count.
  task automatic check_ring_count();
    logic [31:0] data;
    logic [1:0] code;
    read_reg(mesh_addr(rings - 1, 0, 0), data, code);
    if (code != OKAY)
      fatal($sformatf("the case has %0d rings, the DUT fewer", rings));
    if (rings < 16) begin
      read_reg(mesh_addr(rings, 0, 0), data, code);
      if (code != ERROR)
        fatal($sformatf("the case has %0d rings, the DUT more", rings));
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_wait(16);
    hclk_wait(2);
    #0.3;
    hresetn = 1'b1;
    hclk_wait(4);
    ahb_checks = 1'b1;
    stream_checks = 1'b1;
    #0.3;
    rst_n = 1'b1;
    await_crossing();
    expect_read(ID_ADDR, ID_VALUE, "ID");
    check_ring_count();
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clk_wait(cycles);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic run_init(input logic [31:0] ctrl_value);
    logic [31:0] data;
    logic [1:0] code;
    logic [31:0] idle_status;
    expect_write(CTRL_ADDR, ctrl_value, "CTRL with INIT");
    read_reg(STATUS_ADDR, data, code);
    if (code != OKAY || data[1:0] != 2'b10 || data[4] !== 1'b0)
      fail($sformatf("STATUS %h (%s) right after INIT started, expected INIT_BUSY set and IDLE clear", data, code_name(code)));
    for (int poll = 0; poll < 64; poll++) begin
      read_reg(STATUS_ADDR, data, code);
      if (code == OKAY && data[0])
        break;
      if (poll == 63)
        fatal("INIT never finished");
    end
    idle_status = ST_IDLE | (ctrl_shadow[1] ? ST_HOLD : 32'h0);
    if (data !== idle_status)
      fail($sformatf("STATUS %h after INIT, expected %h", data, idle_status));
  endtask

  // Applies the case's setup writes, pipelined between INIT writes.
  task automatic run_setup();
    int i;
    int seq;
    int first_seq;
    i = 0;
    while (i < n_setup) begin
      first_seq = ahb_pushed;
      while (i < n_setup && !(setup_words[i][47:32] == CTRL_ADDR && setup_words[i][2])) begin
        ahb_push(make_cmd(setup_words[i][47:32], 1'b1, setup_words[i][31:0]), seq);
        i++;
      end
      if (ahb_pushed > first_seq)
        ahb_wait(ahb_pushed - 1);
      for (int s = first_seq; s < ahb_pushed; s++)
        if (rsp_code[s % RESPONSE_SLOTS] != OKAY)
          fail($sformatf("setup write %0d answered %s", i - (ahb_pushed - s), code_name(rsp_code[s % RESPONSE_SLOTS])));
      if (i < n_setup) begin
        run_init(setup_words[i][31:0]);
        i++;
      end
    end
    if (ctrl_shadow != 2'b01)
      fail($sformatf("setup leaves CTRL RUN %0d HOLD %0d", ctrl_shadow[0], ctrl_shadow[1]));
  endtask

  // REGISTER CHECKS
  // Reads many words pipelined and compares them with the expected values under their masks.
  logic [15:0] batch_addr [$];
  logic [31:0] batch_expected [$];
  string       batch_name [$];
  logic [32:0] batch_hwdata [$];   // bit 32 set: the read drives bits 31:0 on hwdata

  task automatic check_top_reset_values(input string when);
    batch_read(ID_ADDR, ID_VALUE, {"ID ", when});
    batch_read(STATUS_ADDR, ST_IDLE, {"STATUS ", when});
    batch_read(CTRL_ADDR, 32'h0, {"CTRL ", when});
    batch_read(SUBSTEPS_ADDR, 32'h6, {"SUBSTEPS ", when});
    batch_read(SUBSTEP_CYCLES_ADDR, 32'h0, {"SUBSTEP_CYCLES ", when});
    batch_read(STEP_CYCLES_ADDR, 32'h0, {"STEP_CYCLES ", when});
    batch_read(NU_INIT_ADDR, 32'h8000, {"NU_INIT ", when});
    batch_read(SLOT_RINGS_ADDR, 32'h0, {"SLOT_RINGS ", when});
    batch_read(PSI_SHIFT_ADDR, 32'h0, {"PSI_SHIFT ", when});
    batch_read(TORQUE_SHIFT_ADDR, 32'h0, {"TORQUE_SHIFT ", when});
    batch_read(STEP_COUNT_ADDR, 32'h0, {"STEP_COUNT ", when});
  endtask

  task automatic batch_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    batch_addr.push_back(addr);
    batch_expected.push_back(expected);
    batch_name.push_back(name);
    batch_hwdata.push_back(33'h0);
  endtask

  // A read whose data phase carries the inverse of the expected value on hwdata, so that a read that writes
  // its register shows in the next read.
  task automatic batch_read_inverted(input logic [15:0] addr, input logic [31:0] expected, input string name);
    batch_read(addr, expected, name);
    batch_hwdata[batch_hwdata.size() - 1] = {1'b1, ~expected};
  endtask

  task automatic batch_check();
    int first_seq;
    int seq;
    int slot;
    ahb_cmd_t cmd;
    first_seq = ahb_pushed;
    foreach (batch_addr[i]) begin
      cmd = make_cmd(batch_addr[i], 1'b0, '0);
      if (batch_hwdata[i][32]) begin
        cmd.wdata = batch_hwdata[i][31:0];
        cmd.read_data = 1'b1;
      end
      ahb_push(cmd, seq);
    end
    if (batch_addr.size() > 0)
      ahb_wait(ahb_pushed - 1);
    foreach (batch_addr[i]) begin
      slot = (first_seq + i) % RESPONSE_SLOTS;
      if (rsp_code[slot] != OKAY)
        fail($sformatf("read of %s at 0x%h answered %s", batch_name[i], batch_addr[i], code_name(rsp_code[slot])));
      else if (rsp_rdata[slot] !== batch_expected[i])
        fail($sformatf("%s at 0x%h: expected %h, seen %h", batch_name[i], batch_addr[i], batch_expected[i], rsp_rdata[slot]));
    end
    batch_addr.delete();
    batch_expected.delete();
    batch_name.delete();
    batch_hwdata.delete();
  endtask

  task automatic batch_write(input logic [15:0] addr, input logic [31:0] data);
    int seq;
    ahb_push(make_cmd(addr, 1'b1, data), seq);
  endtask

  task automatic batch_write_wait();
    int first_seq;
    first_seq = ahb_done;
    if (ahb_pushed > ahb_done)
      ahb_wait(ahb_pushed - 1);
    for (int s = first_seq; s < ahb_pushed; s++)
      if (rsp_code[s % RESPONSE_SLOTS] != OKAY)
        fail($sformatf("write %0d of a batch answered %s", s - first_seq, code_name(rsp_code[s % RESPONSE_SLOTS])));
  endtask

  // Every reset value after power-on, a sample after a later reset.
  task automatic check_clk_reset_values(input string when, input bit every_word);
    check_top_reset_values(when);
    for (int s = every_word ? 0 : 3; s < 128; s += every_word ? 1 : 8)
      batch_read(WINDING_BASE + 16'(4 * s), 32'h0, $sformatf("WINDING[%0d] %s", s, when));
    for (int r = 0; r < rings; r++)
      if (every_word || r == 0 || r == TILE_RING || r == rings - 1)
        for (int a = 'h28; a < 128; a++)
          if (a <= 'h30 || (every_word && r == TILE_RING && (a == 'h31 || a == 'h3F || a == 'h40 || a == 'h5A || a == 'h7F)))
            batch_read(tile_addr(r, a), 32'h0, $sformatf("TILE[%0d][0x%h] %s", r, a, when));
    batch_check();
  endtask

  // Every word that the bench has written and can predict reads back as written.
  task automatic check_shadow_readback(input string when);
    batch_read(SUBSTEPS_ADDR, 32'(substeps_shadow), {"SUBSTEPS ", when});
    batch_read(NU_INIT_ADDR, nu_init_shadow, {"NU_INIT ", when});
    batch_read(SLOT_RINGS_ADDR, slot_shadow, {"SLOT_RINGS ", when});
    batch_read(PSI_SHIFT_ADDR, psi_shadow, {"PSI_SHIFT ", when});
    batch_read(TORQUE_SHIFT_ADDR, torque_shadow, {"TORQUE_SHIFT ", when});
    batch_read(CTRL_ADDR, {30'h0, ctrl_shadow}, {"CTRL ", when});
    for (int s = 1; s < 128; s += 4)
      if (winding_written[s])
        repeat (2)
          batch_read_inverted(WINDING_BASE + 16'(4 * s), {30'h0, winding_shadow[s]}, $sformatf("WINDING[%0d] %s", s, when));
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 128; a++)
        if (tile_written[r][a] && (r == TILE_RING || a == 'h20 || a == 'h27 || a == 'h2A || a == 'h2E || a == 'h2F || a == 'h30))
          batch_read(tile_addr(r, a), tile_shadow[r][a], $sformatf("TILE[%0d][0x%h] %s", r, a, when));
    batch_check();
  endtask

  // MESH
  // Reads the chosen fields of the cells in the chosen rings at every sector_step-th sector and compares them.
  task automatic compare_cells(input logic [15:0] ring_set, input int first_sector, input int sector_step,
                               input logic [2:0] fields);
    int first_seq;
    int seq;
    int slot;
    int cells;
    int mismatches;
    int r_list [$];
    int s_list [$];
    logic [63:0] cell_word;
    logic [31:0] expected [0:2];
    logic [31:0] seen [0:2];
    logic [1:0] codes [0:2];
    bit bad;
    string note;
    cells = 0;
    mismatches = 0;
    for (int r = 0; r < rings; r++)
      if (ring_set[r])
        for (int s = first_sector; s < 128; s += sector_step) begin
          r_list.push_back(r);
          s_list.push_back(s);
        end
    first_seq = ahb_pushed;
    foreach (r_list[i])
      for (int f = 0; f < 3; f++)
        if (fields[f])
          ahb_push(make_cmd(mesh_addr(r_list[i], s_list[i], f), 1'b0, '0), seq);
    ahb_wait(ahb_pushed - 1);
    slot = first_seq;
    foreach (r_list[i]) begin
      cell_word = mesh_words[128 * r_list[i] + s_list[i]];
      expected[0] = {{8{cell_word[23]}}, cell_word[23:0]};
      expected[1] = {16'h0, cell_word[39:24]};
      expected[2] = {{4{cell_word[63]}}, cell_word[63:52], {4{cell_word[51]}}, cell_word[51:40]};
      bad = 1'b0;
      for (int f = 0; f < 3; f++) begin
        seen[f] = 32'h0;
        codes[f] = OKAY;
        if (fields[f]) begin
          seen[f] = rsp_rdata[slot % RESPONSE_SLOTS];
          codes[f] = rsp_code[slot % RESPONSE_SLOTS];
          slot++;
          if (codes[f] != OKAY || seen[f] !== expected[f])
            bad = 1'b1;
        end
      end
      cells++;
      if (bad) begin
        mismatches++;
        note = "";
        if ((codes[0] | codes[1] | codes[2]) != OKAY)
          note = ", a read answered ERROR";
        fail($sformatf("mesh cell ring %0d sector %0d: expected A %h nu %h B %h, seen A %h nu %h B %h (fields read %b)%s",
                       r_list[i], s_list[i], expected[0], expected[1], expected[2], seen[0], seen[1], seen[2], fields, note));
      end
    end
    $display("mesh compared: rings %h, sectors %0d + %0d n, fields %b: %0d cells, %0d differ",
             ring_set, first_sector, sector_step, fields, cells, mismatches);
  endtask

  // Each mesh read crosses to the clk domain, so all three fields of the whole mesh take thousands of reads. Only
  // the workload reads them all, and the other runs read the rings that their case exercises, to keep all runs
  // together within 40 s.
  task automatic compare_final_mesh();
    logic [15:0] all_rings;
    logic [15:0] gap_rings;
    logic [15:0] edge_rings;
    if (check_mesh == 0)
      return;
    expect_status(ST_IDLE | (ctrl_shadow[1] ? ST_HOLD : 32'h0) | (result_waiting ? ST_RESULT : 32'h0), "before the mesh read");
    all_rings = 16'((32'h1 << rings) - 1);
    gap_rings = 16'(32'h3 << (rings / 2 - 1));
    edge_rings = 16'(32'h1 | (32'h1 << (rings - 1)));
    case (test_name)
      "workload":
        compare_cells(all_rings, 0, 1, 3'b111);
      "angle", "wrap", "torque_iron": begin
        compare_cells(gap_rings, 0, 1, 3'b001);
        compare_cells(gap_rings, 1, 4, 3'b110);
      end
      "negcurrent":
        compare_cells(slot_shadow[15:0], 0, 2, 3'b111);
      "saturate": begin
        compare_cells(edge_rings, 0, 2, 3'b111);
        compare_cells(gap_rings, 1, 4, 3'b111);
      end
      "registers":
        compare_cells(16'h0008, 0, 16, 3'b111);
      "stress":
        compare_cells(all_rings, 3, 16, 3'b111);
      "sums":
        compare_cells(16'h0003, 57, 2, 3'b111);
      default:
        compare_cells(all_rings, 5, 16, 3'b111);
    endcase
  endtask

  // CLOSING CHECKS
  task automatic closing_checks();
    expect_status(ST_IDLE | (ctrl_shadow[1] ? ST_HOLD : 32'h0), "at the end");
    expect_read(STEP_COUNT_ADDR, 32'(steps_since_reset), "STEP_COUNT at the end");
    if (steps_since_reset > 0) begin
      expect_read(STEP_CYCLES_ADDR, 32'(last_step_cycles), "STEP_CYCLES against the ports");
      expect_read(SUBSTEP_CYCLES_ADDR, 32'(SUBSTEP_LENGTH), "SUBSTEP_CYCLES");
    end
    if (n_taken + n_lost != n_results)
      fail($sformatf("%0d results presented but %0d taken and %0d lost to rst_n", n_results, n_taken, n_lost));
  endtask

  // TESTS
  task automatic test_compare_only();
    run_setup();
    run_steps(0, n_steps - 1);
    compare_final_mesh();
  endtask

  task automatic test_workload();
    int substep_seen;
    int longest_substep;
    int base;
    logic [31:0] data;
    logic [1:0] code;
    longest_substep = 0;
    run_setup();
    base = n_results;
    for (int i = 0; i < n_steps; i++)
      push_word(i, 0);
    for (int i = 0; i < n_steps; i++) begin
      wait_stream(1, base + i + 1, LONGEST_STEP + 400, $sformatf("the result of step %0d", i));
      read_reg(SUBSTEP_CYCLES_ADDR, data, code);
      substep_seen = int'(data);
      if (code != OKAY || substep_seen != SUBSTEP_LENGTH)
        fail($sformatf("SUBSTEP_CYCLES after step %0d reads %0d (%s), expected %0d", i, substep_seen, code_name(code), SUBSTEP_LENGTH));
      if (code == OKAY && substep_seen > longest_substep)
        longest_substep = substep_seen;
      expect_read(STEP_CYCLES_ADDR, 32'(last_step_cycles), $sformatf("STEP_CYCLES after step %0d against the ports", i));
      expect_read(STEP_COUNT_ADDR, 32'(i + 1), $sformatf("STEP_COUNT after step %0d", i));
    end
    wait_stream(2, base + n_steps, 100, "the last result to be taken");
    $display("FIGURE substep_cycles %0d", longest_substep);
    $display("FIGURE step_cycles %0d", longest_step_cycles);
    compare_final_mesh();
  endtask

  task automatic test_backpressure();
    int base;
    int seq;
    logic [31:0] draw;
    logic [31:0] pending_value;
    run_setup();
    base = n_taken;
    ready_mode = 2;
    for (int i = 0; i < n_steps; i++) begin
      next_random(draw);
      push_word(i, i == 1 ? 0 : int'(draw[7:0]) % 97);
    end

    // first result held while the next word is offered
    wait_stream(1, n_results + 1, LONGEST_STEP + 400, "the first result");
    clk_wait(60);
    if (n_transfers != 1)
      fail("a current word was taken while the first result waited");
    ready_mode = 1;

    // a held write pending with the next word offered goes first
    if (n_steps >= 3) begin
      wait_stream(0, 2, 2 * LONGEST_STEP + 800, "the second current word");
      clk_wait(step_length() / 4);
      pending_value = 32'h0000_4321;
      ahb_push(make_cmd(NU_INIT_ADDR, 1'b1, pending_value), seq);
      ahb_wait(seq);
      if (rsp_code[seq % RESPONSE_SLOTS] != OKAY)
        fail("NU_INIT write during a step answered ERROR");
      if (n_results > 2)
        fail("a held write pending at the end of a step waited behind the next current word");
      expect_read(NU_INIT_ADDR, pending_value, "NU_INIT after a held write");
    end

    wait_stream(2, base + n_steps, n_steps * (2 * LONGEST_STEP + 600) + 2000, "the results");
    ready_mode = 0;
    compare_final_mesh();
  endtask

  task automatic rewrite_table();
    bit same;
    same = 1'b1;
    for (int a = 0; a < 32; a++) begin
      for (int r = 0; r < rings; r++)
        if (!tile_known[r][a] || tile_shadow[r][a] != tile_shadow[0][a])
          same = 1'b0;
    end
    if (same) begin
      for (int a = 0; a < 32; a++)
        batch_write(BCAST_BASE + 16'(4 * a), tile_shadow[0][a]);
    end
    else begin
      for (int r = 0; r < rings; r++)
        for (int a = 0; a < 32; a++)
          if (tile_known[r][a])
            batch_write(tile_addr(r, a), tile_shadow[r][a]);
    end
    batch_write_wait();
  endtask

  task automatic test_config_hold();
    int hold_step;
    int pushed;
    int seq;
    int first_seq;
    int results_before;
    int transfers_before;
    logic [15:0] addr;
    logic [31:0] data;
    if (n_mid < 1 || mid_step >= n_steps)
      fatal("config_hold case has no mid-step writes");
    hold_step = mid_step + 1 < n_steps - 1 ? mid_step + 1 : mid_step - 1;
    if (hold_step < 0 || hold_step + 1 >= n_steps)
      fatal("config_hold case too short for the HOLD check");
    run_setup();
    pushed = 0;
    for (int i = 0; i < n_steps; i++) begin
      if (pushed <= i) begin
        push_word(i, 0);
        pushed = i + 1;
      end
      wait_stream(0, i + 1, 2 * LONGEST_STEP + 800, $sformatf("current word %0d", i));

      if (i == mid_step) begin
        // configuration written during the step, the next word held back until it is complete
        cur_pause = 1'b1;
        if (i + 1 < n_steps) begin
          push_word(i + 1, 0);
          pushed = i + 2;
        end
        clk_wait(step_length() / 4);
        expect_status(ST_STEP, "in the middle of a step");
        results_before = n_results;
        first_seq = ahb_pushed;
        for (int m = 0; m < n_mid; m++)
          ahb_push(make_cmd(mid_words[m][47:32], 1'b1, mid_words[m][31:0]), seq);
        ahb_wait(ahb_pushed - 1);
        for (int m = 0; m < n_mid; m++) begin
          addr = mid_words[m][47:32];
          data = mid_words[m][31:0];
          if (rsp_code[(first_seq + m) % RESPONSE_SLOTS] != OKAY)
            fail($sformatf("mid-step write %0d to 0x%h answered %s", m, addr,
                           code_name(rsp_code[(first_seq + m) % RESPONSE_SLOTS])));
          else if (is_held(addr, 1'b1, data) && rsp_time[(first_seq + m) % RESPONSE_SLOTS] < result_time)
            fail($sformatf("mid-step write %0d to 0x%h completed before step %0d ended", m, addr, i));
        end
        if (n_results == results_before)
          fail($sformatf("mid-step writes completed before step %0d ended", i));
        cur_pause = 1'b0;
      end

      if (i == hold_step) begin
        // HOLD set during a step stops the next word until it is cleared
        clk_wait(step_length() / 4);
        results_before = n_results;
        expect_write(CTRL_ADDR, 32'h3, "CTRL with HOLD");
        if (n_results != results_before)
          fail("CTRL write during a step waited for the step to end");
        expect_status(ST_STEP, "with HOLD set during a step");
        push_word(i + 1, 0);
        pushed = i + 2;
        wait_stream(2, i + 1, 2 * LONGEST_STEP, $sformatf("the result of step %0d", i));
        transfers_before = n_transfers;
        clk_wait(20);
        expect_status(ST_IDLE | ST_HOLD, "with HOLD set after the step");
        clk_wait(200);
        rewrite_table();
        expect_status(ST_IDLE | ST_HOLD, "after the table rewrite");
        if (n_transfers != transfers_before)
          fail("a current word was taken while CTRL.HOLD was set");
        expect_write(CTRL_ADDR, 32'h1, "CTRL clearing HOLD");
      end

      wait_stream(2, i + 1, 2 * LONGEST_STEP + 800, $sformatf("the result of step %0d", i));
    end
    compare_final_mesh();
  endtask

  // Configuration written during a step: CTRL without INIT completes at once, the held TILE and WINDING writes
  // only after the step, and the later steps run on them.
  task automatic test_stress();
    int seq;
    int first_seq;
    int results_before;
    logic [15:0] addr;
    logic [31:0] data;
    if (n_mid < 1 || mid_step + 1 >= n_steps)
      fatal("stress case has no mid-step writes");
    run_setup();
    for (int i = 0; i <= mid_step; i++)
      push_word(i, 0);
    wait_stream(0, mid_step + 1, (mid_step + 1) * (LONGEST_STEP + 400) + 2000, $sformatf("current word %0d", mid_step));
    cur_pause = 1'b1;
    for (int i = mid_step + 1; i < n_steps; i++)
      push_word(i, 0);
    clk_wait(step_length() / 4);
    expect_status(ST_STEP, "in the middle of a step");

    results_before = n_results;
    expect_write(CTRL_ADDR, 32'h1, "CTRL without INIT during a step");
    if (n_results != results_before)
      fail("CTRL write without INIT waited for the step to end");

    first_seq = ahb_pushed;
    for (int m = 0; m < n_mid; m++)
      ahb_push(make_cmd(mid_words[m][47:32], 1'b1, mid_words[m][31:0]), seq);
    ahb_wait(ahb_pushed - 1);
    for (int m = 0; m < n_mid; m++) begin
      addr = mid_words[m][47:32];
      data = mid_words[m][31:0];
      if (rsp_code[(first_seq + m) % RESPONSE_SLOTS] != OKAY)
        fail($sformatf("mid-step write %0d to 0x%h answered %s", m, addr,
                       code_name(rsp_code[(first_seq + m) % RESPONSE_SLOTS])));
      else if (!is_held(addr, 1'b1, data))
        fail($sformatf("mid-step write %0d to 0x%h is not a held write", m, addr));
      else if (rsp_time[(first_seq + m) % RESPONSE_SLOTS] < result_time)
        fail($sformatf("mid-step write %0d to 0x%h completed before step %0d ended", m, addr, mid_step));
    end
    if (n_results == results_before)
      fail($sformatf("mid-step writes completed before step %0d ended", mid_step));
    cur_pause = 1'b0;
    wait_stream(2, n_steps, (n_steps - mid_step) * (LONGEST_STEP + 400) + 2000, "the results");

    // every winding entry twice, each read driving the inverse of its value on hwdata
    for (int s = 0; s < 128; s++)
      repeat (2)
        batch_read_inverted(WINDING_BASE + 16'(4 * s), {30'h0, winding_shadow[s]}, $sformatf("WINDING[%0d] at the end", s));
    batch_check();
    check_shadow_readback("at the end");

    // every written tile word of every ring, so that a word that takes another word's write is seen
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 'h31; a++)
        if (tile_written[r][a] && r != TILE_RING)
          batch_read(tile_addr(r, a), tile_shadow[r][a], $sformatf("TILE[%0d][0x%h] at the end", r, a));
    batch_check();
    compare_final_mesh();
  endtask

  // HRESETN ALONE DURING A HELD WRITE
  // The step whose current word is transfer number transfer_target runs. An NU_INIT write, held because the step
  // is in flight, waits for it, and hresetn comes `delay` hclk cycles after the write was pushed, well before the
  // step ends. The write must be dropped: its transfer ends with hresetn, and once the step's result (number
  // result_target) is presented, NU_INIT still reads its old value. The clk end sees the write's request and
  // hresetn through two-flop synchronizers, so the request is withdrawn 2.5 x delay ns, rounded to whole clk
  // cycles, after it arrived: 30 cycles for 12, 32 or 33 for 13 and 35 for 14. Tries at 12 and 14 withdraw it
  // after an even and an odd number of cycles in the engine's wait.
  task automatic held_write_cut(input int transfer_target, input int result_target, input int delay,
                                input logic [31:0] data);
    int seq;
    logic [31:0] nu_before;
    string label;
    label = $sformatf("hresetn %0d hclk cycles after a held write", delay);
    nu_before = nu_init_shadow;
    wait_stream(0, transfer_target, 2 * LONGEST_STEP + 800, {"the step with ", label});
    clk_wait(step_length() / 8);
    ahb_push(make_cmd(NU_INIT_ADDR, 1'b1, data), seq);
    hclk_wait(delay);
    #0.2;
    hresetn = 1'b0;
    hclk_wait(HRESETN_WIDTH);
    #0.2;
    hresetn = 1'b1;
    if (rsp_code[seq % RESPONSE_SLOTS] != DROPPED)
      fail({"held write completed although hresetn came in its wait states: ", label});
    wait_stream(1, result_target, 2 * LONGEST_STEP, {"the result of the step with ", label});
    expect_read(NU_INIT_ADDR, nu_before, {"NU_INIT after the step, with ", label});
  endtask

  task automatic test_resets();
    int seq;
    int transfer_base;
    int result_base;
    int first_step;
    int later_step;
    logic [31:0] data;
    logic [1:0] code;
    int waits;
    if (n_steps < 3)
      fatal("resets case needs at least three steps");
    run_setup();

    // step 0 whole, step 1 cut by rst_n alone
    run_steps(0, 0);
    push_word(1, 0);
    wait_stream(0, 2, LONGEST_STEP + 400, "current word 1");
    clk_wait(step_length() / 4);
    ahb_push(make_cmd(NU_INIT_ADDR, 1'b1, 32'h5555), seq);
    clk_wait(step_length() / 4);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    ahb_wait(seq);
    if (rsp_code[seq % RESPONSE_SLOTS] != ERROR)
      fail($sformatf("held write pending when rst_n was asserted answered %s, expected ERROR",
                     code_name(rsp_code[seq % RESPONSE_SLOTS])));
    expect_read_error(STATUS_ADDR, "STATUS while rst_n is asserted");
    expect_write_error(CTRL_ADDR, 32'h1, "CTRL while rst_n is asserted");
    ahb_do(make_cmd(ID_ADDR, 1'b0, '0), data, code, waits);
    if (code != OKAY || data !== ID_VALUE || waits != 0)
      fail($sformatf("ID while rst_n is asserted: %h %s after %0d wait states", data, code_name(code), waits));
    clk_wait(8);

    // release: an AHB access and a current word in the first cycle of each clock
    @(posedge hclk);
    #0.3;
    ahb_inject(make_cmd(STATUS_ADDR, 1'b0, '0), seq);
    cur_index = 0;
    cur_busy = 1'b1;
    cur_next = 1'b0;
    cur_data <= cur_words[0];
    cur_valid <= 1'b1;
    rst_n = 1'b1;
    ahb_wait(seq);
    if (rsp_code[seq % RESPONSE_SLOTS] != ERROR)
      fail($sformatf("STATUS read in the first hclk cycle after rst_n answered %s, expected ERROR",
                     code_name(rsp_code[seq % RESPONSE_SLOTS])));
    await_crossing();
    check_clk_reset_values("after rst_n alone", 1'b0);
    if (n_transfers != 2)
      fail("a current word was taken after rst_n with CTRL.RUN clear");

    // fresh run, word 0 already offered
    run_setup();
    transfer_base = 2;
    result_base = 1;
    for (int i = 1; i < n_steps; i++)
      push_word(i, 0);

    // hresetn alone during a held write, which is dropped
    first_step = 1;
    later_step = 2;
    held_write_cut(transfer_base + first_step + 1, result_base + first_step + 1, 12, 32'h2222);

    // hresetn alone, then a write in the first hclk cycle after it
    wait_stream(0, transfer_base + later_step + 1, 2 * LONGEST_STEP + 800, "the second step with hresetn");
    clk_wait(step_length() / 8);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    hclk_wait(HRESETN_WIDTH);
    #0.2;
    ahb_inject(make_cmd(NU_INIT_ADDR, 1'b1, 32'h3333), seq);
    hresetn = 1'b1;
    @(posedge hclk);
    #0.1;
    if (data_busy && hreadyout !== 1'b0)
      fail("write in the first hclk cycle after hresetn not held in wait states");
    ahb_wait(seq);
    if (rsp_code[seq % RESPONSE_SLOTS] != OKAY)
      fail($sformatf("write in the first hclk cycle after hresetn answered %s", code_name(rsp_code[seq % RESPONSE_SLOTS])));
    expect_read(NU_INIT_ADDR, 32'h3333, "NU_INIT written in the first cycle after hresetn");

    // hresetn alone during a held write again, 13 and 14 hclk cycles after the write
    held_write_cut(transfer_base + later_step + 2, result_base + later_step + 2, 13, 32'h4444);
    held_write_cut(transfer_base + later_step + 3, result_base + later_step + 3, 14, 32'h5555);

    // the last result left waiting through the mesh read, then lost to rst_n
    wait_stream(2, result_base + n_steps - 1, n_steps * (LONGEST_STEP + 400) + 2000, "the results after the resets");
    ready_mode = 2;
    wait_stream(1, result_base + n_steps, 2 * LONGEST_STEP, "the last result");
    compare_final_mesh();
    pulse_rst_n(RST_N_WIDTH);
    ready_mode = 0;
    if (n_lost != 1)
      fail($sformatf("%0d results lost to rst_n, expected the one that waited", n_lost));
    await_crossing();
    if (res_valid !== 1'b0)
      fail("the result that waited when rst_n was asserted is presented again");

    // rst_n during INIT abandons it, and a new INIT runs in full
    expect_write(CTRL_ADDR, 32'h4, "CTRL with INIT");
    pulse_rst_n(RST_N_WIDTH);
    await_crossing();
    check_clk_reset_values("after rst_n during INIT", 1'b0);
    run_init(32'h4);
    for (int r = 0; r < rings; r += rings / 2 - 1)
      for (int s = 0; s < 128; s += 63) begin
        batch_read(mesh_addr(r, s, 0), 32'h0, $sformatf("A of cell %0d,%0d after INIT", r, s));
        batch_read(mesh_addr(r, s, 1), 32'h8000, $sformatf("nu of cell %0d,%0d after INIT", r, s));
      end
    batch_check();
  endtask

  // HRESETN ALONE AFTER AN ACCESS
  // With the skew model each synchronizer may pass a change one clk or hclk cycle late, as a first stage that
  // resolves late would, so the clk end can see the request toggle fall before it sees the port's reset. Every
  // row ends on an odd number of clk-domain accesses since hresetn, which leaves the toggle high when hresetn
  // comes.
  localparam int HOST_RESET_WATCH = 240;   // clk cycles watched from hresetn
  localparam int STATUS_LIMIT = 200;       // hclk cycles allowed for the STATUS read after hresetn

  task automatic pulse_hresetn();
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    hclk_wait(HRESETN_WIDTH);
    #0.2;
    hresetn = 1'b1;
  endtask

  task automatic wait_cur_ready(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (cur_ready !== 1'b1) begin
      clk_wait(1);
      cycles++;
      if (cycles > limit)
        fatal($sformatf("cur_ready still low %0d cycles after %s", limit, what));
    end
  endtask

  // One try of a row: INIT, the row's access and a step, then hresetn alone and the checks. A cut try of row 3
  // asserts hresetn while the mesh read waits in its data phase, at an offset that steps through two hclk cycles
  // from the edge that took its address phase.
  task automatic host_reset_row(input int row, input bit cut, input int try_index);
    string label;
    int seq;
    int read_seq;
    int cycles;
    int taken_base;
    int low_cycles;
    int word;
    bit offered;
    realtime offset;
    logic [15:0] mesh_cell;
    int cell_index;
    logic [63:0] cell_word;
    logic [31:0] expected [0:2];
    logic [31:0] data;
    logic [1:0] code;

    label = $sformatf("row %0d try %0d", row, try_index);
    if (cut)
      label = $sformatf("row %0d cut try %0d", row, try_index);
    mesh_cell = mid_words[0][47:32];
    cell_index = int'((mesh_cell - MESH_BASE) >> 4);
    word = row == 3 && !cut ? 1 : 0;

    // the row's access, last of an odd number
    if ((port_accesses + (row == 1 ? 1 : 2)) % 2 == 0)
      expect_read(CTRL_ADDR, {30'h0, ctrl_shadow}, {"CTRL before ", label});
    expect_write(CTRL_ADDR, 32'h5, "CTRL with RUN and INIT");
    wait_cur_ready(INIT_CYCLES + 200, "CTRL with INIT");
    if (row == 1)
      run_steps(0, 0);
    else if (row == 2) begin
      expect_write(mesh_cell, mid_words[0][31:0], "MESH A");
      run_steps(2, 2);
    end
    else if (!cut) begin
      taken_base = n_taken;
      ahb_push(make_cmd(mesh_cell, 1'b0, '0), seq);
      cycles = 0;
      while (cur_ready !== 1'b0) begin
        clk_wait(1);
        cycles++;
        if (cycles > HUNG_WAITS)
          fatal("cur_ready stayed high with a mesh read pending");
      end
      push_word(0, 0);
      ahb_wait(seq);
      if (rsp_code[seq % RESPONSE_SLOTS] != OKAY || rsp_rdata[seq % RESPONSE_SLOTS] !== 32'h0)
        fail($sformatf("%s: mesh read met by a current word answered %s with %h, expected OKAY with 0", label,
                       code_name(rsp_code[seq % RESPONSE_SLOTS]), rsp_rdata[seq % RESPONSE_SLOTS]));
      wait_stream(2, taken_base + 1, LONGEST_STEP + 400, "the result of the step after the mesh read");
    end
    if (!cut) begin
      if (port_accesses % 2 != 1)
        fatal($sformatf("%s: %0d accesses since hresetn, expected an odd number", label, port_accesses));
      clk_wait(20);
    end
    if (cur_ready !== 1'b1)
      fail($sformatf("%s: cur_ready low before hresetn with RUN set and the engine idle", label));

    // hresetn alone, a STATUS read in the first hclk cycle after it, and cur_ready watched throughout. In row 3
    // a current word is offered as soon as cur_ready falls.
    taken_base = n_taken;
    low_cycles = 0;
    offered = 1'b0;
    read_seq = -1;
    fork
      begin
        for (int c = 0; c < HOST_RESET_WATCH; c++) begin
          @(posedge clk);
          #0.1;
          if (cur_ready !== 1'b1 && !in_flight && !result_waiting) begin
            low_cycles++;
            if (row == 3 && !offered) begin
              push_word(word, 0);
              offered = 1'b1;
            end
          end
        end
      end
      begin
        @(posedge hclk);
        #0.3;
        if (cut) begin
          ahb_inject(make_cmd(mesh_cell, 1'b0, '0), read_seq);
          offset = 0.5 * (try_index % 6);
          $display("host_reset %s: hresetn %0.1f ns after the mesh read's address phase was taken", label, offset + 0.3);
          @(posedge hclk);
          #(0.3 + offset);
        end
        hresetn = 1'b0;
        hclk_wait(HRESETN_WIDTH);
        #0.2;
        ahb_inject(make_cmd(STATUS_ADDR, 1'b0, '0), seq);
        hresetn = 1'b1;
        cycles = 0;
        while (ahb_done <= seq) begin
          hclk_wait(1);
          cycles++;
          if (cycles > STATUS_LIMIT)
            fatal($sformatf("%s: STATUS read after hresetn alone not answered in %0d hclk cycles, the port hangs",
                            label, STATUS_LIMIT));
        end
      end
    join

    // checks
    data = rsp_rdata[seq % RESPONSE_SLOTS];
    code = rsp_code[seq % RESPONSE_SLOTS];
    if (code != OKAY || !(data === ST_IDLE || (offered && data === ST_STEP)))
      fail($sformatf("%s: STATUS after hresetn alone reads %h (%s), expected IDLE%s", label, data, code_name(code),
                     data[1] === 1'b1 ? ", and INIT runs" : ""));
    if (low_cycles > 0 && !cut)
      fail($sformatf("%s: cur_ready low for %0d cycles after hresetn alone with RUN set and nothing pending, so the engine took a request that no transfer made",
                     label, low_cycles));
    if (cut && rsp_code[read_seq % RESPONSE_SLOTS] == OKAY && rsp_rdata[read_seq % RESPONSE_SLOTS] !== 32'h0)
      fail($sformatf("%s: mesh read cut by hresetn answered OKAY with %h, expected 0", label,
                     rsp_rdata[read_seq % RESPONSE_SLOTS]));
    if (row == 1) begin
      expect_read(CTRL_ADDR, 32'h1, {"CTRL after hresetn alone in ", label});
      run_steps(1, 1);
    end
    else if (row == 2) begin
      cell_word = mesh_words[cell_index];
      expected[0] = {{8{cell_word[23]}}, cell_word[23:0]};
      expected[1] = {16'h0, cell_word[39:24]};
      expected[2] = {{4{cell_word[63]}}, cell_word[63:52], {4{cell_word[51]}}, cell_word[51:40]};
      for (int f = 0; f < 3; f++)
        batch_read(mesh_cell + 16'(4 * f), expected[f],
                   $sformatf("%s: field %0d of the cell written before the step, after hresetn alone", label, f));
      batch_check();
    end
    else begin
      if (!offered)
        push_word(word, 0);
      wait_stream(2, taken_base + 1, LONGEST_STEP + 400, "the result of the step after hresetn");
    end
  endtask

  // RST_N ALONE AROUND AN ACCESS
  // A try asserts rst_n alone at a phase against hclk that steps by 0.25 ns, for 8 to 12 clk cycles, with one
  // clk-domain access (a STATUS read or a CTRL write) whose address phase falls on the 1st, 2nd or 3rd hclk edge
  // after rst_n falls or rises. The twelve kinds of try take turns, and each pass of them moves every kind to
  // another phase and width.
  localparam real HCLK_NS = 2.5;
  localparam int RST_N_UP_LIMIT = 40;            // hclk cycles from rst_n rising to an answered STATUS read
  localparam logic [31:0] PROBE_CTRL = 32'h2;    // HOLD, so that a performed write is seen

  // An access taken after rst_n falls meets the reset in its wait states, and one taken after it rises before
  // the hclk end can have seen the release must be answered ERROR too. The release passes the rst_n
  // synchronizer on the second clk edge and the crossing's synchronizer on the second hclk edge after that, so
  // an access from that hclk edge on may be performed, and it must then leave the right effect.
  task automatic rst_n_try(input int try_index, inout int free_okay, inout int up_cycles);
    int kind;
    int pass;
    int width;
    real phase;
    bit rising;
    int edge_count;
    bit write;
    bit must_fail;
    string label;
    int seq;
    int cycles;
    realtime rise_time;
    realtime release_time;
    realtime address_time;
    logic [1:0] code;
    logic [1:0] status_code;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] ctrl_expected;
    string access;

    kind = try_index % 12;
    pass = try_index / 12;
    rising = kind >= 6;
    write = (kind / 3) % 2 == 1;
    edge_count = kind % 3 + 1;
    width = RST_N_WIDTH + (pass + kind) % 7 - 2;
    if (width < RST_N_WIDTH)
      width = RST_N_WIDTH;
    phase = 0.1 + 0.25 * ((pass + 3 * kind) % 10);
    access = "STATUS read";
    if (write)
      access = "CTRL write";
    label = $sformatf("rst_n try %0d (%0d cycles at %0.2f ns after hclk, %s on hclk edge %0d after rst_n %s)",
                      try_index, width, phase, access, edge_count, rising ? "rises" : "falls");

    @(posedge hclk);
    fork
      begin
        #(phase);
        rst_n = 1'b0;
        #(width * period_ns);
        rst_n = 1'b1;
        rise_time = $realtime;
        repeat (2) @(posedge clk);
        repeat (2) @(posedge hclk);
        release_time = $realtime;
      end
      begin
        if (rising)
          @(posedge rst_n);
        else
          @(negedge rst_n);
        if (edge_count > 1) begin
          repeat (edge_count - 1) @(posedge hclk);
          #0.3;
        end
        ahb_inject(make_cmd(write ? CTRL_ADDR : STATUS_ADDR, write, PROBE_CTRL), seq);
        @(posedge hclk);
        address_time = $realtime;
      end
    join
    ahb_wait(seq);
    code = rsp_code[seq % RESPONSE_SLOTS];
    must_fail = !rising || address_time < release_time;
    if (must_fail && code == OKAY && !write)
      fail($sformatf("%s: answered OKAY with %h, expected ERROR", label, rsp_rdata[seq % RESPONSE_SLOTS]));
    else if (must_fail && code != ERROR)
      fail($sformatf("%s: answered %s, expected ERROR", label, code_name(code)));
    if (!must_fail && code == OKAY)
      free_okay++;

    // clk end up again, and the access's effect
    ctrl_expected = write && code == OKAY && !must_fail ? PROBE_CTRL : 32'h0;
    status_code = ERROR;
    while (status_code != OKAY && $realtime - rise_time < HCLK_NS * RST_N_UP_LIMIT)
      read_reg(STATUS_ADDR, data, status_code);
    cycles = int'(($realtime - rise_time) / HCLK_NS);
    if (status_code != OKAY || cycles > RST_N_UP_LIMIT) begin
      fail($sformatf("%s: no STATUS read answered OKAY within %0d hclk cycles after rst_n rose", label,
                     RST_N_UP_LIMIT));
      return;
    end
    if (cycles > up_cycles)
      up_cycles = cycles;
    status = data;
    read_reg(CTRL_ADDR, data, code);
    if (code != OKAY)
      fail($sformatf("%s: CTRL read answered %s once the clk end is up", label, code_name(code)));
    else if (data !== ctrl_expected)
      fail($sformatf("%s: CTRL reads %h once the clk end is up, expected %h", label, data, ctrl_expected));
    else if (status !== (ST_IDLE | (data[1] ? ST_HOLD : 32'h0)))
      fail($sformatf("%s: STATUS reads %h once the clk end is up, with CTRL %h", label, status, data));
  endtask

  task automatic test_rst_n_alone(input int tries);
    int free_okay;
    int up_cycles;
    free_okay = 0;
    up_cycles = 0;
    for (int i = 0; i < tries; i++)
      rst_n_try(i, free_okay, up_cycles);
    $display("rst_n alone: %0d tries, %0d errors so far", tries, errors);
    $display("rst_n alone: %0d accesses after rst_n rose answered OKAY where either answer is allowed", free_okay);
    $display("rst_n alone: STATUS answered OKAY at most %0d hclk cycles after rst_n rose", up_cycles);
  endtask

  task automatic test_host_reset(input int seed, input int tries, input int rst_n_tries);
    test_name = "host_reset";
    load_case();
    if (n_steps != 3 || n_mid != 1 || check_mesh == 0)
      fatal("host_reset case needs three steps, one mesh write and the mesh");
    run_setup();

    // accesses counted from a reset without skew
    pulse_hresetn();
    expect_status(ST_IDLE, "after hresetn alone without skew");

    fse_sync_skew::seed = seed;
    fse_sync_skew::enable = seed != 0;
    for (int row = 1; row <= 3; row++)
      for (int i = 0; i < tries; i++)
        host_reset_row(row, 1'b0, i);
    $display("host_reset: rows 1 to 3 done, %0d tries each, %0d errors so far", tries, errors);
    for (int i = 0; i < tries; i++)
      host_reset_row(3, 1'b1, i);
    test_rst_n_alone(rst_n_tries);
    fse_sync_skew::enable = 1'b0;
    if (fse_sync_skew::changes == 0)
      $display("host_reset: %0d tries a row, and no synchronizer drew a skew, so they ran on the synchronizers as written",
               tries);
    else
      $display("host_reset: %0d tries a row, skew seed %0d, %0d of %0d synchronizer changes passed one cycle late",
               tries, seed, fse_sync_skew::late, fse_sync_skew::changes);
  endtask

  // Requests that meet a current word or a step, each step run on a mesh that INIT has just cleared, with zero
  // currents, so that every result is zero.
  task automatic test_meetings();
    int seq;
    int transfers_before;
    int results_before;
    int cycles;
    logic [31:0] data;
    logic [1:0] code;

    // INIT and a current word: the word waits for INIT
    expect_write(CTRL_ADDR, 32'h5, "CTRL with INIT and RUN");
    transfers_before = n_transfers;
    push_word(ZERO_WORD, 0);
    read_reg(STATUS_ADDR, data, code);
    if (code != OKAY || data[1] !== 1'b1)
      fail($sformatf("STATUS %h (%s) with a current word offered during INIT, expected INIT_BUSY", data, code_name(code)));
    if (n_transfers != transfers_before)
      fail("a current word was taken while INIT ran");
    wait_stream(2, n_taken + 1, LONGEST_STEP + INIT_CYCLES + 400, "the result of the step after INIT");
    for (int r = 0; r < rings; r += rings - 1)
      for (int s = 0; s < 128; s += 77)
        batch_read(mesh_addr(r, s, 0), 32'h0, $sformatf("A of cell %0d,%0d after INIT and a step", r, s));
    batch_check();

    // a mesh access and a current word: once the access has reached the engine, the word waits for it
    cycles = 0;
    while (cur_ready !== 1'b1) begin
      clk_wait(1);
      cycles++;
      if (cycles > 400)
        fatal("cur_ready never rose for the mesh check");
    end
    ahb_push(make_cmd(mesh_addr(3, 5, 0), 1'b0, '0), seq);
    cycles = 0;
    while (cur_ready !== 1'b0) begin
      clk_wait(1);
      cycles++;
      if (cycles > HUNG_WAITS)
        fatal("cur_ready stayed high with a mesh access pending");
    end
    transfers_before = n_transfers;
    push_word(ZERO_WORD, 0);
    ahb_wait(seq);
    if (rsp_code[seq % RESPONSE_SLOTS] != OKAY || rsp_rdata[seq % RESPONSE_SLOTS] !== 32'h0)
      fail($sformatf("mesh read met by a current word answered %s with %h, expected OKAY with 0",
                     code_name(rsp_code[seq % RESPONSE_SLOTS]), rsp_rdata[seq % RESPONSE_SLOTS]));
    wait_stream(2, n_taken + 1, LONGEST_STEP + 400, "the result of the step after the mesh read");
    if (n_transfers != transfers_before + 1)
      fail("the current word offered during the mesh read was not taken once");

    // a held write and a current word: once the write has reached the engine, it goes first
    cycles = 0;
    while (cur_ready !== 1'b1) begin
      clk_wait(1);
      cycles++;
      if (cycles > 400)
        fatal("cur_ready never rose for the held-write check");
    end
    results_before = n_results;
    ahb_push(make_cmd(SLOT_RINGS_ADDR, 1'b1, slot_shadow), seq);
    cycles = 0;
    while (cur_ready !== 1'b0) begin
      clk_wait(1);
      cycles++;
      if (cycles > HUNG_WAITS)
        fatal("cur_ready stayed high with a held write pending");
    end
    push_word(ZERO_WORD, 0);
    ahb_wait(seq);
    if (rsp_code[seq % RESPONSE_SLOTS] != OKAY)
      fail($sformatf("held write met by a current word answered %s", code_name(rsp_code[seq % RESPONSE_SLOTS])));
    if (n_results != results_before)
      fail("held write met by a current word waited for the step that the word started");
    wait_stream(2, n_taken + 1, LONGEST_STEP + 400, "the result of the step after the held write");

    // RUN cleared during a step: the step ends with its result, and no word is taken until RUN is set
    push_word(ZERO_WORD, 0);
    wait_stream(0, n_transfers + 1, LONGEST_STEP + 400, "a current word with RUN set");
    results_before = n_results;
    expect_write(CTRL_ADDR, 32'h0, "CTRL clearing RUN during a step");
    if (n_results != results_before)
      fail("CTRL write clearing RUN waited for the step to end");
    push_word(ZERO_WORD, 0);
    wait_stream(2, n_taken + 1, LONGEST_STEP + 400, "the result of the step that RUN was cleared in");
    transfers_before = n_transfers;
    clk_wait(200);
    if (n_transfers != transfers_before)
      fail("a current word was taken with CTRL.RUN clear");
    expect_write(CTRL_ADDR, 32'h1, "CTRL setting RUN");
    wait_stream(2, n_taken + 1, LONGEST_STEP + 400, "the result of the word offered while RUN was clear");

    // INIT written during a step is held until the step has ended
    push_word(ZERO_WORD, 0);
    wait_stream(0, n_transfers + 1, LONGEST_STEP + 400, "a current word before INIT");
    results_before = n_results;
    expect_write(CTRL_ADDR, 32'h5, "CTRL with INIT during a step");
    if (n_results == results_before)
      fail("CTRL write with INIT completed before the step ended");
    for (int poll = 0; poll < 64; poll++) begin
      read_reg(STATUS_ADDR, data, code);
      if (code == OKAY && data[0])
        break;
      if (poll == 63)
        fatal("INIT written during a step never finished");
    end
    expect_status(ST_IDLE, "after INIT written during a step");
  endtask

  // test_mode opens every clock gate, so every configuration word of a tile loads the tile's configuration data
  // in each cycle, and all of them end with one value.
  task automatic test_mode_gates();
    int first_seq;
    int seq;
    int words;
    int slot;
    logic [31:0] common;
    expect_status(ST_IDLE, "before test_mode");
    @(posedge hclk);
    #0.3;
    hwdata = 32'h0F1E_A55A;
    @(posedge clk);
    #0.2;
    test_mode = 1'b1;
    clk_wait(32);
    #0.2;
    test_mode = 1'b0;
    clk_wait(4);

    first_seq = ahb_pushed;
    words = 0;
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 'h28; a++)
        if (r == TILE_RING || ((r == 0 || r == rings - 1) && (a == 'h00 || a == 'h11 || a == 'h1F || a == 'h20 || a == 'h27))) begin
          ahb_push(make_cmd(tile_addr(r, a), 1'b0, '0), seq);
          words++;
        end
    ahb_wait(ahb_pushed - 1);
    common = rsp_rdata[first_seq % RESPONSE_SLOTS];
    slot = first_seq;
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 'h28; a++)
        if (r == TILE_RING || ((r == 0 || r == rings - 1) && (a == 'h00 || a == 'h11 || a == 'h1F || a == 'h20 || a == 'h27))) begin
          if (rsp_code[slot % RESPONSE_SLOTS] != OKAY || rsp_rdata[slot % RESPONSE_SLOTS] !== common || $isunknown(common))
            fail($sformatf("TILE[%0d][0x%h] after test_mode reads %h (%s), other words %h",
                           r, a, rsp_rdata[slot % RESPONSE_SLOTS], code_name(rsp_code[slot % RESPONSE_SLOTS]), common));
          slot++;
        end
    $display("test_mode: %0d configuration words read %h", words, common);
  endtask

  function automatic bit tile_pattern_word(input int r, input int a);
    if (r == TILE_RING)
      return a <= 'h31 || a == 'h5A || a == 'h7F;
    return a == 'h1F || a == 'h2A || a == 'h2E || a == 'h2F || a == 'h30;
  endfunction

  task automatic test_registers();
    logic [15:0] unmapped [0:7];
    int sectors [0:3];
    int init_rings [0:3];
    ahb_cmd_t cmd;
    int seq;
    int first_seq;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0] code;
    int waits;

    unmapped = '{16'h002C, 16'h0030, 16'h03FC, 16'h0600, 16'h1000, 16'h1FFC, 16'h4200, 16'h7FFC};
    sectors = '{0, 1, 64, 127};
    init_rings = '{0, 5, 8, rings - 1};

    // reset values after both resets
    check_clk_reset_values("after reset", 1'b1);

    // read-only registers ignore writes
    expect_write(ID_ADDR, 32'hFFFF_FFFF, "ID");
    expect_write(STATUS_ADDR, 32'hFFFF_FFFF, "STATUS");
    expect_write(SUBSTEP_CYCLES_ADDR, 32'hFFFF_FFFF, "SUBSTEP_CYCLES");
    expect_write(STEP_CYCLES_ADDR, 32'hFFFF_FFFF, "STEP_CYCLES");
    expect_write(STEP_COUNT_ADDR, 32'hFFFF_FFFF, "STEP_COUNT");
    check_top_reset_values("after writes to read-only registers");
    batch_check();

    // read-write registers
    expect_write(CTRL_ADDR, 32'hFFFF_FFFB, "CTRL");
    expect_read(CTRL_ADDR, 32'h3, "CTRL after writing ones");
    expect_status(ST_IDLE | ST_HOLD, "with RUN and HOLD set");
    expect_write(CTRL_ADDR, 32'h2, "CTRL");
    expect_read(CTRL_ADDR, 32'h2, "CTRL");
    expect_write(CTRL_ADDR, 32'h0, "CTRL");
    expect_status(ST_IDLE, "with HOLD cleared");
    for (int n = 1; n <= 6; n++) begin
      expect_write(SUBSTEPS_ADDR, 32'(n), "SUBSTEPS");
      expect_read(SUBSTEPS_ADDR, 32'(n), "SUBSTEPS");
    end
    expect_write_error(SUBSTEPS_ADDR, 32'h0, "SUBSTEPS = 0");
    expect_read(SUBSTEPS_ADDR, 32'h6, "SUBSTEPS after an invalid write");
    expect_write(SUBSTEPS_ADDR, 32'h3, "SUBSTEPS");
    expect_write_error(SUBSTEPS_ADDR, 32'h7, "SUBSTEPS = 7");
    expect_read(SUBSTEPS_ADDR, 32'h3, "SUBSTEPS after an invalid write");
    expect_write(NU_INIT_ADDR, 32'hFFFF_FFFF, "NU_INIT");
    expect_read(NU_INIT_ADDR, 32'h0000_FFFF, "NU_INIT");
    expect_write(NU_INIT_ADDR, 32'h5AA5_1234, "NU_INIT");
    expect_read(NU_INIT_ADDR, 32'h0000_1234, "NU_INIT");
    expect_write(SLOT_RINGS_ADDR, 32'hFFFF_FFFF, "SLOT_RINGS");
    expect_read(SLOT_RINGS_ADDR, slot_mask(), "SLOT_RINGS");
    expect_write(SLOT_RINGS_ADDR, 32'h0000_A5C3 & slot_mask(), "SLOT_RINGS");
    expect_read(SLOT_RINGS_ADDR, 32'h0000_A5C3 & slot_mask(), "SLOT_RINGS");
    expect_write(PSI_SHIFT_ADDR, 32'hFFFF_FFFF, "PSI_SHIFT");
    expect_read(PSI_SHIFT_ADDR, 32'h3F, "PSI_SHIFT");
    expect_write(PSI_SHIFT_ADDR, 32'h25, "PSI_SHIFT");
    expect_read(PSI_SHIFT_ADDR, 32'h25, "PSI_SHIFT");
    expect_write(TORQUE_SHIFT_ADDR, 32'hFFFF_FFFF, "TORQUE_SHIFT");
    expect_read(TORQUE_SHIFT_ADDR, 32'h3F, "TORQUE_SHIFT");
    expect_write(TORQUE_SHIFT_ADDR, 32'h1A, "TORQUE_SHIFT");
    expect_read(TORQUE_SHIFT_ADDR, 32'h1A, "TORQUE_SHIFT");

    // winding table, with ones in the unused bits
    for (int s = 3; s < 128; s += 4)
      batch_write(WINDING_BASE + 16'(4 * s), 32'hFFFF_FFFC | 32'((s * 7 + s / 5) & 3));
    batch_write_wait();
    for (int s = 3; s < 128; s += 4)
      batch_read(WINDING_BASE + 16'(4 * s), 32'((s * 7 + s / 5) & 3), $sformatf("WINDING[%0d]", s));
    batch_check();

    // tile words: all of the instanced ring, the masked words of the others
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 128; a++)
        if (tile_pattern_word(r, a)) begin
          pattern = 32'h9E37_79B9 * (128 * r + a + 1);
          batch_write(tile_addr(r, a), pattern);
        end
    batch_write_wait();
    for (int r = 0; r < rings; r++)
      for (int a = 0; a < 128; a++)
        if (tile_pattern_word(r, a)) begin
          pattern = 32'h9E37_79B9 * (128 * r + a + 1);
          batch_read(tile_addr(r, a), pattern & tile_mask(a), $sformatf("TILE[%0d][0x%h]", r, a));
        end
    batch_check();

    // broadcast words reach every tile, and are not readable
    batch_write(BCAST_BASE + 16'h0014, 32'hCAFE_F00D);
    batch_write(BCAST_BASE + 16'h0084, 32'h8421_1248);
    batch_write(BCAST_BASE + 16'h00AC, 32'hFFFF_B7C5);
    batch_write(BCAST_BASE + 16'h00C0, 32'hFFFF_FFFE);
    batch_write_wait();
    for (int r = 0; r < rings; r++) begin
      batch_read(tile_addr(r, 'h05), 32'hCAFE_F00D, $sformatf("TILE[%0d][0x05] after BCAST", r));
      batch_read(tile_addr(r, 'h21), 32'h8421_1248, $sformatf("TILE[%0d][0x21] after BCAST", r));
      batch_read(tile_addr(r, 'h2B), 32'h0000_B7C5, $sformatf("TILE[%0d][0x2B] after BCAST", r));
      batch_read(tile_addr(r, 'h30), 32'h0000_0002, $sformatf("TILE[%0d][0x30] after BCAST", r));
    end
    batch_check();
    expect_read_error(BCAST_BASE, "BCAST[0]");
    expect_read_error(BCAST_BASE + 16'h00C0, "BCAST[0x30]");

    // unmapped addresses and other sizes
    foreach (unmapped[i]) begin
      expect_read_error(unmapped[i], "an unmapped address");
      expect_write_error(unmapped[i], 32'h1, "an unmapped address");
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      cmd = make_cmd(STATUS_ADDR, 1'b0, '0);
      cmd.size = 3'(size);
      ahb_do(cmd, data, code, waits);
      if (code != ERROR)
        fail($sformatf("STATUS read with hsize %0d answered %s", size, code_name(code)));
      cmd = make_cmd(ID_ADDR, 1'b0, '0);
      cmd.size = 3'(size);
      ahb_do(cmd, data, code, waits);
      if (code != ERROR)
        fail($sformatf("ID read with hsize %0d answered %s", size, code_name(code)));
      cmd = make_cmd(CTRL_ADDR, 1'b1, 32'h2);
      cmd.size = 3'(size);
      ahb_do(cmd, data, code, waits);
      if (code != ERROR)
        fail($sformatf("CTRL write with hsize %0d answered %s", size, code_name(code)));
    end
    expect_read(CTRL_ADDR, 32'h0, "CTRL after writes of other sizes");

    // a transfer with hsel low is not for this slave
    cmd = make_cmd(CTRL_ADDR, 1'b1, 32'h2);
    cmd.sel = 1'b0;
    ahb_do(cmd, data, code, waits);
    expect_read(CTRL_ADDR, 32'h0, "CTRL after a write with hsel low");

    // IDLE, BUSY and pipelined transfers
    cmd = make_cmd(CTRL_ADDR, 1'b1, 32'h2);
    cmd.trans = IDLE;
    ahb_do(cmd, data, code, waits);
    first_seq = ahb_pushed;
    cmd = make_cmd(STATUS_ADDR, 1'b0, '0);
    cmd.burst = 3'b001;
    ahb_push(cmd, seq);
    cmd = make_cmd(CTRL_ADDR, 1'b0, '0);
    cmd.burst = 3'b001;
    cmd.trans = BUSY;
    ahb_push(cmd, seq);
    cmd.trans = SEQ;
    ahb_push(cmd, seq);
    ahb_push(make_cmd(ID_ADDR, 1'b0, '0), seq);
    ahb_push(make_cmd(NU_INIT_ADDR, 1'b1, 32'h0000_2468), seq);
    ahb_push(make_cmd(NU_INIT_ADDR, 1'b0, '0), seq);
    ahb_push(make_cmd(ID_ADDR, 1'b0, '0), seq);
    ahb_wait(seq);
    if (rsp_rdata[first_seq % RESPONSE_SLOTS] !== ST_IDLE || rsp_code[first_seq % RESPONSE_SLOTS] != OKAY)
      fail("STATUS in a burst");
    if (rsp_rdata[(first_seq + 2) % RESPONSE_SLOTS] !== 32'h0 || rsp_code[(first_seq + 2) % RESPONSE_SLOTS] != OKAY)
      fail("CTRL as SEQ after BUSY");
    if (rsp_rdata[(first_seq + 3) % RESPONSE_SLOTS] !== ID_VALUE || rsp_waits[(first_seq + 3) % RESPONSE_SLOTS] != 0)
      fail("ID after a SEQ read not answered at once");
    if (rsp_rdata[(first_seq + 5) % RESPONSE_SLOTS] !== 32'h2468 || rsp_code[(first_seq + 5) % RESPONSE_SLOTS] != OKAY)
      fail($sformatf("NU_INIT read right behind its write: %h", rsp_rdata[(first_seq + 5) % RESPONSE_SLOTS]));
    if (rsp_rdata[(first_seq + 6) % RESPONSE_SLOTS] !== ID_VALUE)
      fail("ID behind a pipelined read");

    // INIT fills the mesh with NU_INIT
    expect_write(NU_INIT_ADDR, 32'h0000_1357, "NU_INIT");
    expect_write(CTRL_ADDR, 32'h4, "CTRL with INIT");
    expect_read(CTRL_ADDR, 32'h4, "CTRL.INIT while INIT runs");
    expect_read_error(mesh_addr(0, 0, 0), "MESH during INIT");
    for (int poll = 0; poll < 64; poll++) begin
      read_reg(STATUS_ADDR, data, code);
      if (code == OKAY && data[0])
        break;
      if (code == OKAY && data != ST_INIT)
        fail($sformatf("STATUS %h during INIT", data));
      if (poll == 63)
        fatal("INIT never finished");
    end
    expect_status(ST_IDLE, "after INIT");
    expect_read(CTRL_ADDR, 32'h0, "CTRL after INIT");
    foreach (init_rings[j])
      foreach (sectors[k]) begin
        int r;
        r = init_rings[j];
        batch_read(mesh_addr(r, sectors[k], 0), 32'h0, $sformatf("A of cell %0d,%0d after INIT", r, sectors[k]));
        batch_read(mesh_addr(r, sectors[k], 1), 32'h1357, $sformatf("nu of cell %0d,%0d after INIT", r, sectors[k]));
        batch_read(mesh_addr(r, sectors[k], 2), 32'h0, $sformatf("field of cell %0d,%0d after INIT", r, sectors[k]));
        batch_read(mesh_addr(r, sectors[k], 3), 32'h0, $sformatf("word 3 of cell %0d,%0d after INIT", r, sectors[k]));
      end
    batch_check();

    // mesh window fields, each written alone, rings 0 to 3 sharing one word
    expect_write(mesh_addr(1, 77, 0), 32'h1280_0001, "MESH A");
    expect_write(mesh_addr(2, 77, 2), 32'hFABC_5923, "MESH field");
    expect_write(mesh_addr(0, 77, 3), 32'hFFFF_FFFF, "MESH word 3");
    expect_write(mesh_addr(3, 76, 1), 32'hABCD_8765, "MESH nu");
    expect_write(mesh_addr(rings - 1, 127, 0), 32'h007F_FFFF, "MESH A");
    batch_read(mesh_addr(1, 77, 0), 32'hFF80_0001, "A sign-extended");
    batch_read(mesh_addr(1, 77, 1), 32'h1357, "nu beside a written A");
    batch_read(mesh_addr(1, 77, 2), 32'h0, "field beside a written A");
    batch_read(mesh_addr(2, 77, 2), 32'hFABC_F923, "field sign-extended");
    batch_read(mesh_addr(2, 77, 0), 32'h0, "A beside a written field");
    batch_read(mesh_addr(2, 77, 1), 32'h1357, "nu beside a written field");
    batch_read(mesh_addr(0, 77, 0), 32'h0, "A beside word 3");
    batch_read(mesh_addr(0, 77, 1), 32'h1357, "nu beside word 3");
    batch_read(mesh_addr(0, 77, 2), 32'h0, "field beside word 3");
    batch_read(mesh_addr(0, 77, 3), 32'h0, "word 3");
    batch_read(mesh_addr(3, 77, 0), 32'h0, "A of another ring in the word");
    batch_read(mesh_addr(3, 77, 1), 32'h1357, "nu of another ring in the word");
    batch_read(mesh_addr(3, 76, 1), 32'h8765, "nu written");
    batch_read(mesh_addr(3, 76, 0), 32'h0, "A beside a written nu");
    batch_read(mesh_addr(1, 76, 0), 32'h0, "A of the sector before");
    batch_read(mesh_addr(1, 78, 0), 32'h0, "A of the sector after");
    batch_read(mesh_addr(rings - 1, 127, 0), 32'h007F_FFFF, "A positive");
    batch_read(mesh_addr(rings - 1, 127, 1), 32'h1357, "nu beside a positive A");
    batch_check();
    if (rings < 16) begin
      expect_read_error(mesh_addr(rings, 0, 0), "MESH beyond RINGS");
      expect_write_error(mesh_addr(rings, 0, 0), 32'h1, "MESH beyond RINGS");
    end

    // rst_n alone restores every reset value
    pulse_rst_n(RST_N_WIDTH);
    await_crossing();
    check_clk_reset_values("after rst_n alone", 1'b0);

    // the case, with its configuration read back
    run_setup();
    check_shadow_readback("after setup");

    // accesses during a step
    push_word(0, 0);
    wait_stream(0, 1, 2 * LONGEST_STEP, "current word 0");
    clk_wait(16);
    expect_status(ST_STEP, "during a step");
    expect_read(CTRL_ADDR, 32'h1, "CTRL during a step");
    expect_read_error(mesh_addr(0, 0, 0), "MESH during a step");
    expect_write_error(mesh_addr(3, 0, 0), 32'h0012_3456, "MESH during a step");
    expect_read(tile_addr(TILE_RING, 'h28), tile_shadow[TILE_RING]['h28], "TILE word 0x28 during a step");
    if (n_results != 0)
      fail("step 0 ended before the checks made during it");
    ready_mode = 2;
    if (n_steps > 1)
      push_word(1, 0);

    // held writes of every kind, each rewriting a value the run already has
    batch_write(tile_addr(TILE_RING, 'h31), 32'h1);
    batch_write(tile_addr(TILE_RING, 'h2F), tile_shadow[TILE_RING]['h2F]);
    batch_write(BCAST_BASE + 16'h00C4, 32'h1);
    batch_write(WINDING_BASE + 16'(4 * 69), {30'h0, winding_shadow[69]});
    batch_write(SUBSTEPS_ADDR, 32'(substeps_shadow));
    batch_write(SLOT_RINGS_ADDR, slot_shadow);
    batch_write(PSI_SHIFT_ADDR, psi_shadow);
    batch_write(TORQUE_SHIFT_ADDR, torque_shadow);
    hclk_wait(2);
    if (n_results != 0)
      fail("step 0 ended before its held writes were issued");
    batch_write_wait();
    wait_stream(1, 1, 2 * LONGEST_STEP, "the result of step 0");
    clk_wait(10);
    expect_status(ST_IDLE | ST_RESULT, "with a result waiting");
    clk_wait(30);
    if (n_transfers != 1)
      fail("a current word was taken while a result waited");
    ready_mode = 0;
    for (int i = 2; i < n_steps; i++)
      push_word(i, 0);
    wait_stream(2, n_steps, n_steps * (LONGEST_STEP + 400) + 2000, "the results");
    compare_final_mesh();
  endtask

  // MAIN
  real watchdog_ns;
  int skew_seed;
  int tries;
  int rst_n_tries;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name != "workload" && test_name != "angle" && test_name != "wrap" && test_name != "torque_iron"
        && test_name != "negcurrent" && test_name != "resets" && test_name != "config_hold"
        && test_name != "saturate" && test_name != "registers" && test_name != "backpressure"
        && test_name != "stress" && test_name != "sums")
      fatal($sformatf("unknown test '%s'", test_name));
    load_case();
    cur_words[ZERO_WORD] = 64'h2A5C_0000_0000_0000;
    res_words[ZERO_WORD] = 128'h0;
    shadow_reset_clk_domain();
    watchdog_ns = 60000.0 + 60.0 * n_setup + 3.0 * LONGEST_STEP * (n_steps + 2)
                + (check_mesh != 0 ? 40.0 * 3 * 128 * rings : 0.0);
    if (test_name == "registers" || test_name == "resets")
      watchdog_ns = watchdog_ns + 100000.0;
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "config_hold": test_config_hold();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "stress": test_stress();
      default: test_compare_only();
    endcase
    closing_checks();
    if (test_name == "resets" && $test$plusargs("host_reset")) begin
      if (!$value$plusargs("skew_seed=%d", skew_seed))
        skew_seed = 1;
      if (!$value$plusargs("tries=%d", tries))
        tries = 2;
      if (!$value$plusargs("rst_n_tries=%d", rst_n_tries))
        rst_n_tries = 24;
      test_host_reset(skew_seed, tries, rst_n_tries);
      closing_checks();
    end
    if (test_name == "registers") begin
      test_meetings();
      closing_checks();
      test_mode_gates();
    end
    finish_run();
  end

endmodule
