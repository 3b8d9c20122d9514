module tlc_port #(
  parameter int PW_WINDOW = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [1:0]   rx_sop,
  input  logic [7:0]   rx_sop_dw,
  input  logic [31:0]  rx_seq,
  input  logic [1:0]   req_valid,
  input  logic [255:0] req_hdr,
  input  logic [1:0]   dlv_valid,
  input  logic [31:0]  dlv_seq,
  input  logic [3:0]   dlv_kind,
  input  logic [5:0]   dlv_tc,
  input  logic [1:0]   dlv_ro,
  input  logic [1:0]   dlv_ido,
  input  logic [31:0]  dlv_id,
  input  logic [1:0]   dlv_discard,
  input  logic [1:0]   cfg_port,
  input  logic [15:0]  cfg_tick_div,
  input  logic [7:0]   cfg_timeout,
  input  logic         cfg_flush,
  output logic [55:0]  evt_count,
  output logic         evt_incomplete,
  output logic         evt_recovery,
  output logic         rec_valid,
  output logic         rec_first,
  output logic [31:0]  rec_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import tlc_pkg::*;

  // edge registers
  logic        reset;
  logic        flush;
  logic [1:0]  port;
  logic [15:0] tick_div;
  logic [7:0]  timeout;

  always_ff @(posedge clk) begin
    reset <= rst;
    flush <= cfg_flush;
    port <= cfg_port;
    tick_div <= cfg_tick_div;
    timeout <= cfg_timeout;
  end

  // cycle stamp, 0 in the cycle after the first edge that samples rst low
  logic [31:0] stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  // extraction
  logic [1:0]        lookup_valid;
  logic [1:0][6:0]   lookup_tag;
  logic [1:0]        completion;
  logic [1:0][127:0] header;
  logic [1:0]        posted_valid;
  logic [1:0][15:0]  posted_seq;
  logic [1:0][15:0]  posted_id;
  logic [1:0][2:0]   posted_tc;
  logic [31:0]       posted_arrival;
  logic [1:0][127:0] verdict_header;
  logic [31:0]       verdict_arrival;
  report_t [1:0]     malformed_report;
  logic [1:0]        posted_event;

  tlc_rx_extract u_rx_extract (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .stamp          (stamp),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_sop         (rx_sop),
    .rx_sop_dw      (rx_sop_dw),
    .rx_seq         (rx_seq),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .completion     (completion),
    .header         (header),
    .posted_valid   (posted_valid),
    .posted_seq     (posted_seq),
    .posted_id      (posted_id),
    .posted_tc      (posted_tc),
    .posted_arrival (posted_arrival),
    .verdict_header (verdict_header),
    .verdict_arrival(verdict_arrival),
    .malformed      (malformed_report),
    .posted_event   (posted_event)
  );

  // write-stage events
  logic [1:0]       update_valid;
  logic [1:0][6:0]  update_tag;
  logic [1:0]       update_live;
  logic [1:0]       update_untracked;
  logic [1:0]       update_write;
  logic [1:0][43:0] update_word;
  logic [1:0]       allocate_valid;
  logic [1:0][6:0]  allocate_tag;
  logic [1:0][43:0] allocate_word;
  logic [1:0]       mark_valid;
  logic [1:0][6:0]  mark_tag;
  logic             expire_valid;
  logic [6:0]       expire_tag;
  logic [6:0]       expire_next_tag;
  logic             expire_next_valid;

  // tag table
  logic [1:0][43:0] entry_word;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_untracked;
  logic [1:0]       entry_written;
  logic [7:0]       tick_count;
  logic [6:0]       scan_tag;
  logic             scan_valid;
  logic             scan_untracked;
  logic [7:0]       scan_stamp;
  logic [2:0]       scan_tag_high;
  logic [1:0][6:0]  check_tag;
  logic [1:0]       check_valid;

  tlc_tag_table u_tag_table (
    .clk             (clk),
    .rst             (reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .entry_word      (entry_word),
    .entry_valid     (entry_valid),
    .entry_untracked (entry_untracked),
    .entry_written   (entry_written),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_live     (update_live),
    .update_untracked(update_untracked),
    .update_write    (update_write),
    .update_word     (update_word),
    .allocate_valid  (allocate_valid),
    .allocate_tag    (allocate_tag),
    .allocate_word   (allocate_word),
    .mark_valid      (mark_valid),
    .mark_tag        (mark_tag),
    .expire_valid    (expire_valid),
    .expire_tag      (expire_tag),
    .tick_count      (tick_count),
    .scan_tag        (scan_tag),
    .scan_valid      (scan_valid),
    .scan_untracked  (scan_untracked),
    .scan_stamp      (scan_stamp),
    .scan_tag_high   (scan_tag_high),
    .check_tag       (check_tag),
    .check_valid     (check_valid)
  );

  // completion matcher
  logic          recovery;
  logic [1:0]    write_back;
  report_t [1:0] completion_report;
  logic [1:0]    completion_event;

  tlc_cpl_match u_cpl_match (
    .clk             (clk),
    .rst             (reset),
    .recovery        (recovery),
    .completion      (completion),
    .header          (header),
    .entry_word      (entry_word),
    .entry_valid     (entry_valid),
    .entry_untracked (entry_untracked),
    .entry_written   (entry_written),
    .allocate_valid  (allocate_valid),
    .allocate_tag    (allocate_tag),
    .allocate_word   (allocate_word),
    .mark_valid      (mark_valid),
    .mark_tag        (mark_tag),
    .expire_next_tag (expire_next_tag),
    .expire_next_valid(expire_next_valid),
    .expire_valid    (expire_valid),
    .expire_tag      (expire_tag),
    .write_back      (write_back),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_live     (update_live),
    .update_untracked(update_untracked),
    .update_write    (update_write),
    .update_word     (update_word),
    .verdict_header  (verdict_header),
    .verdict_arrival (verdict_arrival),
    .report          (completion_report),
    .completion_event(completion_event)
  );

  // request intake
  report_t [1:0] request_report;
  logic [1:0]    request_event;

  tlc_req_intake u_req_intake (
    .clk           (clk),
    .rst           (reset),
    .flush         (flush),
    .scan_en       (scan_en),
    .stamp         (stamp),
    .req_valid     (req_valid),
    .req_hdr       (req_hdr),
    .write_back    (write_back),
    .update_valid  (update_valid),
    .update_tag    (update_tag),
    .update_live   (update_live),
    .expire_valid  (expire_valid),
    .expire_tag    (expire_tag),
    .check_tag     (check_tag),
    .check_valid   (check_valid),
    .allocate_valid(allocate_valid),
    .allocate_tag  (allocate_tag),
    .allocate_word (allocate_word),
    .mark_valid    (mark_valid),
    .mark_tag      (mark_tag),
    .report        (request_report),
    .request_event (request_event)
  );

  // timeout scan
  report_t timeout_report;

  tlc_timeout_scan u_timeout_scan (
    .clk             (clk),
    .rst             (reset),
    .flush           (flush),
    .stamp           (stamp),
    .tick_div        (tick_div),
    .timeout         (timeout),
    .tick_count      (tick_count),
    .scan_tag        (scan_tag),
    .scan_valid      (scan_valid),
    .scan_untracked  (scan_untracked),
    .scan_stamp      (scan_stamp),
    .scan_tag_high   (scan_tag_high),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_live     (update_live),
    .update_untracked(update_untracked),
    .allocate_valid  (allocate_valid),
    .allocate_tag    (allocate_tag),
    .mark_valid      (mark_valid),
    .mark_tag        (mark_tag),
    .expire_next_tag (expire_next_tag),
    .expire_next_valid(expire_next_valid),
    .expire_valid    (expire_valid),
    .expire_tag      (expire_tag),
    .report          (timeout_report),
    .recovery        (recovery)
  );

  // ordering checker
  report_t [1:0]   order_report;
  report_t [1:0]   posted_report;
  logic [13:0][3:0] events_order;
  logic            incomplete;

  tlc_order_check #(
    .PW_WINDOW(PW_WINDOW)
  ) u_order_check (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .recovery      (recovery),
    .stamp         (stamp),
    .posted_valid  (posted_valid),
    .posted_seq    (posted_seq),
    .posted_id     (posted_id),
    .posted_tc     (posted_tc),
    .posted_header (header),
    .posted_arrival(posted_arrival),
    .dlv_valid     (dlv_valid),
    .dlv_seq       (dlv_seq),
    .dlv_kind      (dlv_kind),
    .dlv_tc        (dlv_tc),
    .dlv_ro        (dlv_ro),
    .dlv_ido       (dlv_ido),
    .dlv_id        (dlv_id),
    .dlv_discard   (dlv_discard),
    .order_report  (order_report),
    .posted_report (posted_report),
    .events        (events_order),
    .incomplete    (incomplete)
  );

  // reports in record order
  report_t [REPORTS-1:0] reports;

  assign reports[0] = completion_report[0];
  assign reports[1] = completion_report[1];
  assign reports[2] = order_report[0];
  assign reports[3] = order_report[1];
  assign reports[4] = timeout_report;
  assign reports[5] = malformed_report[0];
  assign reports[6] = malformed_report[1];
  assign reports[7] = request_report[0];
  assign reports[8] = request_report[1];
  assign reports[9] = posted_report[0];
  assign reports[10] = posted_report[1];

  // counter increments of the matching side
  logic [COUNTERS-1:0][3:0] events_match;

  always_comb begin
    events_match = '0;
    for (int index = 0; index < REPORTS; index++) begin
      if (index < REPORT_DELIVERY || (index >= REPORT_TIMEOUT && index < REPORT_POSTED_OVERFLOW)) begin
        if (reports[index].valid) begin
          events_match[reports[index].class_code] = events_match[reports[index].class_code] + 4'd1;
        end
      end
    end
    events_match[COUNT_COMPLETIONS] = 4'(completion_event[0]) + 4'(completion_event[1]);
    events_match[COUNT_POSTED] = 4'(posted_event[0]) + 4'(posted_event[1]);
    events_match[COUNT_REQUESTS] = 4'(request_event[0]) + 4'(request_event[1]);
  end

  tlc_report u_report (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .stamp         (stamp),
    .port          (port),
    .reports       (reports),
    .events_match  (events_match),
    .events_order  (events_order),
    .incomplete    (incomplete),
    .recovery      (recovery),
    .evt_count     (evt_count),
    .evt_incomplete(evt_incomplete),
    .evt_recovery  (evt_recovery),
    .rec_valid     (rec_valid),
    .rec_first     (rec_first),
    .rec_data      (rec_data)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
