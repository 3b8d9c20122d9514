module tlc_port_unknown_input;

  // one request-valid cycle of unknown value, ten cycles after reset
  initial begin
    wait (tlc_port_four_state.checking);
    repeat (10) @(negedge tlc_port_four_state.clk);
    tlc_port_four_state.req_valid = 2'bxx;
    @(negedge tlc_port_four_state.clk);
    tlc_port_four_state.req_valid = 2'b00;
  end

endmodule
