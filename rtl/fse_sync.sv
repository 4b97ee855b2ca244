// Two-flop synchronizer for one level from another clock domain.
module fse_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    q      <= meta_q;
  end

endmodule
