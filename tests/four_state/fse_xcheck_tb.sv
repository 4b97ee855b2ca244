// Four-state check: no control output of the top is unknown once each reset has acted.
`timescale 1ns/1ps
module fse_xcheck_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic         hsel = 1'b0;
  logic [15:0]  haddr = 16'h0000;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = 32'h0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cur_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [11:0]  scan_out;
  int           errors = 0;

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
    .cur_valid (1'b0),
    .cur_ready (cur_ready),
    .cur_data  (64'h0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'h000),
    .scan_out  (scan_out)
  );

  task automatic check_controls(input string when);
    if ($isunknown(hreadyout)) begin $display("XCHECK FAIL: hreadyout unknown %s", when); errors++; end
    if ($isunknown(hresp))     begin $display("XCHECK FAIL: hresp unknown %s", when); errors++; end
    if ($isunknown(cur_ready)) begin $display("XCHECK FAIL: cur_ready unknown %s", when); errors++; end
    if ($isunknown(res_valid)) begin $display("XCHECK FAIL: res_valid unknown %s", when); errors++; end
    if ($isunknown(scan_out))  begin $display("XCHECK FAIL: scan_out unknown %s", when); errors++; end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    data = hrdata;
    error = hresp;
  endtask

  logic [31:0] data;
  logic        error;

  initial begin
    // Both resets asserted for their minimum widths, then released.
    repeat (4) @(posedge hclk);
    repeat (8) @(posedge clk);
    check_controls("while both resets are asserted");
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    repeat (10) @(posedge hclk);
    check_controls("after both resets");

    ahb_read(16'h0004, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      $display("XCHECK FAIL: STATUS read gives %h, response %b", data, error);
      errors++;
    end
    ahb_read(16'h000C, data, error);
    if ($isunknown(data) || data !== 32'd6) begin
      $display("XCHECK FAIL: SUBSTEPS reads %h after reset, expected 6", data);
      errors++;
    end
    check_controls("after register reads");

    // Each reset alone, asserted for its minimum width, must leave the controls known.
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    check_controls("while rst_n alone is asserted");
    rst_n <= 1'b1;
    repeat (10) @(posedge hclk);
    check_controls("after rst_n alone");
    hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    check_controls("while hresetn alone is asserted");
    hresetn <= 1'b1;
    repeat (10) @(posedge hclk);
    check_controls("after hresetn alone");

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown controls", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
