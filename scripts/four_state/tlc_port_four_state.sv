`timescale 1ns/1ps

module tlc_port_four_state;

  parameter int CLOCK_PS = 1000;
  parameter int RESET_CYCLES = 16;
  parameter int CHECK_CYCLES = 2000;

  localparam int OUTPUTS = 6;

  logic         clk;
  logic         rst;
  logic         rx_valid;
  logic [511:0] rx_data;
  logic [1:0]   rx_sop;
  logic [7:0]   rx_sop_dw;
  logic [31:0]  rx_seq;
  logic [1:0]   req_valid;
  logic [255:0] req_hdr;
  logic [1:0]   dlv_valid;
  logic [31:0]  dlv_seq;
  logic [3:0]   dlv_kind;
  logic [5:0]   dlv_tc;
  logic [1:0]   dlv_ro;
  logic [1:0]   dlv_ido;
  logic [31:0]  dlv_id;
  logic [1:0]   dlv_discard;
  logic [1:0]   cfg_port;
  logic [15:0]  cfg_tick_div;
  logic [7:0]   cfg_timeout;
  logic         cfg_flush;
  logic [55:0]  evt_count;
  logic         evt_incomplete;
  logic         evt_recovery;
  logic         rec_valid;
  logic         rec_first;
  logic [31:0]  rec_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tlc_port dut (.*);

  string name [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_cycle [OUTPUTS];
  logic [63:0] first_value [OUTPUTS];
  int cycle;
  int failed;
  bit checking;

  task automatic sample(input int index, input logic [63:0] value, input logic unknown);
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_cycle[index] = cycle;
        first_value[index] = value;
      end
      unknown_cycles[index]++;
    end
  endtask

  always #(CLOCK_PS / 2000.0) clk = !clk;

  // idle inputs
  // a tick of 8 cycles and a limit of 4 ticks end the recovery period inside the window
  initial begin
    clk = 1'b0;
    rst = 1'b1;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_sop = '0;
    rx_sop_dw = '0;
    rx_seq = '0;
    req_valid = '0;
    req_hdr = '0;
    dlv_valid = '0;
    dlv_seq = '0;
    dlv_kind = '0;
    dlv_tc = '0;
    dlv_ro = '0;
    dlv_ido = '0;
    dlv_id = '0;
    dlv_discard = '0;
    cfg_port = '0;
    cfg_tick_div = 16'd7;
    cfg_timeout = 8'd4;
    cfg_flush = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    name[0] = "evt_count";
    name[1] = "evt_incomplete";
    name[2] = "evt_recovery";
    name[3] = "rec_valid";
    name[4] = "rec_first";
    name[5] = "rec_data";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
    cycle = 0;
    checking = 1'b0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    wait (cycle == CHECK_CYCLES);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("unknown %s in %0d of %0d cycles, first at cycle %0d: %h", name[index], unknown_cycles[index],
                 CHECK_CYCLES, first_cycle[index], first_value[index]);
      end
    end
    $display("checked %0d outputs over %0d cycles after reset", OUTPUTS, cycle);
    if (failed != 0) begin
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  // outputs, sampled at the falling edge
  // rec_data is checked while rec_valid is low too, because the interface holds it at 0 then
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      sample(0, 64'(evt_count), ^evt_count === 1'bx);
      sample(1, 64'(evt_incomplete), ^evt_incomplete === 1'bx);
      sample(2, 64'(evt_recovery), ^evt_recovery === 1'bx);
      sample(3, 64'(rec_valid), ^rec_valid === 1'bx);
      sample(4, 64'(rec_first), ^rec_first === 1'bx);
      sample(5, 64'(rec_data), ^rec_data === 1'bx);
    end
  end

endmodule
