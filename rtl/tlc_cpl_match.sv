module tlc_cpl_match (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   recovery,
  input  logic [1:0]             completion,
  input  logic [1:0][127:0]      header,
  input  logic [1:0][43:0]       entry_word,
  input  logic [1:0]             entry_valid,
  input  logic [1:0]             entry_untracked,
  input  logic [1:0]             entry_written,
  input  logic [1:0]             allocate_valid,
  input  logic [1:0][6:0]        allocate_tag,
  input  logic [1:0][43:0]       allocate_word,
  input  logic [1:0]             mark_valid,
  input  logic [1:0][6:0]        mark_tag,
  input  logic [6:0]             expire_next_tag,
  input  logic                   expire_next_valid,
  input  logic                   expire_valid,
  input  logic [6:0]             expire_tag,
  output logic [1:0]             write_back,
  output logic [1:0]             update_valid,
  output logic [1:0][6:0]        update_tag,
  output logic [1:0]             update_live,
  output logic [1:0]             update_untracked,
  output logic [1:0]             update_write,
  output logic [1:0][43:0]       update_word,
  input  logic [1:0][127:0]      verdict_header,
  input  logic [31:0]            verdict_arrival,
  output tlc_pkg::report_t [1:0] report,
  output logic [1:0]             completion_event
);

  import tlc_pkg::*;

  // completion fields and bytes carried
  logic [1:0]       valid_c3;
  logic [1:0][9:0]  tag_c3;
  logic [1:0][15:0] requester_c3;
  logic [1:0][4:0]  attribute_c3;
  logic [1:0]       status_bad_c3;
  logic [1:0]       with_data_c3;
  logic [1:0][12:0] count_c3;
  logic [1:0][6:0]  lower_c3;
  logic [1:0][12:0] carried_c3;
  logic [1:0]       own_end_c3;

  for (genvar lane = 0; lane < 2; lane++) begin : g_fields
    logic        with_data;
    logic [9:0]  length;
    logic [2:0]  status;
    logic [11:0] byte_count;
    logic [6:0]  lower;
    logic [12:0] count;
    logic [12:0] span;
    logic [12:0] carried;

    assign with_data = header[lane][30];
    assign length = header[lane][9:0];
    assign status = header[lane][47:45];
    assign byte_count = header[lane][43:32];
    assign lower = header[lane][70:64];

    // byte count 0 means 4096, length 0 means 1024 dwords
    assign count = {byte_count == 12'd0, byte_count};
    assign span = {length == 10'd0, length, 2'b00} - {11'd0, lower[1:0]};
    assign carried = with_data ? ((count < span) ? count : span) : 13'd0;

    always_ff @(posedge clk) begin
      tag_c3[lane] <= {header[lane][23], header[lane][19], header[lane][79:72]};
      requester_c3[lane] <= header[lane][95:80];
      attribute_c3[lane] <= {header[lane][22:20], header[lane][13], header[lane][12]};
      status_bad_c3[lane] <= status != 3'd0;
      with_data_c3[lane] <= with_data;
      count_c3[lane] <= count;
      lower_c3[lane] <= lower;
      carried_c3[lane] <= carried;
      own_end_c3[lane] <= ~with_data | (status != 3'd0) | (count <= carried);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c3 <= '0;
    end else begin
      valid_c3 <= completion;
    end
  end

  // write stage held one more cycle for forwarding
  logic [1:0]       update_valid_c6;
  logic [1:0][6:0]  update_tag_c6;
  logic [1:0]       update_live_c6;
  logic [1:0]       update_untracked_c6;
  logic [1:0][43:0] update_word_c6;
  logic [1:0]       allocate_valid_c6;
  logic [1:0][6:0]  allocate_tag_c6;
  logic [1:0][43:0] allocate_word_c6;
  logic [1:0]       mark_valid_c6;
  logic [1:0][6:0]  mark_tag_c6;
  logic             expire_valid_c6;
  logic [6:0]       expire_tag_c6;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_c6 <= '0;
      allocate_valid_c6 <= '0;
      mark_valid_c6 <= '0;
      expire_valid_c6 <= 1'b0;
    end else begin
      update_valid_c6 <= update_valid;
      allocate_valid_c6 <= allocate_valid;
      mark_valid_c6 <= mark_valid;
      expire_valid_c6 <= expire_valid;
    end
    update_tag_c6 <= update_tag;
    update_live_c6 <= update_live;
    update_untracked_c6 <= update_untracked;
    update_word_c6 <= update_word;
    allocate_tag_c6 <= allocate_tag;
    allocate_word_c6 <= allocate_word;
    mark_tag_c6 <= mark_tag;
    expire_tag_c6 <= expire_tag;
  end

  // newest write of cycles 5 and 6 over the table read
  logic [1:0]       valid_c4;
  logic [1:0][9:0]  tag_c4;
  logic [1:0][6:0]  near_c3;
  logic [1:0][1:0]  near_update_c4;
  logic [1:0]       near_expire_c4;
  logic [1:0]       state_valid_c4;
  logic [1:0]       state_untracked_c4;
  logic [1:0]       state_written_c4;
  logic [1:0][43:0] state_word_c4;
  logic [1:0]       id_match_c4;
  logic [1:0]       attribute_match_c4;

  // state one write stage leaves for a tag, {hit, valid, untracked, word}; in one stage
  // marks come first, then allocations, then the timeout, then lane 1, then lane 0
  function automatic logic [46:0] written_state(input logic [6:0] tag,
                                                input logic [1:0] marked, input logic [1:0][6:0] marked_tag,
                                                input logic [1:0] allocated, input logic [1:0][6:0] allocated_tag,
                                                input logic [1:0][43:0] allocated_word,
                                                input logic expired, input logic [6:0] expired_tag,
                                                input logic [1:0] updated, input logic [1:0][6:0] updated_tag,
                                                input logic [1:0] updated_live, input logic [1:0] updated_untracked,
                                                input logic [1:0][43:0] updated_word);
    logic [46:0] state;
    state = '0;
    if ((marked[1] && marked_tag[1] == tag) || (marked[0] && marked_tag[0] == tag)) begin
      state = {1'b1, 1'b0, 1'b1, 44'd0};
    end else if (allocated[1] && allocated_tag[1] == tag) begin
      state = {1'b1, 1'b1, 1'b0, allocated_word[1]};
    end else if (allocated[0] && allocated_tag[0] == tag) begin
      state = {1'b1, 1'b1, 1'b0, allocated_word[0]};
    end else if (expired && expired_tag == tag) begin
      state = {1'b1, 1'b0, 1'b0, 44'd0};
    end else if (updated[1] && updated_tag[1] == tag) begin
      state = {1'b1, updated_live[1], updated_untracked[1], updated_word[1]};
    end else if (updated[0] && updated_tag[0] == tag) begin
      state = {1'b1, updated_live[0], updated_untracked[0], updated_word[0]};
    end
    return state;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_forward
    logic [6:0]  tag;
    logic [46:0] newer;
    logic [46:0] older;
    logic        allocated;
    logic        state_valid;
    logic        state_untracked;
    logic [43:0] state_word;

    assign tag = tag_c3[lane][6:0];
    assign near_c3[lane] = tag;

    assign newer = written_state(tag, mark_valid, mark_tag, allocate_valid, allocate_tag, allocate_word,
                                 expire_valid, expire_tag, update_valid, update_tag, update_live,
                                 update_untracked, update_word);
    assign older = written_state(tag, mark_valid_c6, mark_tag_c6, allocate_valid_c6, allocate_tag_c6,
                                 allocate_word_c6, expire_valid_c6, expire_tag_c6, update_valid_c6,
                                 update_tag_c6, update_live_c6, update_untracked_c6, update_word_c6);

    assign allocated = (allocate_valid[0] & (allocate_tag[0] == tag))
                     | (allocate_valid[1] & (allocate_tag[1] == tag))
                     | (allocate_valid_c6[0] & (allocate_tag_c6[0] == tag))
                     | (allocate_valid_c6[1] & (allocate_tag_c6[1] == tag));

    assign {state_valid, state_untracked, state_word} = newer[46] ? newer[45:0]
                                                      : (older[46] ? older[45:0]
                                                                   : {entry_valid[lane], entry_untracked[lane], entry_word[lane]});

    always_ff @(posedge clk) begin
      state_valid_c4[lane] <= state_valid;
      state_untracked_c4[lane] <= state_untracked;
      state_written_c4[lane] <= entry_written[lane] | allocated;
      state_word_c4[lane] <= state_word;
      id_match_c4[lane] <= (requester_c3[lane] == state_word[35:20]) & (tag_c3[lane][9:7] == state_word[38:36]);
      attribute_match_c4[lane] <= attribute_c3[lane] == state_word[43:39];
    end
  end

  // writes one beat ahead, bypassed in cycle 4
  for (genvar lane = 0; lane < 2; lane++) begin : g_near
    always_ff @(posedge clk) begin
      near_update_c4[lane][0] <= valid_c4[0] & (near_c3[lane] == tag_c4[0][6:0]);
      near_update_c4[lane][1] <= valid_c4[1] & (near_c3[lane] == tag_c4[1][6:0]);
      near_expire_c4[lane] <= expire_next_valid & (near_c3[lane] == expire_next_tag);
    end
  end

  // pair on one tag, both slots' bytes summed
  logic [1:0][6:0]  lower_c4;
  logic [1:0][12:0] count_c4;
  logic [1:0][12:0] carried_c4;
  logic [1:0]       status_bad_c4;
  logic [1:0]       with_data_c4;
  logic [1:0]       own_end_c4;
  logic             pair_c4;
  logic [13:0]      pair_carried_c4;
  logic [13:0]      pair_count_c4;
  logic [6:0]       pair_lower_c4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c4 <= '0;
    end else begin
      valid_c4 <= valid_c3;
    end
    tag_c4 <= tag_c3;
    lower_c4 <= lower_c3;
    count_c4 <= count_c3;
    carried_c4 <= carried_c3;
    status_bad_c4 <= status_bad_c3;
    with_data_c4 <= with_data_c3;
    own_end_c4 <= own_end_c3;
    pair_c4 <= valid_c3[0] & valid_c3[1] & (tag_c3[0][6:0] == tag_c3[1][6:0]);
    pair_carried_c4 <= {1'b0, carried_c3[0]} + {1'b0, carried_c3[1]};
    pair_count_c4 <= {1'b0, count_c3[1]} + {1'b0, carried_c3[0]};
    pair_lower_c4 <= lower_c3[1] - carried_c3[0][6:0];
  end

  // bypass from the write stage
  logic [1:0]       operand_valid;
  logic [1:0]       operand_untracked;
  logic [1:0][43:0] operand_word;
  logic [1:0]       cancel;

  // the request fields of a bypassed write equal those read in cycle 3, so only
  // the remaining count and the lower address go through the bypass
  logic [1:0] own_reaches;
  logic       pair_reaches;

  for (genvar lane = 0; lane < 2; lane++) begin : g_bypass
    logic        take_expire;
    logic        take_second;
    logic        take_first;
    logic [19:0] progress;
    logic [2:0]  reaches;

    assign take_expire = near_expire_c4[lane];
    assign take_second = ~take_expire & near_update_c4[lane][1] & update_valid[1];
    assign take_first = ~take_expire & ~take_second & near_update_c4[lane][0] & update_valid[0];

    assign operand_valid[lane] = take_expire ? 1'b0
                               : take_second ? update_live[1]
                               : take_first ? update_live[0]
                               : state_valid_c4[lane];
    assign operand_untracked[lane] = take_expire ? 1'b0
                                   : take_second ? update_untracked[1]
                                   : take_first ? update_untracked[0]
                                   : state_untracked_c4[lane];
    assign progress = take_second ? update_word[1][19:0]
                    : take_first ? update_word[0][19:0]
                    : state_word_c4[lane][19:0];

    assign operand_word[lane] = {state_word_c4[lane][43:20], progress};

    // the end-of-request compare runs on every source before the bypass select
    assign reaches[0] = carried_c4[lane] >= state_word_c4[lane][12:0];
    assign reaches[1] = carried_c4[lane] >= update_word[0][12:0];
    assign reaches[2] = carried_c4[lane] >= update_word[1][12:0];
    assign own_reaches[lane] = take_second ? reaches[2] : (take_first ? reaches[1] : reaches[0]);

    if (lane == 1) begin : g_pair
      logic [2:0] pair_source;

      assign pair_source[0] = pair_carried_c4 >= {1'b0, state_word_c4[lane][12:0]};
      assign pair_source[1] = pair_carried_c4 >= {1'b0, update_word[0][12:0]};
      assign pair_source[2] = pair_carried_c4 >= {1'b0, update_word[1][12:0]};
      assign pair_reaches = take_second ? pair_source[2] : (take_first ? pair_source[1] : pair_source[0]);
    end

    // a request written at the end of this cycle was not seen, so this completion leaves the entry alone
    assign cancel[lane] = (allocate_valid[0] & (allocate_tag[0] == tag_c4[lane][6:0]))
                        | (allocate_valid[1] & (allocate_tag[1] == tag_c4[lane][6:0]))
                        | (mark_valid[0] & (mark_tag[0] == tag_c4[lane][6:0]))
                        | (mark_valid[1] & (mark_tag[1] == tag_c4[lane][6:0]));
  end

  logic [1:0]       tracked;
  logic [1:0]       changed;
  logic [1:0]       ends;
  logic [1:0]       release_mark;
  logic [1:0]       lane_valid;
  logic [1:0]       lane_untracked;
  logic [1:0]       carried_above;
  logic [1:0]       carried_reaches;
  logic [1:0]       count_match;
  logic [1:0]       lower_match;
  logic [1:0][12:0] remaining;
  logic [1:0][6:0]  expected_lower;
  logic [1:0][12:0] next_remaining;
  logic [1:0][6:0]  next_lower;
  logic             follows;
  logic [1:0][3:0]  class_code;
  logic [1:0]       failed;
  logic [1:0]       event_valid;
  logic [1:0]       event_live;
  logic [1:0]       event_untracked;
  logic [1:0][43:0] event_word;

  always_comb begin
    // lane 0 against the entry
    lane_valid[0] = operand_valid[0];
    lane_untracked[0] = operand_untracked[0];
    remaining[0] = operand_word[0][12:0];
    expected_lower[0] = operand_word[0][19:13];
    carried_above[0] = carried_c4[0] > remaining[0];
    carried_reaches[0] = own_reaches[0];
    count_match[0] = count_c4[0] == remaining[0];
    lower_match[0] = lower_c4[0] == expected_lower[0];
    next_remaining[0] = remaining[0] - carried_c4[0];
    next_lower[0] = expected_lower[0] + carried_c4[0][6:0];

    tracked[0] = ~lane_untracked[0] & ~(recovery & ~state_written_c4[0]);
    changed[0] = lane_valid[0] & id_match_c4[0] & tracked[0];
    ends[0] = ~with_data_c4[0] | carried_reaches[0] | (status_bad_c4[0] & attribute_match_c4[0]);
    release_mark[0] = lane_untracked[0] & own_end_c4[0];

    // lane 1 against the entry as lane 0 leaves it
    follows = pair_c4 & changed[0];
    lane_valid[1] = operand_valid[1] & ~(follows & ends[0]);
    lane_untracked[1] = operand_untracked[1] & ~(pair_c4 & release_mark[0]);
    if (follows) begin
      remaining[1] = next_remaining[0];
      expected_lower[1] = next_lower[0];
      carried_above[1] = pair_carried_c4 > {1'b0, operand_word[1][12:0]};
      carried_reaches[1] = pair_reaches;
      count_match[1] = pair_count_c4 == {1'b0, operand_word[1][12:0]};
      lower_match[1] = pair_lower_c4 == operand_word[1][19:13];
      next_remaining[1] = operand_word[1][12:0] - pair_carried_c4[12:0];
      next_lower[1] = operand_word[1][19:13] + pair_carried_c4[6:0];
    end else begin
      remaining[1] = operand_word[1][12:0];
      expected_lower[1] = operand_word[1][19:13];
      carried_above[1] = carried_c4[1] > operand_word[1][12:0];
      carried_reaches[1] = own_reaches[1];
      count_match[1] = count_c4[1] == operand_word[1][12:0];
      lower_match[1] = lower_c4[1] == operand_word[1][19:13];
      next_remaining[1] = operand_word[1][12:0] - carried_c4[1];
      next_lower[1] = operand_word[1][19:13] + carried_c4[1][6:0];
    end

    tracked[1] = ~lane_untracked[1] & ~(recovery & ~state_written_c4[1]);
    changed[1] = lane_valid[1] & id_match_c4[1] & tracked[1];
    ends[1] = ~with_data_c4[1] | carried_reaches[1] | (status_bad_c4[1] & attribute_match_c4[1]);
    release_mark[1] = lane_untracked[1] & own_end_c4[1];
  end

  // class, first that applies, and the new state of the entry
  for (genvar lane = 0; lane < 2; lane++) begin : g_class
    logic [3:0] code;
    logic       fail;

    always_comb begin
      fail = 1'b1;
      if (!lane_valid[lane]) begin
        code = CLASS_UNEXPECTED;
      end else if (!id_match_c4[lane] || !attribute_match_c4[lane]) begin
        code = CLASS_ID_MISMATCH;
      end else if (status_bad_c4[lane]) begin
        code = CLASS_STATUS;
      end else if (carried_above[lane]) begin
        code = CLASS_OVERRUN;
      end else if (!count_match[lane]) begin
        code = CLASS_BYTE_COUNT;
      end else if (!lower_match[lane]) begin
        code = CLASS_LOWER_ADDRESS;
      end else begin
        code = CLASS_UNEXPECTED;
        fail = 1'b0;
      end
    end

    assign class_code[lane] = code;
    assign failed[lane] = fail;
    assign event_valid[lane] = valid_c4[lane] & (changed[lane] | release_mark[lane]) & ~cancel[lane];
    assign event_live[lane] = changed[lane] ? ~ends[lane] : lane_valid[lane];
    assign event_untracked[lane] = lane_untracked[lane] & ~release_mark[lane];
    assign event_word[lane] = changed[lane] ? {operand_word[lane][43:20], next_lower[lane], next_remaining[lane]}
                                            : operand_word[lane];
  end

  // a pair writes back through lane 1 when slot 1 also changes the entry
  assign write_back[0] = event_valid[0] & changed[0] & ~ends[0] & ~(pair_c4 & id_match_c4[1]);
  assign write_back[1] = event_valid[1] & changed[1] & ~ends[1];

  // write stage and verdict
  logic [1:0]       verdict_valid;
  logic [1:0][3:0]  verdict_class;
  logic [1:0][9:0]  verdict_tag;
  logic [1:0][31:0] verdict_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
      update_write <= '0;
      completion_event <= '0;
      verdict_valid <= '0;
    end else begin
      update_valid <= event_valid;
      update_write <= write_back;
      completion_event <= valid_c4;
      verdict_valid <= valid_c4 & tracked & failed;
    end
    update_tag[0] <= tag_c4[0][6:0];
    update_tag[1] <= tag_c4[1][6:0];
    update_live <= event_live;
    update_untracked <= event_untracked;
    update_word <= event_word;
    verdict_class <= class_code;
    verdict_tag <= tag_c4;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid[lane]) begin
        verdict_expected[lane] <= {12'd0, expected_lower[lane], remaining[lane]};
      end else begin
        verdict_expected[lane] <= '0;
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_report
    assign report[lane].valid = verdict_valid[lane];
    assign report[lane].class_code = verdict_class[lane];
    assign report[lane].lane = 1'(lane);
    assign report[lane].key = {6'd0, verdict_tag[lane]};
    assign report[lane].expected = verdict_expected[lane];
    assign report[lane].arrival = verdict_arrival;
    assign report[lane].header = verdict_header[lane];
  end

endmodule
