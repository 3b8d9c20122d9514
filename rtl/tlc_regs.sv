module tlc_regs
  import tlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [15:2]                access_address,
  // the widest register holds 20 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       access_done,
  output logic                       access_error,
  output logic [31:0]                access_read_data,

  input  logic [3:0][4*COUNTERS-1:0] event_count,
  input  logic [3:0]                 event_incomplete,
  input  logic [3:0]                 event_recovery,

  output logic [15:0]                tick_div,
  output logic [7:0]                 timeout,
  output logic [3:0]                 flush,
  output logic [2*CLASSES-1:0]       severity,
  output logic [CLASSES-1:0]         mask,
  output logic [3:0][CLASSES-1:0]    status,

  output logic                       log_clear,
  output logic                       log_read,
  output logic [7:0]                 log_read_record,
  output logic [2:0]                 log_read_word,
  input  logic                       log_read_valid,
  input  logic [31:0]                log_read_data,
  input  logic [8:0]                 log_count,
  input  logic [31:0]                log_overflow
);

  localparam logic [31:0] BLOCK_ID = 32'h544C_0100;

  // access stage beside the registers, since the bridge stands at the far
  // side of the die
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
    request_write <= access_write;
    request_address <= access_address;
    request_write_data <= access_write_data;
  end

  // address decode
  logic [15:0] address;
  logic        decode_valid;
  logic        select_id;
  logic        select_tick_div;
  logic        select_timeout;
  logic        select_severity;
  logic        select_mask;
  logic        select_flush;
  logic        select_status;
  logic        select_log_count;
  logic        select_log_overflow;
  logic        select_log_clear;
  logic        select_counter;
  logic        select_log;

  assign address = {request_address, 2'b00};

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_id <= address == 16'h0000;
    select_tick_div <= address == 16'h0008;
    select_timeout <= address == 16'h000C;
    select_severity <= address == 16'h0010;
    select_mask <= address == 16'h0014;
    select_flush <= address == 16'h0018;
    select_status <= address[15:4] == 12'h002;
    select_log_count <= address == 16'h0030;
    select_log_overflow <= address == 16'h0034;
    select_log_clear <= address == 16'h0038;
    select_counter <= address[15:8] == 8'h01 && address[5:2] < 4'(COUNTERS);
    select_log <= address[15:13] == 3'b001;
  end

  // access checks
  logic mapped;
  logic read_only;
  logic error;
  logic write_enable;

  assign mapped = select_id || select_tick_div || select_timeout || select_severity
               || select_mask || select_flush || select_status || select_log_count
               || select_log_overflow || select_log_clear || select_counter || select_log;
  assign read_only = select_id || select_log_count || select_log_overflow || select_log;
  assign error = !mapped || (request_write && read_only);
  assign write_enable = decode_valid && request_write && !error;

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_div <= 16'h03FF;
      timeout <= 8'h32;
      severity <= 20'h7AAAA;
      mask <= '0;
    end else if (write_enable) begin
      if (select_tick_div) begin
        tick_div <= request_write_data[15:0];
      end
      if (select_timeout) begin
        timeout <= request_write_data[7:0];
      end
      if (select_severity) begin
        severity <= request_write_data[2*CLASSES-1:0];
      end
      if (select_mask) begin
        mask <= request_write_data[CLASSES-1:0];
      end
    end
  end

  // flush and log clear pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= '0;
      log_clear <= 1'b0;
    end else begin
      flush <= (write_enable && select_flush) ? request_write_data[3:0] : 4'b0000;
      log_clear <= write_enable && select_log_clear && request_write_data[0];
    end
  end

  // increments, registered beside the counters
  logic [3:0][4*COUNTERS-1:0] increment;

  always_ff @(posedge clk) begin
    increment <= event_count;
  end

  // counter clears, registered to cut the decode fanout from the counter update
  logic [4*COUNTERS-1:0] counter_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_clear <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          counter_clear[COUNTERS*p+c] <= write_enable && select_counter
                                      && request_address[7:6] == 2'(p) && request_address[5:2] == 4'(c);
        end
      end
    end
  end

  // counters
  logic [3:0][15:0][31:0] counter_value;

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      logic [3:0]  step;
      logic [32:0] sum;
      logic        load;
      logic        counter_clk;
      logic [31:0] value;

      assign step = increment[p][4*c+:4];
      assign sum = {1'b0, value} + {29'd0, step};
      assign load = reset || counter_clear[COUNTERS*p+c] || step != 4'd0;

      tlc_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(test_enable),
        .gated_clk  (counter_clk)
      );

      // a clear in the same cycle as an increment wins, and a carry out saturates
      always_ff @(posedge counter_clk) begin
        if (reset || counter_clear[COUNTERS*p+c]) begin
          value <= '0;
        end else begin
          value <= sum[31:0] | {32{sum[32]}};
        end
      end

      assign counter_value[p][c] = value;
    end

    for (genvar c = COUNTERS; c < 16; c++) begin : g_unused
      assign counter_value[p][c] = '0;
    end

    // status, a new report wins over a clear of its bit
    logic [CLASSES-1:0] seen;
    logic [CLASSES-1:0] clear;

    for (genvar c = 0; c < CLASSES; c++) begin : g_seen
      assign seen[c] = increment[p][4*c+:4] != 4'd0 && !mask[c];
    end

    assign clear = (write_enable && select_status && request_address[3:2] == 2'(p))
                 ? request_write_data[CLASSES-1:0] : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        status[p] <= '0;
      end else begin
        status[p] <= (status[p] & ~clear) | seen;
      end
    end
  end

  // read, first stage
  logic [3:0][31:0] port_word;
  logic [31:0]      misc_word;
  logic [31:0]      status_word;

  assign status_word = {14'd0, event_recovery[request_address[3:2]], event_incomplete[request_address[3:2]],
                        6'd0, status[request_address[3:2]]};

  logic read_clk;

  tlc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (decode_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  // The counter index is decoded a cycle ahead, like the other selects, so
  // the wide read multiplexers along the north channel take one register each.
  logic [COUNTERS-1:0] counter_select;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_select[c] <= request_address[5:2] == 4'(c);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_read
    logic [31:0] selected;

    always_comb begin
      selected = '0;
      for (int c = 0; c < COUNTERS; c++) begin
        selected = selected | ({32{counter_select[c]}} & counter_value[p][c]);
      end
    end

    always_ff @(posedge read_clk) begin
      port_word[p] <= selected;
    end
  end

  always_ff @(posedge read_clk) begin
    misc_word <= ({32{select_id}} & BLOCK_ID)
               | ({32{select_tick_div}} & {16'd0, tick_div})
               | ({32{select_timeout}} & {24'd0, timeout})
               | ({32{select_severity}} & {12'd0, severity})
               | ({32{select_mask}} & {22'd0, mask})
               | ({32{select_status}} & status_word)
               | ({32{select_log_count}} & {23'd0, log_count})
               | ({32{select_log_overflow}} & log_overflow);
  end

  // log reads wait in the log for a free macro cycle
  assign log_read = decode_valid && select_log && !request_write;
  assign log_read_record = request_address[12:5];
  assign log_read_word = request_address[4:2];

  // read, second stage
  logic       reply_valid;
  logic       reply_counter;
  logic       reply_zero;
  logic       reply_error;
  logic [1:0] reply_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= decode_valid && !log_read;
    end
  end

  always_ff @(posedge clk) begin
    reply_counter <= select_counter;
    reply_zero <= request_write || error;
    reply_error <= error;
    reply_port <= request_address[7:6];
  end

  always_comb begin
    access_done = reply_valid || log_read_valid;
    access_error = reply_valid && reply_error;
    if (log_read_valid) begin
      access_read_data = log_read_data;
    end else if (reply_zero) begin
      access_read_data = '0;
    end else if (reply_counter) begin
      access_read_data = port_word[reply_port];
    end else begin
      access_read_data = misc_word;
    end
  end

endmodule
