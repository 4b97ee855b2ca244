// Read-to-write latency of every bank, measured at the SRAM pins over one step.
`timescale 1ns/1ps
module fse_latency_tb;

  localparam int BANKS = 4;
  parameter int LIMIT = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cur_valid = 1'b0;
  logic         cur_ready;
  logic [63:0]  cur_data = 64'h0480_0000_0000_0000;
  logic         res_valid;
  logic [127:0] res_data;
  logic [11:0]  scan_out;

  fse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_data  (cur_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'h000),
    .scan_out  (scan_out)
  );

  // SRAM PIN MONITOR
  logic [1:0] ce [BANKS];
  logic [1:0] we [BANKS];
  logic [5:0] addr [BANKS][2];

  assign ce[0]      = {dut.g_bank[0].u_bank.u_ram_odd.ce, dut.g_bank[0].u_bank.u_ram_even.ce};
  assign we[0]      = {dut.g_bank[0].u_bank.u_ram_odd.we, dut.g_bank[0].u_bank.u_ram_even.we};
  assign addr[0][0] = dut.g_bank[0].u_bank.u_ram_even.addr;
  assign addr[0][1] = dut.g_bank[0].u_bank.u_ram_odd.addr;
  assign ce[1]      = {dut.g_bank[1].u_bank.u_ram_odd.ce, dut.g_bank[1].u_bank.u_ram_even.ce};
  assign we[1]      = {dut.g_bank[1].u_bank.u_ram_odd.we, dut.g_bank[1].u_bank.u_ram_even.we};
  assign addr[1][0] = dut.g_bank[1].u_bank.u_ram_even.addr;
  assign addr[1][1] = dut.g_bank[1].u_bank.u_ram_odd.addr;
  assign ce[2]      = {dut.g_bank[2].u_bank.u_ram_odd.ce, dut.g_bank[2].u_bank.u_ram_even.ce};
  assign we[2]      = {dut.g_bank[2].u_bank.u_ram_odd.we, dut.g_bank[2].u_bank.u_ram_even.we};
  assign addr[2][0] = dut.g_bank[2].u_bank.u_ram_even.addr;
  assign addr[2][1] = dut.g_bank[2].u_bank.u_ram_odd.addr;
  assign ce[3]      = {dut.g_bank[3].u_bank.u_ram_odd.ce, dut.g_bank[3].u_bank.u_ram_even.ce};
  assign we[3]      = {dut.g_bank[3].u_bank.u_ram_odd.we, dut.g_bank[3].u_bank.u_ram_even.we};
  assign addr[3][0] = dut.g_bank[3].u_bank.u_ram_even.addr;
  assign addr[3][1] = dut.g_bank[3].u_bank.u_ram_odd.addr;

  longint cycle = 0;
  longint last_read [BANKS][128];
  int     latency_min [BANKS];
  int     latency_max [BANKS];
  int     writes [BANKS];
  int     errors = 0;
  logic   stepping = 1'b0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      latency_min[bank] = 1 << 30;
      latency_max[bank] = -1;
      writes[bank] = 0;
      for (int sector = 0; sector < 128; sector++) begin
        last_read[bank][sector] = -1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stepping) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int sector;
          sector = 2 * addr[bank][parity] + parity;
          if (ce[bank][parity] && !we[bank][parity]) begin
            last_read[bank][sector] = cycle;
          end
          if (ce[bank][parity] && we[bank][parity]) begin
            int latency;
            latency = int'(cycle - last_read[bank][sector]);
            writes[bank]++;
            if (latency < latency_min[bank]) latency_min[bank] = latency;
            if (latency > latency_max[bank]) latency_max[bank] = latency;
          end
        end
      end
    end
  end

  // AHB WRITE
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    if (hresp) begin
      $display("LATENCY FAIL: AHB write of %h to %h answered with ERROR", data, address);
      errors++;
    end
  endtask

  initial begin
    repeat (12) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge hclk);
    ahb_write(16'h0008, 32'h4);
    repeat (200) @(posedge clk);
    ahb_write(16'h000C, 32'h1);
    ahb_write(16'h0008, 32'h1);
    stepping <= 1'b1;
    @(posedge clk);
    cur_valid <= 1'b1;
    @(posedge clk);
    while (!cur_ready) @(posedge clk);
    cur_valid <= 1'b0;
    while (!res_valid) @(posedge clk);
    repeat (4) @(posedge clk);
    stepping <= 1'b0;

    for (int bank = 0; bank < BANKS; bank++) begin
      $display("bank %0d: %0d writes, read-to-write latency %0d to %0d cycles", bank, writes[bank], latency_min[bank], latency_max[bank]);
      if (writes[bank] != 128) begin
        $display("LATENCY FAIL: bank %0d wrote %0d words in one substep, expected 128", bank, writes[bank]);
        errors++;
      end
      if (latency_min[bank] != latency_max[bank]) begin
        $display("LATENCY FAIL: bank %0d latency is not fixed", bank);
        errors++;
      end
      if (latency_max[bank] > LIMIT || latency_max[bank] % 2 == 0) begin
        $display("LATENCY FAIL: bank %0d latency %0d is even or over %0d", bank, latency_max[bank], LIMIT);
        errors++;
      end
      if (latency_max[bank] != latency_max[0]) begin
        $display("LATENCY FAIL: bank %0d latency differs from bank 0", bank);
        errors++;
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max[0]);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
