module privet_tlc_unknown_input;

  // one request-valid cycle of unknown value on port 0, ten cycles after reset
  initial begin
    wait (privet_tlc_four_state.checking);
    repeat (10) @(negedge privet_tlc_four_state.clk);
    privet_tlc_four_state.req0_valid = 2'bxx;
    @(negedge privet_tlc_four_state.clk);
    privet_tlc_four_state.req0_valid = 2'b00;
  end

endmodule
