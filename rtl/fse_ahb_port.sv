// AHB-Lite slave with the ID register and the toggle crossing into the compute clock domain.
module fse_ahb_port #(
  parameter int RINGS = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,          // compute reset as it arrives at the block
  input  logic        rst_sync_n,     // compute reset after its synchronizer
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Compute-clock end of the crossing
  output logic        req_valid,
  output logic        req_block,      // a held write or mesh access is waiting
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        resp_done,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  localparam logic [31:0] ID_VALUE = 32'h4653_4501;

  // RESET HANDSHAKE
  // The hclk end stays in reset until the clk end has taken the reset and
  // left it again, so neither end can see a stale toggle. A compute reset
  // alone only makes the hclk end answer ERROR until it sees the clk end up.
  logic hresetn_sync;
  logic rst_seen_n;
  logic host_reset_q;
  logic host_wait_q;
  logic host_reset_seen;
  logic host_reset_echo;
  logic clk_up_q;
  logic clk_up_seen;
  logic port_reset;

  fse_sync u_sync_hresetn (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  fse_sync u_sync_rst (
    .clk (hclk),
    .d   (rst_n),
    .q   (rst_seen_n)
  );

  fse_sync u_sync_host_reset (
    .clk (clk),
    .d   (host_reset_q),
    .q   (host_reset_seen)
  );

  fse_sync u_sync_echo (
    .clk (hclk),
    .d   (host_reset_seen),
    .q   (host_reset_echo)
  );

  fse_sync u_sync_clk_up (
    .clk (hclk),
    .d   (clk_up_q),
    .q   (clk_up_seen)
  );

  // COMPUTE RESET TRACKING
  // clk_up_seen can still show the clk end up for several hclk cycles after
  // rst_n falls, longer than a minimum-width reset lasts. Once rst_n has been
  // seen asserted, the clk end therefore counts as up again only after
  // clk_up_seen has been seen low and is high with rst_n seen released.
  logic rst_noted_q;  // rst_n seen, clk end not yet seen in reset
  logic clk_down_q;   // clk end seen in reset, not yet seen up again
  logic clk_up;

  always_ff @(posedge hclk) begin
    if (!hresetn_sync || !clk_up_seen) begin
      rst_noted_q <= 1'b0;
      clk_down_q  <= 1'b1;
    end else if (!rst_seen_n) begin
      rst_noted_q <= ~clk_down_q;
    end else begin
      clk_down_q  <= 1'b0;
    end
  end

  assign clk_up = clk_up_seen & rst_seen_n & ~rst_noted_q & ~clk_down_q;

  // TOGGLES
  logic request_q;
  logic request_seen;
  logic ack_q;
  logic ack_seen;
  logic request_clear;

  fse_sync u_sync_request (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  fse_sync u_sync_ack (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  // HCLK END RESET
  // The request toggle is cleared only once the clk end has echoed the host
  // reset, and the host reset is released only once the acknowledge, which
  // the clk end copies from the toggle while in reset, is back at 0 too.
  // Cleared as hresetn_sync falls, the toggle could reach the clk end ahead
  // of the reset on its own synchronizer and be taken as a request.
  assign request_clear = host_reset_q & host_reset_echo;

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      host_reset_q <= 1'b1;
      host_wait_q  <= 1'b1;
    end else begin
      if (host_reset_echo && !request_q && !ack_seen) begin
        host_reset_q <= 1'b0;
      end
      if (!host_reset_q && !host_reset_echo && (clk_up_seen || !rst_seen_n)) begin
        host_wait_q <= 1'b0;
      end
    end
  end

  assign port_reset = ~hresetn_sync | host_reset_q | host_wait_q;

  // ADDRESS PHASE DECODE
  logic take;
  logic decode_id;
  logic decode_base;
  logic decode_winding;
  logic decode_tile;
  logic decode_bcast;
  logic decode_mesh;
  logic decode_bad;

  assign take           = hsel & hready & htrans[1];
  assign decode_id      = (haddr[15:2] == 14'd0);
  assign decode_base    = (haddr[15:6] == 10'd0) & (haddr[5:2] >= 4'd1) & (haddr[5:2] <= 4'd10);
  assign decode_winding = (haddr[15:9] == 7'b0000_010);
  assign decode_tile    = (haddr[15:13] == 3'b001) & (32'(haddr[12:9]) < RINGS);
  assign decode_bcast   = (haddr[15:9] == 7'b0100_000) & hwrite;
  assign decode_mesh    = haddr[15] & (32'(haddr[14:11]) < RINGS);
  assign decode_bad     = (hsize != 3'b010) | (haddr[1:0] != 2'b00)
                        | ~(decode_id | decode_base | decode_winding | decode_tile | decode_bcast | decode_mesh);

  // HCLK STATE
  typedef enum logic [2:0] {
    STATE_READY,
    STATE_ERROR,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_HELD
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        hreadyout_q;
  logic        hreadyout_d;
  logic        hresp_q;
  logic        hresp_d;
  logic [31:0] hrdata_d;
  logic        load_address;
  logic        load_wdata;
  logic        load_rdata;
  logic        issue;
  logic        host_bad_q;
  logic        host_id_q;
  logic        host_write_q;
  logic [15:2] host_addr_q;
  logic        response_err_q;
  logic [31:0] response_rdata_q;

  // A transfer accepted during the reset enters its data phase from STATE_HELD.
  logic entry;
  logic entry_bad;
  logic entry_id;
  logic entry_write;

  assign entry_bad   = (state_q == STATE_HELD) ? host_bad_q : decode_bad;
  assign entry_id    = (state_q == STATE_HELD) ? host_id_q : decode_id;
  assign entry_write = (state_q == STATE_HELD) ? host_write_q : hwrite;

  always_comb begin
    state_d      = state_q;
    hreadyout_d  = hreadyout_q;
    hresp_d      = hresp_q;
    hrdata_d     = ID_VALUE;
    load_address = 1'b0;
    load_wdata   = 1'b0;
    load_rdata   = 1'b0;
    issue        = 1'b0;
    entry        = 1'b0;
    case (state_q)
      STATE_READY: begin
        hreadyout_d = 1'b1;
        hresp_d     = 1'b0;
        if (take) begin
          load_address = 1'b1;
          entry        = ~port_reset;
          state_d      = STATE_HELD;
          hreadyout_d  = 1'b0;
        end
      end
      STATE_ERROR: begin
        state_d     = STATE_READY;
        hreadyout_d = 1'b1;
        hresp_d     = 1'b1;
      end
      STATE_ISSUE: begin
        load_wdata = 1'b1;
        if (!clk_up) begin
          state_d = STATE_ERROR;
          hresp_d = 1'b1;
        end else if (ack_seen == request_q) begin
          issue   = 1'b1;
          state_d = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        hrdata_d = response_rdata_q;
        if (ack_seen == request_q) begin
          if (response_err_q) begin
            state_d = STATE_ERROR;
            hresp_d = 1'b1;
          end else begin
            state_d     = STATE_READY;
            hreadyout_d = 1'b1;
            load_rdata  = ~host_write_q;
          end
        end
      end
      default: begin
        entry = ~port_reset;
      end
    endcase

    if (entry) begin
      if (entry_bad) begin
        state_d     = STATE_ERROR;
        hreadyout_d = 1'b0;
        hresp_d     = 1'b1;
      end else if (entry_id) begin
        state_d     = STATE_READY;
        hreadyout_d = 1'b1;
        hresp_d     = 1'b0;
        load_rdata  = ~entry_write;
      end else begin
        state_d     = STATE_ISSUE;
        hreadyout_d = 1'b0;
        hresp_d     = 1'b0;
      end
    end

    // A reset drops the transfer in progress.
    if (port_reset && state_d != STATE_HELD) begin
      state_d     = STATE_READY;
      hreadyout_d = 1'b1;
      hresp_d     = 1'b0;
      load_rdata  = 1'b0;
      issue       = 1'b0;
    end
  end

  // A transfer in the first cycle after hresetn rises meets the synchronized
  // reset still asserted for two or three more edges, so a capture is kept
  // for as long. Deep in reset the bus is idle and the state settles.
  logic [1:0] take_history_q;

  always_ff @(posedge hclk) begin
    take_history_q <= {take_history_q[0], take & ~hresetn_sync};
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      if (take || take_history_q != 2'b00) begin
        state_q <= STATE_HELD;
      end else begin
        state_q <= STATE_READY;
      end
      hreadyout_q <= ~take & (take_history_q == 2'b00);
      hresp_q     <= 1'b0;
    end else begin
      state_q     <= state_d;
      hreadyout_q <= hreadyout_d;
      hresp_q     <= hresp_d;
    end
  end

  // No transfer is issued while the port is in reset.
  always_ff @(posedge hclk) begin
    if (request_clear) begin
      request_q <= 1'b0;
    end else if (issue) begin
      request_q <= ~request_q;
    end
  end

  // hreadyout is held high from the moment hresetn is asserted, ahead of its
  // synchronizer, so the raw reset also reaches this output through one gate.
  assign hreadyout = hreadyout_q | ~hresetn;
  assign hresp     = hresp_q;

  // HCLK DATA REGISTERS
  logic address_clk;
  logic wdata_clk;
  logic rdata_clk;

  // The address and write data have no reset and must survive it when held.
  fse_clock_gate u_gate_address (
    .clk       (hclk),
    .rst_n     (1'b1),
    .enable    (load_address),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  fse_clock_gate u_gate_wdata (
    .clk       (hclk),
    .rst_n     (1'b1),
    .enable    (load_wdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
  );

  fse_clock_gate u_gate_rdata (
    .clk       (hclk),
    .rst_n     (~port_reset),
    .enable    (load_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge address_clk) begin
    host_bad_q   <= decode_bad;
    host_id_q    <= decode_id;
    host_write_q <= hwrite;
    host_addr_q  <= haddr[15:2];
  end

  // Held writes and mesh accesses keep the engine from taking a current word.
  logic        host_held;
  logic        host_block_q;
  logic [31:0] host_wdata_q;

  always_comb begin
    host_held = 1'b0;
    if (host_addr_q[15:6] == 10'd0) begin
      case (host_addr_q[5:2])
        4'd2:    host_held = hwdata[2];
        4'd3:    host_held = 1'b1;
        4'd6:    host_held = 1'b1;
        4'd7:    host_held = 1'b1;
        4'd8:    host_held = 1'b1;
        4'd9:    host_held = 1'b1;
        default: host_held = 1'b0;
      endcase
    end else begin
      host_held = ~host_addr_q[15];
    end
  end

  always_ff @(posedge wdata_clk) begin
    host_wdata_q <= hwdata;
    host_block_q <= host_addr_q[15] | (host_write_q & host_held);
  end

  logic [31:0] hrdata_q;

  always_ff @(posedge rdata_clk) begin
    if (port_reset) begin
      hrdata_q <= 32'd0;
    end else begin
      hrdata_q <= hrdata_d;
    end
  end

  assign hrdata = hrdata_q;

  // CLK END
  // In reset the acknowledge follows the request, so a request that meets a
  // reset is answered with ERROR and none is replayed after it.
  logic clk_end_reset;
  logic pending_q;
  logic new_request;
  logic capture_clk;
  logic response_clk;
  logic response_load;
  logic [1:0] release_q;

  // The clk end leaves a compute reset two cycles after the engine, because a
  // request issued just before the hclk end saw rst_n fall can arrive that
  // late after a minimum-width reset and must still meet the reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign clk_end_reset = ~release_q[1] | host_reset_seen;
  assign new_request   = ~clk_end_reset & ~pending_q & (request_seen != ack_q);
  assign response_load = pending_q & resp_done;

  always_ff @(posedge clk) begin
    if (clk_end_reset) begin
      ack_q     <= request_seen;
      pending_q <= 1'b0;
      clk_up_q  <= 1'b0;
    end else begin
      clk_up_q <= 1'b1;
      if (new_request) begin
        pending_q <= 1'b1;
      end else if (response_load) begin
        pending_q <= 1'b0;
        ack_q     <= ~ack_q;
      end
    end
  end

  fse_clock_gate u_gate_capture (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (new_request),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  fse_clock_gate u_gate_response (
    .clk       (clk),
    .rst_n     (~clk_end_reset),
    .enable    (response_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  logic [15:2] req_addr_q;
  logic        req_write_q;
  logic [31:0] req_wdata_q;
  logic        req_block_q;

  always_ff @(posedge capture_clk) begin
    req_addr_q  <= host_addr_q;
    req_write_q <= host_write_q;
    req_wdata_q <= host_wdata_q;
    req_block_q <= host_block_q;
  end

  always_ff @(posedge response_clk) begin
    if (clk_end_reset) begin
      response_err_q   <= 1'b1;
      response_rdata_q <= 32'd0;
    end else begin
      response_err_q   <= resp_err;
      response_rdata_q <= resp_rdata;
    end
  end

  assign req_valid = pending_q;
  assign req_block = pending_q & req_block_q;
  assign req_addr  = req_addr_q;
  assign req_write = req_write_q;
  assign req_wdata = req_wdata_q;

endmodule
