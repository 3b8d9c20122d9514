module tlc_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= level_in;
    stage_last <= stage_first;
  end

  assign level_out = stage_last;

endmodule
