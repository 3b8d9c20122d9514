module tlc_log
  import tlc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic [3:0]              record_valid,
  input  logic [3:0]              record_first,
  input  logic [3:0][31:0]        record_data,

  input  logic [CLASSES-1:0]      mask,
  input  logic                    clear,

  input  logic                    read_request,
  input  logic [7:0]              read_record,
  input  logic [2:0]              read_word,
  output logic                    read_valid,
  output logic [31:0]             read_data,

  output logic [8:0]              count,
  output logic [31:0]             overflow
);

  logic [3:0]          complete;
  logic [3:0]          keep;
  logic [3:0][127:0]   west_half;
  logic [3:0][127:0]   east_half;
  logic [15:0]         class_mask;

  assign class_mask = 16'(mask);

  // record assembly per port
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [2:0]       position;
    logic [2:0]       word_index;
    logic [7:0][31:0] word;
    logic [127:0]     stash;
    logic [3:0]       class_code;

    assign word_index = record_first[p] ? 3'd0 : position;
    assign complete[p] = record_valid[p] && word_index == 3'd7;

    always_ff @(posedge clk) begin
      if (reset) begin
        position <= 3'd0;
      end else if (record_valid[p]) begin
        position <= word_index + 3'd1;
      end
    end

    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clk;

      tlc_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (record_valid[p] && word_index == 3'(w)),
        .test_enable(test_enable),
        .gated_clk  (word_clk)
      );

      logic [31:0] value;

      always_ff @(posedge word_clk) begin
        value <= record_data[p];
      end

      assign word[w] = value;
    end

    // words 0 to 3 are copied at the last word, because the next record can
    // overwrite them before the merge writes this one
    logic stash_clk;

    tlc_clock_gate u_stash_gate (
      .clk        (clk),
      .enable     (complete[p]),
      .test_enable(test_enable),
      .gated_clk  (stash_clk)
    );

    always_ff @(posedge stash_clk) begin
      stash <= word[3:0];
    end

    // class filter
    assign class_code = word[0][3:0];
    assign keep[p] = complete[p] && !class_mask[class_code];

    assign west_half[p] = stash;
    assign east_half[p] = word[7:4];
  end

  // merge, oldest record first, ties by port number
  logic [3:0]  pending;
  logic [15:0] older;
  logic [3:0]  grant;
  logic        granted;
  logic        full;

  // older[4p+q]: the record of port p completed before that of port q
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = pending[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && pending[q] && (older[4*q+p] || (q < p && !older[4*p+q]))) begin
          grant[p] = 1'b0;
        end
      end
    end
  end

  assign granted = |grant;
  assign full = count[8];

  // a clear discards the records still waiting and the ones completing with it
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (keep[q]) begin
          older[4*p+q] <= pending[p] && !grant[p];
        end else if (keep[p]) begin
          older[4*p+q] <= 1'b0;
        end
      end
    end
  end

  // log write, one cycle after the grant
  logic       write;
  logic [3:0] write_port;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write <= 1'b0;
      write_port <= '0;
      count <= '0;
      overflow <= '0;
    end else begin
      write <= granted && !full;
      write_port <= full ? 4'b0000 : grant;
      if (granted && !full) begin
        count <= count + 9'd1;
      end
      if (granted && full && overflow != '1) begin
        overflow <= overflow + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= count[7:0];
  end

  logic [127:0] west_write_data;
  logic [127:0] east_write_data;

  always_comb begin
    west_write_data = '0;
    east_write_data = '0;
    for (int p = 0; p < 4; p++) begin
      west_write_data = west_write_data | ({128{write_port[p]}} & west_half[p]);
      east_write_data = east_write_data | ({128{write_port[p]}} & east_half[p]);
    end
  end

  // register reads, registered here first because the registers are spread
  // along the north channel, then held while the log writes
  logic       request_valid;
  logic [7:0] request_record;
  logic [2:0] request_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_request;
    end
    request_record <= read_record;
    request_word <= read_word;
  end

  logic       read_pending;
  logic [7:0] read_address;
  logic [2:0] read_select;
  logic       read_issue;
  logic       read_returned;
  logic [2:0] returned_select;

  assign read_issue = read_pending && !write;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_returned <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (request_valid) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_returned <= read_issue;
      read_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_address <= request_record;
      read_select <= request_word;
    end
    if (read_issue) begin
      returned_select <= read_select;
    end
  end

  // macros, words 0 to 3 in the west one and 4 to 7 in the east one
  logic [7:0]   macro_address;
  logic [127:0] west_read_data;
  logic [127:0] east_read_data;

  assign macro_address = write ? write_address : read_address;

  tlc_sram_1p u_west (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (write || (read_issue && !read_select[2])),
    .write      (write),
    .address    (macro_address),
    .write_data (west_write_data),
    .read_data  (west_read_data)
  );

  tlc_sram_1p u_east (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (write || (read_issue && read_select[2])),
    .write      (write),
    .address    (macro_address),
    .write_data (east_write_data),
    .read_data  (east_read_data)
  );

  logic [127:0]     returned_half;
  logic [3:0][31:0] returned_words;

  assign returned_half = returned_select[2] ? east_read_data : west_read_data;
  assign returned_words = returned_half;

  logic read_clk;

  tlc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_returned),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= returned_words[returned_select[1:0]];
  end

endmodule
