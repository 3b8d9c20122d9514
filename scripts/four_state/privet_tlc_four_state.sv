`timescale 1ns/1ps

module privet_tlc_four_state;

  parameter int CLOCK_PS = 1000;
  parameter int CSR_CLOCK_PS = 10000;
  parameter int RESET_CYCLES = 8;
  parameter int CHECK_CYCLES = 2000;

  localparam int OUTPUTS = 6;

  logic          clk;
  logic          rst_n;
  logic          csr_clk;
  logic          csr_rst_n;
  logic          rx0_valid;
  logic [511:0]  rx0_data;
  logic [1:0]    rx0_sop;
  logic [7:0]    rx0_sop_dw;
  logic [31:0]   rx0_seq;
  logic          rx1_valid;
  logic [511:0]  rx1_data;
  logic [1:0]    rx1_sop;
  logic [7:0]    rx1_sop_dw;
  logic [31:0]   rx1_seq;
  logic          rx2_valid;
  logic [511:0]  rx2_data;
  logic [1:0]    rx2_sop;
  logic [7:0]    rx2_sop_dw;
  logic [31:0]   rx2_seq;
  logic          rx3_valid;
  logic [511:0]  rx3_data;
  logic [1:0]    rx3_sop;
  logic [7:0]    rx3_sop_dw;
  logic [31:0]   rx3_seq;
  logic [1:0]    req0_valid;
  logic [255:0]  req0_hdr;
  logic [1:0]    req1_valid;
  logic [255:0]  req1_hdr;
  logic [1:0]    req2_valid;
  logic [255:0]  req2_hdr;
  logic [1:0]    req3_valid;
  logic [255:0]  req3_hdr;
  logic [1:0]    dlv0_valid;
  logic [31:0]   dlv0_seq;
  logic [3:0]    dlv0_kind;
  logic [5:0]    dlv0_tc;
  logic [1:0]    dlv0_ro;
  logic [1:0]    dlv0_ido;
  logic [31:0]   dlv0_id;
  logic [1:0]    dlv0_discard;
  logic [1:0]    dlv1_valid;
  logic [31:0]   dlv1_seq;
  logic [3:0]    dlv1_kind;
  logic [5:0]    dlv1_tc;
  logic [1:0]    dlv1_ro;
  logic [1:0]    dlv1_ido;
  logic [31:0]   dlv1_id;
  logic [1:0]    dlv1_discard;
  logic [1:0]    dlv2_valid;
  logic [31:0]   dlv2_seq;
  logic [3:0]    dlv2_kind;
  logic [5:0]    dlv2_tc;
  logic [1:0]    dlv2_ro;
  logic [1:0]    dlv2_ido;
  logic [31:0]   dlv2_id;
  logic [1:0]    dlv2_discard;
  logic [1:0]    dlv3_valid;
  logic [31:0]   dlv3_seq;
  logic [3:0]    dlv3_kind;
  logic [5:0]    dlv3_tc;
  logic [1:0]    dlv3_ro;
  logic [1:0]    dlv3_ido;
  logic [31:0]   dlv3_id;
  logic [1:0]    dlv3_discard;
  logic          csr_req;
  logic          csr_we;
  logic [15:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic          csr_err;
  logic [31:0]   csr_rdata;
  logic          ras_fatal;
  logic          ras_nonfatal;
  logic          ras_corrected;
  logic          scan_en;
  logic          scan_mode;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  privet_tlc dut (.*);

  string name [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_cycle [OUTPUTS];
  logic [63:0] first_value [OUTPUTS];
  int cycle;
  int csr_cycle;
  int failed;
  bit checking;
  bit csr_checking;

  task automatic sample(input int index, input int at, input logic [63:0] value, input logic unknown);
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_cycle[index] = at;
        first_value[index] = value;
      end
      unknown_cycles[index]++;
    end
  endtask

  always #(CLOCK_PS / 2000.0) clk = !clk;

  // the register clock starts a quarter of a core period late, so its edges never meet the core clock's
  initial begin
    csr_clk = 1'b0;
    #(CLOCK_PS / 4000.0);
    forever #(CSR_CLOCK_PS / 2000.0) csr_clk = !csr_clk;
  end

  // idle inputs
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    {rx0_valid, rx0_data, rx0_sop, rx0_sop_dw, rx0_seq} = '0;
    {rx1_valid, rx1_data, rx1_sop, rx1_sop_dw, rx1_seq} = '0;
    {rx2_valid, rx2_data, rx2_sop, rx2_sop_dw, rx2_seq} = '0;
    {rx3_valid, rx3_data, rx3_sop, rx3_sop_dw, rx3_seq} = '0;
    {req0_valid, req0_hdr, req1_valid, req1_hdr} = '0;
    {req2_valid, req2_hdr, req3_valid, req3_hdr} = '0;
    {dlv0_valid, dlv0_seq, dlv0_kind, dlv0_tc, dlv0_ro, dlv0_ido, dlv0_id, dlv0_discard} = '0;
    {dlv1_valid, dlv1_seq, dlv1_kind, dlv1_tc, dlv1_ro, dlv1_ido, dlv1_id, dlv1_discard} = '0;
    {dlv2_valid, dlv2_seq, dlv2_kind, dlv2_tc, dlv2_ro, dlv2_ido, dlv2_id, dlv2_discard} = '0;
    {dlv3_valid, dlv3_seq, dlv3_kind, dlv3_tc, dlv3_ro, dlv3_ido, dlv3_id, dlv3_discard} = '0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    name[0] = "ras_fatal";
    name[1] = "ras_nonfatal";
    name[2] = "ras_corrected";
    name[3] = "csr_ack";
    name[4] = "csr_err";
    name[5] = "csr_rdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
    cycle = 0;
    csr_cycle = 0;
    checking = 1'b0;
    csr_checking = 1'b0;

    // each reset pin rises between edges of its own clock
    repeat (RESET_CYCLES) @(negedge csr_clk);
    csr_rst_n = 1'b1;
    csr_checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    wait (cycle == CHECK_CYCLES);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("unknown %s in %0d cycles, first at cycle %0d: %h", name[index], unknown_cycles[index],
                 first_cycle[index], first_value[index]);
      end
    end
    $display("checked %0d outputs over %0d clk and %0d csr_clk cycles after reset", OUTPUTS, cycle, csr_cycle);
    if (failed != 0) begin
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  // outputs, sampled at the falling edge of their clock
  // csr_err and csr_rdata are defined only with csr_ack
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      sample(0, cycle, 64'(ras_fatal), ^ras_fatal === 1'bx);
      sample(1, cycle, 64'(ras_nonfatal), ^ras_nonfatal === 1'bx);
      sample(2, cycle, 64'(ras_corrected), ^ras_corrected === 1'bx);
    end
  end

  always @(negedge csr_clk) begin
    if (csr_checking) begin
      csr_cycle++;
      sample(3, csr_cycle, 64'(csr_ack), ^csr_ack === 1'bx);
      sample(4, csr_cycle, 64'(csr_err), csr_ack === 1'b1 && ^csr_err === 1'bx);
      sample(5, csr_cycle, 64'(csr_rdata), csr_ack === 1'b1 && ^csr_rdata === 1'bx);
    end
  end

endmodule
