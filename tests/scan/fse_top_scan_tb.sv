// Shift-mode testbench of the top's gate-level netlist: each of the twelve scan chains must pass a random pattern with its expected length.
module fse_top_scan_tb;
  localparam int CHAINS = 12;
  localparam int CLK_CHAINS = 11;  // chains 0 to 10 on clk, chain 11 on hclk
  localparam int CHECKED = 1024;   // bits compared behind the longest chain
  localparam int LEAST = 64;       // fewest bits compared for any candidate length

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CLK_CHAINS-1:0] clk_scan_in = '0;
  logic hclk_scan_in = 1'b0;
  wire [CHAINS-1:0] scan_out;

  int expected [CHAINS];
  bit inverted [CHAINS];
  int clk_cycles;
  int hclk_cycles;
  logic [CLK_CHAINS-1:0] clk_sent [];
  logic [CLK_CHAINS-1:0] clk_seen [];
  logic hclk_sent [];
  logic hclk_seen [];
  int errors = 0;

  // Both clocks run in shift. hclk runs at its own rate, so a flop of the
  // wrong domain on a chain shifts out of step with the rest of it.
  always #5 clk = ~clk;
  always #6 hclk = ~hclk;

  // Shift mode holds scan_en and test_mode high. The scan flops have no
  // asynchronous reset and every clock gate is open in test mode, so both
  // resets are simply held released.
  fse_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .cur_valid(1'b0),
    .cur_ready(),
    .cur_data(64'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in({hclk_scan_in, clk_scan_in}),
    .scan_out(scan_out)
  );

  // A chain of L flops returns in cycle t the bit sent in cycle t-L, or its
  // complement when the chain inverts an odd number of times.
  function automatic bit clk_delay_matches(int chain, int length, bit invert);
    logic [CLK_CHAINS-1:0] seen;
    logic [CLK_CHAINS-1:0] sent;

    for (int t = length; t < clk_cycles; t++) begin
      seen = clk_seen[t];
      sent = clk_sent[t - length];
      if (seen[chain] !== (sent[chain] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit hclk_delay_matches(int length, bit invert);
    for (int t = length; t < hclk_cycles; t++) begin
      if (hclk_seen[t] !== (hclk_sent[t - length] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check(int chain, int cycles);
    int measured = 0;
    bit measured_invert = 1'b0;

    for (int candidate = 1; candidate <= cycles - LEAST && measured == 0; candidate++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (chain < CLK_CHAINS ? clk_delay_matches(chain, candidate, invert[0]) : hclk_delay_matches(candidate, invert[0])) begin
          measured = candidate;
          measured_invert = invert[0];
        end
      end
    end

    if (measured == 0) begin
      $display("chain %0d: the pattern does not come out at any length up to %0d", chain, cycles - LEAST);
      errors++;
    end else if (measured != expected[chain] || measured_invert != inverted[chain]) begin
      $display("chain %0d: %0d flops with inversion %0d, expected %0d with inversion %0d",
               chain, measured, measured_invert, expected[chain], inverted[chain]);
      errors++;
    end else begin
      $display("chain %0d: %0d flops, %0d bits passed", chain, measured, cycles - measured);
    end
  endfunction

  initial begin
    int seed;
    int value;

    // EXPECTED CHAINS
    clk_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      expected[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "SCAN FAIL: no +invert%0d", chain);
      inverted[chain] = value[0];
      if (chain < CLK_CHAINS && expected[chain] > clk_cycles)
        clk_cycles = expected[chain];
    end
    clk_cycles += CHECKED;
    hclk_cycles = expected[CHAINS-1] + CHECKED;
    clk_sent = new[clk_cycles];
    clk_seen = new[clk_cycles];
    hclk_sent = new[hclk_cycles];
    hclk_seen = new[hclk_cycles];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // SHIFT
    fork
      for (int t = 0; t < clk_cycles; t++) begin
        @(negedge clk);
        clk_seen[t] = scan_out[CLK_CHAINS-1:0];
        clk_sent[t] = CLK_CHAINS'($urandom);
        clk_scan_in = clk_sent[t];
      end
      for (int t = 0; t < hclk_cycles; t++) begin
        @(negedge hclk);
        hclk_seen[t] = scan_out[CHAINS-1];
        hclk_sent[t] = 1'($urandom);
        hclk_scan_in = hclk_sent[t];
      end
    join

    // LENGTH AND DATA
    for (int chain = 0; chain < CHAINS; chain++)
      check(chain, chain < CLK_CHAINS ? clk_cycles : hclk_cycles);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end
endmodule
