// Shift-mode testbench of the tile's gate-level netlist: each scan chain must pass a random pattern with its expected length.
module fse_tile_scan_tb;
  localparam int CHAINS = 4;
  localparam int LONGEST = 2000;
  localparam int CYCLES = LONGEST + 600;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int expected [CHAINS];
  int measured [CHAINS];
  int errors = 0;

  always #5 clk = ~clk;

  // Shift mode: scan enable high and every clock gate open.
  fse_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .tin_valid(1'b0),
    .tin_first(1'b0),
    .tin_last(1'b0),
    .tin_start(7'd0),
    .tin_data(120'd0),
    .tout_valid(),
    .tout_data(),
    .cfg_we(1'b0),
    .cfg_addr(7'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A chain of L flops returns bit t-L in cycle t, inverted when L is odd,
  // because SDFH drives its successor from QN.
  function automatic bit delay_matches(int chain, int length);
    for (int t = length; t < CYCLES; t++) begin
      if (seen[t][chain] !== (sent[t - length][chain] ^ length[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    int length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      expected[chain] = length;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // SHIFT
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
    end

    // LENGTH AND DATA
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int candidate = 1; candidate <= LONGEST; candidate++) begin
        if (delay_matches(chain, candidate)) begin
          measured[chain] = candidate;
          break;
        end
      end
      if (measured[chain] == 0) begin
        $display("chain %0d: the pattern does not come out at any length up to %0d", chain, LONGEST);
        errors++;
      end else if (measured[chain] != expected[chain]) begin
        $display("chain %0d: %0d flops, expected %0d", chain, measured[chain], expected[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits passed", chain, measured[chain], CYCLES - measured[chain]);
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end
endmodule
