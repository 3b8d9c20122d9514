// Two-flop synchronizer whose flops are cleared at once, without a clock
// edge, while clear is high. The level it carries must be low when clear
// falls, so that the release cannot meet a changing input.
module tlc_sync_clear (
  input  logic clk,
  input  logic clear,
  input  logic level_in,
  output logic level_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= level_in;
      stage_last <= stage_first;
    end
  end

  assign level_out = stage_last;

endmodule
