module tlc_csr_bridge (
  input  logic        csr_clk,
  input  logic        csr_reset,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:2] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,

  input  logic        clk,
  input  logic        reset,
  input  logic        reset_at_once,
  input  logic        test_enable,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        held_write;
  logic [15:2] held_address;
  logic [31:0] held_write_data;
  logic        result_error;
  logic [31:0] result_data;

  // register port side
  tlc_sync u_sync_core_reset (
    .clk      (csr_clk),
    .level_in (reset),
    .level_out(core_reset_sync)
  );

  // An acknowledge completes the access only while the core side has stayed
  // out of reset since it performed it. The core reset, as its synchronizer
  // asserts it at once, clears this synchronizer without waiting for a
  // csr_clk edge, so an acknowledge on its way is lost and the request stays
  // pending. The core side drops its acknowledge in reset and, with the
  // request still high, performs the access again after the reset. The
  // acknowledge is low while reset_at_once falls, because the core side's
  // acknowledge register takes reset_at_once too, from the first clk edge
  // on, and the core side's own reset leaves a cycle after it.
  tlc_sync_clear u_sync_acknowledge (
    .clk      (csr_clk),
    .clear    (reset_at_once),
    .level_in (acknowledge),
    .level_out(acknowledge_sync)
  );

  // a new request waits until the core side is out of reset and has dropped its acknowledge
  // the request on the pins in the acknowledge cycle is the one just answered, and a clk
  // reset can drop the acknowledge early enough to take it again, so that cycle is skipped
  logic capture;
  logic complete;
  assign capture = csr_req && !request && !csr_ack && !acknowledge_sync && !core_reset_sync;
  assign complete = request && acknowledge_sync;

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // held request, not reset because the core side can still copy it for two cycles
  // after a csr_clk reset has dropped the request
  logic held_clk;

  tlc_clock_gate u_held_gate (
    .clk        (csr_clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= csr_we;
    held_address <= csr_addr;
    held_write_data <= csr_wdata;
  end

  // reply
  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
    end else begin
      csr_ack <= complete;
      csr_err <= complete && result_error;
    end
  end

  logic reply_clk;

  tlc_clock_gate u_reply_gate (
    .clk        (csr_clk),
    .enable     (complete || csr_reset),
    .test_enable(test_enable),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (csr_reset) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= result_data;
    end
  end

  // core side
  logic busy;
  logic start;

  tlc_sync u_sync_request (
    .clk      (clk),
    .level_in (request),
    .level_out(request_sync)
  );

  assign start = request_sync && !busy && !acknowledge;

  // an access that finishes after the request was dropped by a csr_clk reset returns to idle unacknowledged
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
    if (reset || reset_at_once) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= request_sync;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // access copy
  logic access_clk;

  tlc_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_write_data <= held_write_data;
  end

  // result, no reset so that a read acknowledged just before a clk reset keeps its value
  logic result_clk;

  tlc_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (access_done),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_error <= access_error;
    result_data <= access_read_data;
  end

endmodule
