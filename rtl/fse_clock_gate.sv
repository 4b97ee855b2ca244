// Clock gate built on the ASAP7 integrated clock-gating cell.
module fse_clock_gate (
  input  logic clk,
  input  logic rst_n,       // synchronized reset of the clock's domain
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  logic cell_enable;
  logic test_enable;

  // The gate stays open during reset, so that the registers behind it take their reset values.
  assign cell_enable = enable | ~rst_n;
  assign test_enable = scan_en | test_mode;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
