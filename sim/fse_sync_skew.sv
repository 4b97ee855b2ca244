// Simulation model of the two-flop synchronizer that can pass a change one cycle late.
module fse_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        meta_q;
  logic        second_q;
  logic        third_q;
  logic        late_q = 1'b0;
  logic [31:0] draw_q = 32'h0;
  bit          seeded = 1'b0;
  int unsigned path_hash = 0;

  // instance hash, so that every synchronizer draws its own sequence
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++)
      path_hash = path_hash * 31 + int'(path[i]);
  end

  // A change is drawn early or late as it leaves the first stage, and keeps
  // that choice until it reaches q, so that q never steps back.
  always @(posedge clk) begin
    logic [31:0] next;
    meta_q   <= d;
    second_q <= meta_q;
    third_q  <= second_q;
    if (!fse_sync_skew::enable) begin
      late_q <= 1'b0;
      seeded = 1'b0;
    end else if (meta_q != second_q) begin
      next = seeded ? draw_q : (path_hash ^ (fse_sync_skew::seed * 32'h9E37_79B9)) | 32'h1;
      seeded = 1'b1;
      next = next ^ (next << 13);
      next = next ^ (next >> 17);
      next = next ^ (next << 5);
      draw_q <= next;
      late_q <= next[16];
      fse_sync_skew::changes++;
      if (next[16])
        fse_sync_skew::late++;
    end
  end

  assign q = late_q ? third_q : second_q;

endmodule
