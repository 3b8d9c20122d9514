module tlc_timeout_scan (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic [31:0]          stamp,
  input  logic [15:0]          tick_div,
  input  logic [7:0]           timeout,
  output logic [7:0]           tick_count,
  output logic [6:0]           scan_tag,
  input  logic                 scan_valid,
  input  logic                 scan_untracked,
  input  logic [7:0]           scan_stamp,
  input  logic [2:0]           scan_tag_high,
  input  logic [1:0]           update_valid,
  input  logic [1:0][6:0]      update_tag,
  input  logic [1:0]           update_live,
  input  logic [1:0]           update_untracked,
  input  logic [1:0]           allocate_valid,
  input  logic [1:0][6:0]      allocate_tag,
  input  logic [1:0]           mark_valid,
  input  logic [1:0][6:0]      mark_tag,
  output logic [6:0]           expire_next_tag,
  output logic                 expire_next_valid,
  output logic                 expire_valid,
  output logic [6:0]           expire_tag,
  output tlc_pkg::report_t     report,
  output logic                 recovery
);

  import tlc_pkg::*;

  // tick prescaler
  logic [15:0] divider;
  logic        tick;

  assign tick = divider >= tick_div;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= '0;
      tick_count <= '0;
    end else if (tick) begin
      divider <= '0;
      tick_count <= tick_count + 8'd1;
    end else begin
      divider <= divider + 16'd1;
    end
  end

  // recovery period of one timeout limit
  logic [7:0] recovery_ticks;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      recovery <= 1'b1;
      recovery_ticks <= '0;
    end else if (recovery & tick) begin
      recovery_ticks <= recovery_ticks + 8'd1;
      if ({1'b0, recovery_ticks} + 9'd1 >= {1'b0, timeout}) begin
        recovery <= 1'b0;
      end
    end
  end

  // a write in the write stage makes a scanned entry stale
  function automatic logic [1:0] stale(input logic [6:0] tag,
                                       input logic [1:0] update_valid_in,
                                       input logic [1:0][6:0] update_tag_in,
                                       input logic [1:0] update_live_in,
                                       input logic [1:0] update_untracked_in,
                                       input logic [1:0] allocate_valid_in,
                                       input logic [1:0][6:0] allocate_tag_in,
                                       input logic [1:0] mark_valid_in,
                                       input logic [1:0][6:0] mark_tag_in);
    logic rewritten;
    logic ended;
    logic released;
    rewritten = 1'b0;
    ended = 1'b0;
    released = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if ((allocate_valid_in[lane] && allocate_tag_in[lane] == tag) || (mark_valid_in[lane] && mark_tag_in[lane] == tag)) begin
        rewritten = 1'b1;
      end
      if (update_valid_in[lane] && update_tag_in[lane] == tag) begin
        ended = ended | ~update_live_in[lane];
        released = released | ~update_untracked_in[lane];
      end
    end
    return {rewritten | released, rewritten | ended};
  endfunction

  // one tag a cycle
  logic       read_valid;
  logic       read_untracked;
  logic [7:0] read_stamp;
  logic [2:0] read_tag_high;
  logic [6:0] read_tag;
  logic [1:0] read_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_tag <= '0;
    end else begin
      scan_tag <= scan_tag + 7'd1;
    end
    if (rst | flush) begin
      read_valid <= 1'b0;
      read_untracked <= 1'b0;
    end else begin
      read_valid <= scan_valid;
      read_untracked <= scan_untracked;
    end
    read_stamp <= scan_stamp;
    read_tag_high <= scan_tag_high;
    read_tag <= scan_tag;
    read_stale <= stale(scan_tag, update_valid, update_tag, update_live, update_untracked,
                        allocate_valid, allocate_tag, mark_valid, mark_tag);
  end

  // decision cycle
  logic [1:0] stale_now;
  logic       aged;
  logic       expire_entry;
  logic       expire_mark;

  assign stale_now = read_stale | stale(read_tag, update_valid, update_tag, update_live, update_untracked,
                                        allocate_valid, allocate_tag, mark_valid, mark_tag);
  assign aged = (tick_count - read_stamp) >= timeout;
  assign expire_entry = aged & read_valid & ~stale_now[0];
  assign expire_mark = aged & read_untracked & ~stale_now[1];
  assign expire_next_tag = read_tag;
  assign expire_next_valid = (expire_entry | expire_mark) & ~(rst | flush);

  // clear in the write stage, and report a timed-out request
  logic       timed_out;
  logic [9:0] timed_out_tag;
  logic [31:0] scan_arrival;

  always_ff @(posedge clk) begin
    expire_valid <= expire_next_valid;
    if (rst | flush) begin
      timed_out <= 1'b0;
    end else begin
      timed_out <= expire_entry;
    end
    expire_tag <= read_tag;
    timed_out_tag <= {read_tag_high, read_tag};
    scan_arrival <= stamp - 32'd1;
  end

  // The timeout scan is a third lane, ordered with the completions by their
  // table reads. A completion that read the table before the scan's read and
  // ended the entry is in its cycle 4 while the scan decides, so neither sees
  // the other there; it reaches the write stage with this timeout. The
  // completion came first and ended the request, so the timeout is not
  // reported. Its clear still goes to the table, where it agrees with the
  // completion's own.
  logic ended_before;

  always_comb begin
    ended_before = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (update_valid[lane] && update_tag[lane] == expire_tag && !update_live[lane]) begin
        ended_before = 1'b1;
      end
    end
  end

  assign report.valid = timed_out & ~ended_before;
  assign report.class_code = CLASS_TIMEOUT;
  assign report.lane = 1'b0;
  assign report.key = {6'd0, timed_out_tag};
  assign report.expected = '0;
  assign report.arrival = scan_arrival;
  assign report.header = '0;

endmodule
