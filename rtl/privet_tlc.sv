module privet_tlc
  import tlc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          csr_clk,
  input  logic          csr_rst_n,

  input  logic          rx0_valid,
  input  logic [511:0]  rx0_data,
  input  logic [1:0]    rx0_sop,
  input  logic [7:0]    rx0_sop_dw,
  input  logic [31:0]   rx0_seq,

  input  logic          rx1_valid,
  input  logic [511:0]  rx1_data,
  input  logic [1:0]    rx1_sop,
  input  logic [7:0]    rx1_sop_dw,
  input  logic [31:0]   rx1_seq,

  input  logic          rx2_valid,
  input  logic [511:0]  rx2_data,
  input  logic [1:0]    rx2_sop,
  input  logic [7:0]    rx2_sop_dw,
  input  logic [31:0]   rx2_seq,

  input  logic          rx3_valid,
  input  logic [511:0]  rx3_data,
  input  logic [1:0]    rx3_sop,
  input  logic [7:0]    rx3_sop_dw,
  input  logic [31:0]   rx3_seq,

  input  logic [1:0]    req0_valid,
  input  logic [255:0]  req0_hdr,

  input  logic [1:0]    req1_valid,
  input  logic [255:0]  req1_hdr,

  input  logic [1:0]    req2_valid,
  input  logic [255:0]  req2_hdr,

  input  logic [1:0]    req3_valid,
  input  logic [255:0]  req3_hdr,

  input  logic [1:0]    dlv0_valid,
  input  logic [31:0]   dlv0_seq,
  input  logic [3:0]    dlv0_kind,
  input  logic [5:0]    dlv0_tc,
  input  logic [1:0]    dlv0_ro,
  input  logic [1:0]    dlv0_ido,
  input  logic [31:0]   dlv0_id,
  input  logic [1:0]    dlv0_discard,

  input  logic [1:0]    dlv1_valid,
  input  logic [31:0]   dlv1_seq,
  input  logic [3:0]    dlv1_kind,
  input  logic [5:0]    dlv1_tc,
  input  logic [1:0]    dlv1_ro,
  input  logic [1:0]    dlv1_ido,
  input  logic [31:0]   dlv1_id,
  input  logic [1:0]    dlv1_discard,

  input  logic [1:0]    dlv2_valid,
  input  logic [31:0]   dlv2_seq,
  input  logic [3:0]    dlv2_kind,
  input  logic [5:0]    dlv2_tc,
  input  logic [1:0]    dlv2_ro,
  input  logic [1:0]    dlv2_ido,
  input  logic [31:0]   dlv2_id,
  input  logic [1:0]    dlv2_discard,

  input  logic [1:0]    dlv3_valid,
  input  logic [31:0]   dlv3_seq,
  input  logic [3:0]    dlv3_kind,
  input  logic [5:0]    dlv3_tc,
  input  logic [1:0]    dlv3_ro,
  input  logic [1:0]    dlv3_ido,
  input  logic [31:0]   dlv3_id,
  input  logic [1:0]    dlv3_discard,

  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic          csr_err,
  output logic [31:0]   csr_rdata,

  output logic          ras_fatal,
  output logic          ras_nonfatal,
  output logic          ras_corrected,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // resets
  logic       core_reset_sync;
  logic       csr_reset;
  logic       core_reset;
  logic [3:0] port_reset;

  tlc_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset_sync)
  );

  tlc_reset_sync u_reset_sync_csr (
    .clk      (csr_clk),
    .rst_n    (csr_rst_n),
    .scan_mode(scan_mode),
    .reset    (csr_reset)
  );

  // The registers and the log take copies of the core reset, each placed
  // beside its unit. Synthesis keeps a register whose wire is marked keep
  // apart from its twins.
  (* keep *) logic regs_reset;
  (* keep *) logic log_reset;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_sync;
    regs_reset <= core_reset_sync;
    log_reset <= core_reset_sync;
  end

  // partition resets, one register each in the north channel
  for (genvar p = 0; p < 4; p++) begin : g_port_reset
    (* keep *) logic reset_copy;

    always_ff @(posedge clk) begin
      reset_copy <= core_reset;
    end

    assign port_reset[p] = reset_copy;
  end

  // delivery descriptors, north channel
  logic [3:0][1:0]  dlv_valid_q;
  logic [3:0][31:0] dlv_seq_q;
  logic [3:0][3:0]  dlv_kind_q;
  logic [3:0][5:0]  dlv_tc_q;
  logic [3:0][1:0]  dlv_ro_q;
  logic [3:0][1:0]  dlv_ido_q;
  logic [3:0][31:0] dlv_id_q;
  logic [3:0][1:0]  dlv_discard_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dlv_valid_q <= '0;
    end else begin
      dlv_valid_q <= {dlv3_valid, dlv2_valid, dlv1_valid, dlv0_valid};
    end
  end

  always_ff @(posedge clk) begin
    dlv_seq_q <= {dlv3_seq, dlv2_seq, dlv1_seq, dlv0_seq};
    dlv_kind_q <= {dlv3_kind, dlv2_kind, dlv1_kind, dlv0_kind};
    dlv_tc_q <= {dlv3_tc, dlv2_tc, dlv1_tc, dlv0_tc};
    dlv_ro_q <= {dlv3_ro, dlv2_ro, dlv1_ro, dlv0_ro};
    dlv_ido_q <= {dlv3_ido, dlv2_ido, dlv1_ido, dlv0_ido};
    dlv_id_q <= {dlv3_id, dlv2_id, dlv1_id, dlv0_id};
    dlv_discard_q <= {dlv3_discard, dlv2_discard, dlv1_discard, dlv0_discard};
  end

  // configuration, north channel
  logic [15:0]      tick_div;
  logic [7:0]       timeout;
  logic [3:0]       flush;
  logic [3:0][15:0] cfg_tick_div_q;
  logic [3:0][7:0]  cfg_timeout_q;
  logic [3:0]       cfg_flush_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_tick_div_q <= {4{16'h03FF}};
      cfg_timeout_q <= {4{8'h32}};
      cfg_flush_q <= '0;
    end else begin
      cfg_tick_div_q <= {4{tick_div}};
      cfg_timeout_q <= {4{timeout}};
      cfg_flush_q <= flush;
    end
  end

  // events and records, north channel
  logic [3:0][4*COUNTERS-1:0] port_evt_count;
  logic [3:0]                 port_evt_incomplete;
  logic [3:0]                 port_evt_recovery;
  logic [3:0]                 port_rec_valid;
  logic [3:0]                 port_rec_first;
  logic [3:0][31:0]           port_rec_data;
  logic [3:0][4*COUNTERS-1:0] evt_count_q;
  logic [3:0]                 evt_incomplete_q;
  logic [3:0]                 evt_recovery_q;
  logic [3:0]                 rec_valid_q;
  logic [3:0]                 rec_first_q;
  logic [3:0][31:0]           rec_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      evt_count_q <= '0;
      evt_incomplete_q <= '0;
      evt_recovery_q <= '0;
      rec_valid_q <= '0;
    end else begin
      evt_count_q <= port_evt_count;
      evt_incomplete_q <= port_evt_incomplete;
      evt_recovery_q <= port_evt_recovery;
      rec_valid_q <= port_rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_first_q <= port_rec_first;
    rec_data_q <= port_rec_data;
  end

  // scan chains
  // Chains 0 to 7 run through the partitions in order, and the flow stitches
  // the top's own flops in after port 3. Chain 8 is stitched by the flow.
  logic [3:0][7:0] port_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic            register_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign register_scan_in = scan_in[8];
  assign scan_out = {1'b0, port_scan_out[3]};

  // partitions, west to east
  tlc_port u_port0 (
    .clk           (clk),
    .rst           (port_reset[0]),
    .rx_valid      (rx0_valid),
    .rx_data       (rx0_data),
    .rx_sop        (rx0_sop),
    .rx_sop_dw     (rx0_sop_dw),
    .rx_seq        (rx0_seq),
    .req_valid     (req0_valid),
    .req_hdr       (req0_hdr),
    .dlv_valid     (dlv_valid_q[0]),
    .dlv_seq       (dlv_seq_q[0]),
    .dlv_kind      (dlv_kind_q[0]),
    .dlv_tc        (dlv_tc_q[0]),
    .dlv_ro        (dlv_ro_q[0]),
    .dlv_ido       (dlv_ido_q[0]),
    .dlv_id        (dlv_id_q[0]),
    .dlv_discard   (dlv_discard_q[0]),
    .cfg_port      (2'd0),
    .cfg_tick_div  (cfg_tick_div_q[0]),
    .cfg_timeout   (cfg_timeout_q[0]),
    .cfg_flush     (cfg_flush_q[0]),
    .evt_count     (port_evt_count[0]),
    .evt_incomplete(port_evt_incomplete[0]),
    .evt_recovery  (port_evt_recovery[0]),
    .rec_valid     (port_rec_valid[0]),
    .rec_first     (port_rec_first[0]),
    .rec_data      (port_rec_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (port_scan_out[0])
  );

  tlc_port u_port1 (
    .clk           (clk),
    .rst           (port_reset[1]),
    .rx_valid      (rx1_valid),
    .rx_data       (rx1_data),
    .rx_sop        (rx1_sop),
    .rx_sop_dw     (rx1_sop_dw),
    .rx_seq        (rx1_seq),
    .req_valid     (req1_valid),
    .req_hdr       (req1_hdr),
    .dlv_valid     (dlv_valid_q[1]),
    .dlv_seq       (dlv_seq_q[1]),
    .dlv_kind      (dlv_kind_q[1]),
    .dlv_tc        (dlv_tc_q[1]),
    .dlv_ro        (dlv_ro_q[1]),
    .dlv_ido       (dlv_ido_q[1]),
    .dlv_id        (dlv_id_q[1]),
    .dlv_discard   (dlv_discard_q[1]),
    .cfg_port      (2'd1),
    .cfg_tick_div  (cfg_tick_div_q[1]),
    .cfg_timeout   (cfg_timeout_q[1]),
    .cfg_flush     (cfg_flush_q[1]),
    .evt_count     (port_evt_count[1]),
    .evt_incomplete(port_evt_incomplete[1]),
    .evt_recovery  (port_evt_recovery[1]),
    .rec_valid     (port_rec_valid[1]),
    .rec_first     (port_rec_first[1]),
    .rec_data      (port_rec_data[1]),
    .scan_en       (scan_en),
    .scan_in       (port_scan_out[0]),
    .scan_out      (port_scan_out[1])
  );

  tlc_port u_port2 (
    .clk           (clk),
    .rst           (port_reset[2]),
    .rx_valid      (rx2_valid),
    .rx_data       (rx2_data),
    .rx_sop        (rx2_sop),
    .rx_sop_dw     (rx2_sop_dw),
    .rx_seq        (rx2_seq),
    .req_valid     (req2_valid),
    .req_hdr       (req2_hdr),
    .dlv_valid     (dlv_valid_q[2]),
    .dlv_seq       (dlv_seq_q[2]),
    .dlv_kind      (dlv_kind_q[2]),
    .dlv_tc        (dlv_tc_q[2]),
    .dlv_ro        (dlv_ro_q[2]),
    .dlv_ido       (dlv_ido_q[2]),
    .dlv_id        (dlv_id_q[2]),
    .dlv_discard   (dlv_discard_q[2]),
    .cfg_port      (2'd2),
    .cfg_tick_div  (cfg_tick_div_q[2]),
    .cfg_timeout   (cfg_timeout_q[2]),
    .cfg_flush     (cfg_flush_q[2]),
    .evt_count     (port_evt_count[2]),
    .evt_incomplete(port_evt_incomplete[2]),
    .evt_recovery  (port_evt_recovery[2]),
    .rec_valid     (port_rec_valid[2]),
    .rec_first     (port_rec_first[2]),
    .rec_data      (port_rec_data[2]),
    .scan_en       (scan_en),
    .scan_in       (port_scan_out[1]),
    .scan_out      (port_scan_out[2])
  );

  tlc_port u_port3 (
    .clk           (clk),
    .rst           (port_reset[3]),
    .rx_valid      (rx3_valid),
    .rx_data       (rx3_data),
    .rx_sop        (rx3_sop),
    .rx_sop_dw     (rx3_sop_dw),
    .rx_seq        (rx3_seq),
    .req_valid     (req3_valid),
    .req_hdr       (req3_hdr),
    .dlv_valid     (dlv_valid_q[3]),
    .dlv_seq       (dlv_seq_q[3]),
    .dlv_kind      (dlv_kind_q[3]),
    .dlv_tc        (dlv_tc_q[3]),
    .dlv_ro        (dlv_ro_q[3]),
    .dlv_ido       (dlv_ido_q[3]),
    .dlv_id        (dlv_id_q[3]),
    .dlv_discard   (dlv_discard_q[3]),
    .cfg_port      (2'd3),
    .cfg_tick_div  (cfg_tick_div_q[3]),
    .cfg_timeout   (cfg_timeout_q[3]),
    .cfg_flush     (cfg_flush_q[3]),
    .evt_count     (port_evt_count[3]),
    .evt_incomplete(port_evt_incomplete[3]),
    .evt_recovery  (port_evt_recovery[3]),
    .rec_valid     (port_rec_valid[3]),
    .rec_first     (port_rec_first[3]),
    .rec_data      (port_rec_data[3]),
    .scan_en       (scan_en),
    .scan_in       (port_scan_out[2]),
    .scan_out      (port_scan_out[3])
  );

  // register port
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  // byte address, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] csr_addr_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign csr_addr_unused = csr_addr[1:0];

  tlc_csr_bridge u_bridge (
    .csr_clk          (csr_clk),
    .csr_reset        (csr_reset),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr[15:2]),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_err          (csr_err),
    .csr_rdata        (csr_rdata),
    .clk              (clk),
    .reset            (core_reset),
    .reset_at_once    (core_reset_sync),
    .test_enable      (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

  // registers and counters
  logic [2*CLASSES-1:0]    severity;
  logic [CLASSES-1:0]      mask;
  logic [3:0][CLASSES-1:0] status;
  logic                    log_clear;
  logic                    log_read;
  logic [7:0]              log_read_record;
  logic [2:0]              log_read_word;
  logic                    log_read_valid;
  logic [31:0]             log_read_data;
  logic [8:0]              log_count;
  logic [31:0]             log_overflow;

  tlc_regs u_regs (
    .clk              (clk),
    .reset            (regs_reset),
    .test_enable      (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .event_count      (evt_count_q),
    .event_incomplete (evt_incomplete_q),
    .event_recovery   (evt_recovery_q),
    .tick_div         (tick_div),
    .timeout          (timeout),
    .flush            (flush),
    .severity         (severity),
    .mask             (mask),
    .status           (status),
    .log_clear        (log_clear),
    .log_read         (log_read),
    .log_read_record  (log_read_record),
    .log_read_word    (log_read_word),
    .log_read_valid   (log_read_valid),
    .log_read_data    (log_read_data),
    .log_count        (log_count),
    .log_overflow     (log_overflow)
  );

  // record merge and log
  tlc_log u_log (
    .clk         (clk),
    .reset       (log_reset),
    .test_enable (scan_en),
    .record_valid(rec_valid_q),
    .record_first(rec_first_q),
    .record_data (rec_data_q),
    .mask        (mask),
    .clear       (log_clear),
    .read_request(log_read),
    .read_record (log_read_record),
    .read_word   (log_read_word),
    .read_valid  (log_read_valid),
    .read_data   (log_read_data),
    .count       (log_count),
    .overflow    (log_overflow)
  );

  // RAS lines
  tlc_ras u_ras (
    .clk          (clk),
    .reset        (core_reset),
    .status       (status),
    .severity     (severity),
    .ras_fatal    (ras_fatal),
    .ras_nonfatal (ras_nonfatal),
    .ras_corrected(ras_corrected)
  );

endmodule
