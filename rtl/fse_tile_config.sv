// Configuration registers of the ring: masks, constants and the read port over them and the B-H table.
module fse_tile_config (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic           cfg_we,
  input  logic [6:0]     cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic [31:0]    cfg_rdata,
  input  logic [1023:0]  table_words,
  output logic [31:0]    table_write,
  output logic [31:0]    table_wdata,
  output logic [127:0]   iron_mask,
  output logic [127:0]   wneg_mask,
  output logic [15:0]    cang,
  output logic [15:0]    cout,
  output logic [15:0]    cin,
  output logic [15:0]    cbr,
  output logic [15:0]    cbt,
  output logic [3:0]     jshift,
  output logic [3:0]     kdt,
  output logic [22:0]    area,
  output logic           gap_outer,
  output logic           gap_inner
);

  localparam logic [6:0] ADDR_IRON   = 7'h20;
  localparam logic [6:0] ADDR_WNEG   = 7'h24;
  localparam logic [6:0] ADDR_CANG   = 7'h28;
  localparam logic [6:0] ADDR_COUT   = 7'h29;
  localparam logic [6:0] ADDR_CIN    = 7'h2A;
  localparam logic [6:0] ADDR_CBR    = 7'h2B;
  localparam logic [6:0] ADDR_CBT    = 7'h2C;
  localparam logic [6:0] ADDR_JSHIFT = 7'h2D;
  localparam logic [6:0] ADDR_KDT    = 7'h2E;
  localparam logic [6:0] ADDR_AREA   = 7'h2F;
  localparam logic [6:0] ADDR_FLAGS  = 7'h30;
  localparam int         WORDS       = 49;      // 0x00 to 0x30

  // INPUT REGISTERS
  // No read strobe exists, so the address and read data registers load in every cycle.
  logic        write_q;
  logic [6:0]  address_q;
  logic [31:0] wdata_q;
  logic        wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= cfg_addr;
  end

  fse_clock_gate u_wdata_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_we),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= cfg_wdata;
  end

  // WORD WRITE ENABLES
  logic [WORDS-1:0] word_write;
  logic [WORDS-1:32] word_clk;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_write[word] = write_q & (address_q == 7'(word));
  end

  assign table_write = word_write[31:0];
  assign table_wdata = wdata_q;

  for (genvar word = 32; word < WORDS; word++) begin : g_gate
    fse_clock_gate u_word_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (word_write[word]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (word_clk[word])
    );
  end

  // MASKS
  for (genvar index = 0; index < 4; index++) begin : g_mask
    logic [31:0] iron_q;
    logic [31:0] wneg_q;

    always_ff @(posedge word_clk[ADDR_IRON + index]) begin
      iron_q <= wdata_q;
    end

    always_ff @(posedge word_clk[ADDR_WNEG + index]) begin
      wneg_q <= wdata_q;
    end

    assign iron_mask[32 * index +: 32] = iron_q;
    assign wneg_mask[32 * index +: 32] = wneg_q;
  end

  // CONSTANTS AND FLAGS
  logic [15:0] cang_q;
  logic [15:0] cout_q;
  logic [15:0] cin_q;
  logic [15:0] cbr_q;
  logic [15:0] cbt_q;
  logic [3:0]  jshift_q;
  logic [3:0]  kdt_q;
  logic [22:0] area_q;
  logic [1:0]  flags_q;

  always_ff @(posedge word_clk[ADDR_CANG]) begin
    if (!rst_n) begin
      cang_q <= 16'd0;
    end else begin
      cang_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_COUT]) begin
    if (!rst_n) begin
      cout_q <= 16'd0;
    end else begin
      cout_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_CIN]) begin
    if (!rst_n) begin
      cin_q <= 16'd0;
    end else begin
      cin_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_CBR]) begin
    if (!rst_n) begin
      cbr_q <= 16'd0;
    end else begin
      cbr_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_CBT]) begin
    if (!rst_n) begin
      cbt_q <= 16'd0;
    end else begin
      cbt_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_JSHIFT]) begin
    if (!rst_n) begin
      jshift_q <= 4'd0;
    end else begin
      jshift_q <= wdata_q[3:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_KDT]) begin
    if (!rst_n) begin
      kdt_q <= 4'd0;
    end else begin
      kdt_q <= wdata_q[3:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_AREA]) begin
    if (!rst_n) begin
      area_q <= 23'd0;
    end else begin
      area_q <= wdata_q[22:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_FLAGS]) begin
    if (!rst_n) begin
      flags_q <= 2'd0;
    end else begin
      flags_q <= wdata_q[1:0];
    end
  end

  assign cang      = cang_q;
  assign cout      = cout_q;
  assign cin       = cin_q;
  assign cbr       = cbr_q;
  assign cbt       = cbt_q;
  assign jshift    = jshift_q;
  assign kdt       = kdt_q;
  assign area      = area_q;
  assign gap_outer = flags_q[0];
  assign gap_inner = flags_q[1];

  // READ PORT
  logic [31:0] table_word;
  logic [31:0] iron_word;
  logic [31:0] wneg_word;
  logic [31:0] read_word;
  logic [31:0] rdata_q;

  assign table_word = table_words[32 * address_q[4:0] +: 32];
  assign iron_word  = iron_mask[32 * address_q[1:0] +: 32];
  assign wneg_word  = wneg_mask[32 * address_q[1:0] +: 32];

  always_comb begin
    if (address_q < ADDR_IRON) begin
      read_word = table_word;
    end else begin
      case (address_q)
        ADDR_IRON,
        ADDR_IRON + 7'd1,
        ADDR_IRON + 7'd2,
        ADDR_IRON + 7'd3:   read_word = iron_word;
        ADDR_WNEG,
        ADDR_WNEG + 7'd1,
        ADDR_WNEG + 7'd2,
        ADDR_WNEG + 7'd3:   read_word = wneg_word;
        ADDR_CANG:          read_word = {16'd0, cang_q};
        ADDR_COUT:          read_word = {16'd0, cout_q};
        ADDR_CIN:           read_word = {16'd0, cin_q};
        ADDR_CBR:           read_word = {16'd0, cbr_q};
        ADDR_CBT:           read_word = {16'd0, cbt_q};
        ADDR_JSHIFT:        read_word = {28'd0, jshift_q};
        ADDR_KDT:           read_word = {28'd0, kdt_q};
        ADDR_AREA:          read_word = {9'd0, area_q};
        ADDR_FLAGS:         read_word = {30'd0, flags_q};
        default:            read_word = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= read_word;
  end

  assign cfg_rdata = rdata_q;

endmodule
