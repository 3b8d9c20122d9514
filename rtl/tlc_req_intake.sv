module tlc_req_intake (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   scan_en,
  input  logic [31:0]            stamp,
  input  logic [1:0]             req_valid,
  input  logic [255:0]           req_hdr,
  input  logic [1:0]             write_back,
  input  logic [1:0]             update_valid,
  input  logic [1:0][6:0]        update_tag,
  input  logic [1:0]             update_live,
  input  logic                   expire_valid,
  input  logic [6:0]             expire_tag,
  output logic [1:0][6:0]        check_tag,
  input  logic [1:0]             check_valid,
  output logic [1:0]             allocate_valid,
  output logic [1:0][6:0]        allocate_tag,
  output logic [1:0][43:0]       allocate_word,
  output logic [1:0]             mark_valid,
  output logic [1:0][6:0]        mark_tag,
  output tlc_pkg::report_t [1:0] report,
  output logic [1:0]             request_event
);

  import tlc_pkg::*;

  localparam int DEPTH = 64;
  localparam int HALF = DEPTH / 2;
  localparam int STAGES = 6;

  // edge registers
  logic [1:0]        request_valid;
  logic [1:0][127:0] request_header;

  always_ff @(posedge clk) begin
    request_valid <= req_valid & {2{~rst}};
    request_header <= req_hdr;
  end

  // tracked kinds, expected byte count and lower address
  logic [1:0]       decoded_tracked;
  logic [1:0][9:0]  decoded_tag;
  logic [1:0][43:0] decoded_word;

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    logic [2:0]  format;
    logic [4:0]  kind;
    logic [9:0]  tag;
    logic [15:0] requester;
    logic [4:0]  attribute;
    logic [4:0]  address;
    logic [3:0]  first_enable;
    logic [3:0]  last_enable;
    logic [10:0] length;
    logic [1:0]  first_low;
    logic [1:0]  first_high;
    logic [1:0]  last_gap;
    logic        read_request;
    logic        io_config;
    logic        fetch_swap;
    logic        compare_swap;
    logic [12:0] count;
    logic [6:0]  lower;

    assign format = request_header[slot][31:29];
    assign kind = request_header[slot][28:24];
    assign tag = {request_header[slot][23], request_header[slot][19], request_header[slot][47:40]};
    assign requester = request_header[slot][63:48];
    assign attribute = {request_header[slot][22:20], request_header[slot][13], request_header[slot][12]};
    assign address = format[0] ? request_header[slot][102:98] : request_header[slot][70:66];
    assign first_enable = request_header[slot][35:32];
    assign last_enable = request_header[slot][39:36];
    assign length = {request_header[slot][9:0] == 10'd0, request_header[slot][9:0]};

    assign read_request = ~format[2] & ~format[1] & (kind[4:1] == 4'b0000);
    assign io_config = ~format[2] & ~format[0] & ((kind == 5'b00010) | (kind[4:1] == 4'b0010));
    assign fetch_swap = ~format[2] & format[1] & (kind[4:1] == 4'b0110);
    assign compare_swap = ~format[2] & format[1] & (kind == 5'b01110);

    always_comb begin
      casez (first_enable)
        4'b???1: first_low = 2'd0;
        4'b??10: first_low = 2'd1;
        4'b?100: first_low = 2'd2;
        4'b1000: first_low = 2'd3;
        default: first_low = 2'd0;
      endcase
      casez (first_enable)
        4'b1???: first_high = 2'd3;
        4'b01??: first_high = 2'd2;
        4'b001?: first_high = 2'd1;
        default: first_high = 2'd0;
      endcase
      casez (last_enable)
        4'b1???: last_gap = 2'd0;
        4'b01??: last_gap = 2'd1;
        4'b001?: last_gap = 2'd2;
        4'b0001: last_gap = 2'd3;
        default: last_gap = 2'd0;
      endcase
    end

    always_comb begin
      count = 13'd4;
      lower = 7'd0;
      if (read_request) begin
        lower = {address, first_low};
        if (length == 11'd1) begin
          count = 13'(first_high - first_low) + 13'd1;
        end else begin
          count = {length, 2'b00} - 13'(first_low) - 13'(last_gap);
        end
      end else if (fetch_swap) begin
        count = {length, 2'b00};
      end else if (compare_swap) begin
        count = {1'b0, length, 1'b0};
      end
    end

    assign decoded_tracked[slot] = request_valid[slot] & (read_request | io_config | fetch_swap | compare_swap);
    assign decoded_tag[slot] = tag;
    assign decoded_word[slot] = {attribute, tag[9:7], requester, lower, count};
  end

  // requests wait until cycle 4, so a completion presented in the same cycle
  // clears its entry before the request is written
  logic [4:1][1:0]       stage_tracked;
  logic [5:1][1:0][9:0]  stage_tag;
  logic [5:1][1:0][43:0] stage_word;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage_tracked <= '0;
    end else begin
      stage_tracked[1] <= decoded_tracked;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_tracked[stage] <= stage_tracked[stage - 1];
      end
    end
    stage_tag[1] <= decoded_tag;
    stage_word[1] <= decoded_word;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_tag[stage] <= stage_tag[stage - 1];
      stage_word[stage] <= stage_word[stage - 1];
    end
  end

  // request headers carried to the overflow record
  logic [1:0]                  check_tracked;
  logic [STAGES:1][1:0][127:0] stage_header;
  logic [STAGES:1][1:0]        header_load;

  assign header_load[1] = decoded_tracked;
  assign header_load[2] = stage_tracked[1];
  assign header_load[3] = stage_tracked[2];
  assign header_load[4] = stage_tracked[3];
  assign header_load[5] = stage_tracked[4];
  assign header_load[6] = check_tracked;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_header
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic stage_clock;

      tlc_clock_gate u_gate (
        .clk        (clk),
        .enable     (header_load[stage][slot] | rst),
        .test_enable(scan_en),
        .gated_clk  (stage_clock)
      );

      if (stage == 1) begin : g_first
        always_ff @(posedge stage_clock) begin
          stage_header[stage][slot] <= request_header[slot];
        end
      end else begin : g_next
        always_ff @(posedge stage_clock) begin
          stage_header[stage][slot] <= stage_header[stage - 1][slot];
        end
      end
    end
  end

  // allocation queue, two halves taking alternate requests in arrival order
  logic [1:0][HALF-1:0]       occupied;
  logic [1:0][HALF-1:0]       leaving;
  logic [1:0][HALF-1:0][6:0]  queue_tag;
  logic [1:0][6:0]            half_tag;
  logic [1:0][43:0]           half_word;
  logic [1:0][4:0]            head;
  logic [1:0][4:0]            tail;
  logic                       push_half;
  logic                       pop_half;
  logic [6:0]                 queued;

  // candidates in arrival order, queue first
  logic [1:0]       head_tag_valid;
  logic [1:0][6:0]  head_tag;
  logic [1:0][43:0] head_word;
  logic [1:0]       candidate_valid;
  logic [1:0][6:0]  candidate_tag;
  logic [1:0][43:0] candidate_word;
  logic [1:0]       fresh;
  logic [1:0][6:0]  fresh_tag;
  logic [1:0][43:0] fresh_word;

  assign head_tag[0] = pop_half ? half_tag[1] : half_tag[0];
  assign head_word[0] = pop_half ? half_word[1] : half_word[0];
  assign head_tag[1] = pop_half ? half_tag[0] : half_tag[1];
  assign head_word[1] = pop_half ? half_word[0] : half_word[1];
  assign head_tag_valid[0] = queued != 7'd0;
  assign head_tag_valid[1] = queued > 7'd1;

  // new requests packed so that slot 1 moves up when slot 0 is empty
  always_comb begin
    fresh[0] = stage_tracked[4][0] | stage_tracked[4][1];
    fresh[1] = stage_tracked[4][0] & stage_tracked[4][1];
    fresh_tag[0] = stage_tracked[4][0] ? stage_tag[4][0][6:0] : stage_tag[4][1][6:0];
    fresh_word[0] = stage_tracked[4][0] ? stage_word[4][0] : stage_word[4][1];
    fresh_tag[1] = stage_tag[4][1][6:0];
    fresh_word[1] = stage_word[4][1];
  end

  always_comb begin
    if (head_tag_valid[0]) begin
      candidate_valid[0] = 1'b1;
      candidate_tag[0] = head_tag[0];
      candidate_word[0] = head_word[0];
    end else begin
      candidate_valid[0] = fresh[0];
      candidate_tag[0] = fresh_tag[0];
      candidate_word[0] = fresh_word[0];
    end
    if (head_tag_valid[1]) begin
      candidate_valid[1] = 1'b1;
      candidate_tag[1] = head_tag[1];
      candidate_word[1] = head_word[1];
    end else if (head_tag_valid[0]) begin
      candidate_valid[1] = fresh[0];
      candidate_tag[1] = fresh_tag[0];
      candidate_word[1] = fresh_word[0];
    end else begin
      candidate_valid[1] = fresh[1];
      candidate_tag[1] = fresh_tag[1];
      candidate_word[1] = fresh_word[1];
    end
  end

  // lanes free of write-backs take candidates in order, queued entries first,
  // and the rest of the new requests queue while there is room
  function automatic logic [17:0] decide(input logic [1:0] busy, input logic [1:0] offered,
                                         input logic [6:0] waiting, input logic [1:0] arriving,
                                         input logic push_turn, input logic pop_turn);
    logic [1:0] take;
    logic [1:0] taken;
    logic [1:0] leave;
    logic [1:0] fresh_taken;
    logic [1:0] push;
    logic [1:0] drop;
    logic [6:0] room;
    logic [1:0] push_half_load;
    logic [1:0] pop_half_load;
    take[0] = ~busy[0] & offered[0];
    take[1] = ~busy[1] & (take[0] ? offered[1] : offered[0]);
    taken = 2'(take[0]) + 2'(take[1]);
    if (waiting >= 7'(taken)) begin
      leave = taken;
      fresh_taken = 2'd0;
    end else begin
      leave = waiting[1:0];
      fresh_taken = taken - waiting[1:0];
    end
    room = 7'(DEPTH) - waiting + 7'(leave);
    push = '0;
    drop = '0;
    for (int index = 0; index < 2; index++) begin
      if (arriving[index] && 2'(index) >= fresh_taken) begin
        if (7'(index) - 7'(fresh_taken) < room) begin
          push[index] = 1'b1;
        end else begin
          drop[index] = 1'b1;
        end
      end
    end
    // the first push or pop uses the half whose turn it is, the second the other
    push_half_load[push_turn] = push != 2'b00;
    push_half_load[~push_turn] = push == 2'b11;
    pop_half_load[pop_turn] = leave != 2'd0;
    pop_half_load[~pop_turn] = leave == 2'd2;
    return {pop_half_load, push_half_load, waiting - 7'(leave) + 7'(push[0]) + 7'(push[1]), drop, push, leave[0], take};
  endfunction

  // every pattern of busy lanes is worked out ahead of the late write-back flags
  logic [3:0][17:0] outcome;
  logic [1:0]       half_push;
  logic [1:0]       half_pop;
  logic [1:0]       lane_take;
  logic             second_to_lane_1;
  logic [1:0]       dropped;
  logic [6:0]       queued_next;

  // next pointers for every pattern as well, so the write-back flags only drive
  // the last mux ahead of each register
  logic [3:0][1:0][4:0] head_option;
  logic [3:0][1:0][4:0] tail_option;
  logic [3:0]           push_turn_option;
  logic [3:0]           pop_turn_option;
  logic [3:0][1:0]      slot_option;

  for (genvar busy = 0; busy < 4; busy++) begin : g_outcome
    logic [1:0] pop_step;
    logic [1:0] push_step;
    logic [1:0] push;
    logic       odd;

    assign outcome[busy] = decide(2'(busy), candidate_valid, queued, fresh, push_half, pop_half);
    assign pop_step = outcome[busy][17:16];
    assign push_step = outcome[busy][15:14];
    assign push = outcome[busy][4:3];
    assign odd = outcome[busy][2];

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign head_option[busy][half] = head[half] + 5'(pop_step[half]);
      assign tail_option[busy][half] = tail[half] + 5'(push_step[half]);
      assign slot_option[busy][half] = ~((push_half == 1'(half)) & push[0] & stage_tracked[4][0]);
    end

    assign push_turn_option[busy] = push_half ^ push[0] ^ push[1];
    assign pop_turn_option[busy] = pop_half ^ odd;
  end

  logic [17:0] chosen;

  assign chosen = outcome[write_back];
  assign half_pop = chosen[17:16];
  assign half_push = chosen[15:14];
  assign queued_next = chosen[13:7];
  assign dropped = chosen[6:5];
  assign lane_take = chosen[1:0];
  assign second_to_lane_1 = lane_take[0];

  // allocation registers at the macro pins in cycle 5
  // lane 1's word is chosen after its register, which keeps the late lane
  // select off 44 data bits
  logic        second_word;
  logic [43:0] first_candidate_word;
  logic [43:0] second_candidate_word;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      allocate_valid <= '0;
    end else begin
      allocate_valid <= lane_take;
    end
    allocate_tag[0] <= candidate_tag[0];
    first_candidate_word <= candidate_word[0];
    if (second_to_lane_1) begin
      allocate_tag[1] <= candidate_tag[1];
    end else begin
      allocate_tag[1] <= candidate_tag[0];
    end
    second_word <= second_to_lane_1;
    second_candidate_word <= candidate_word[1];
  end

  assign allocate_word[0] = first_candidate_word;
  assign allocate_word[1] = second_word ? second_candidate_word : first_candidate_word;

  // pushes reach the entries a cycle late, which keeps the write-back flags off
  // their data and enables, and wait here as the youngest entry of each half
  logic [1:0]       push_load;
  logic [1:0][4:0]  push_entry;
  logic [1:0]       push_slot;
  logic [1:0][6:0]  push_tag;
  logic [1:0][43:0] push_word;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      push_load <= '0;
    end else begin
      push_load <= half_push;
    end
    push_entry <= tail;
    push_slot <= slot_option[write_back];
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      push_tag[half] = push_slot[half] ? stage_tag[5][1][6:0] : stage_tag[5][0][6:0];
      push_word[half] = push_slot[half] ? stage_word[5][1] : stage_word[5][0];
    end
  end

  // pops clear their occupied bits a cycle late for the same reason
  logic [1:0]      pop_clear;
  logic [1:0][4:0] pop_entry;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      pop_clear <= '0;
    end else begin
      pop_clear <= half_pop;
    end
    pop_entry <= head;
  end

  // queue pointers and count
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head <= '0;
      tail <= '0;
      push_half <= 1'b0;
      pop_half <= 1'b0;
      queued <= '0;
    end else begin
      head <= head_option[write_back];
      tail <= tail_option[write_back];
      push_half <= push_turn_option[write_back];
      pop_half <= pop_turn_option[write_back];
      queued <= queued_next;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF-1:0][43:0] queue_word;

    for (genvar entry = 0; entry < HALF; entry++) begin : g_entry
      logic load;
      logic entry_clock;
      logic [6:0]  stored_tag;
      logic [43:0] stored_word;

      assign load = push_load[half] & (push_entry[half] == 5'(entry));
      assign leaving[half][entry] = pop_clear[half] & (pop_entry[half] == 5'(entry));

      always_ff @(posedge clk) begin
        if (rst | flush) begin
          occupied[half][entry] <= 1'b0;
        end else if (load) begin
          occupied[half][entry] <= 1'b1;
        end else if (leaving[half][entry]) begin
          occupied[half][entry] <= 1'b0;
        end
      end

      tlc_clock_gate u_gate (
        .clk        (clk),
        .enable     (load | rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored_tag <= push_tag[half];
        stored_word <= push_word[half];
      end

      assign queue_tag[half][entry] = stored_tag;
      assign queue_word[entry] = stored_word;
    end

    // head read as an and-or tree on a one-hot select
    logic [HALF-1:0] head_hit;
    logic [6:0]      stored_head_tag;
    logic [43:0]     stored_head_word;
    logic            head_staged;

    always_comb begin
      stored_head_tag = '0;
      stored_head_word = '0;
      for (int entry = 0; entry < HALF; entry++) begin
        head_hit[entry] = head[half] == 5'(entry);
        stored_head_tag = stored_head_tag | (queue_tag[half][entry] & {7{head_hit[entry]}});
        stored_head_word = stored_head_word | (queue_word[entry] & {44{head_hit[entry]}});
      end
    end

    // a half whose only entry is in the push stage
    assign head_staged = push_load[half] & (push_entry[half] == head[half]);
    assign half_tag[half] = head_staged ? push_tag[half] : stored_head_tag;
    assign half_word[half] = head_staged ? push_word[half] : stored_head_word;
  end

  // older requests of the same tag in the queue
  logic [1:0]                 queue_match;
  logic [1:0][1:0][HALF-1:0]  entry_match;
  logic [1:0][1:0]            staged_match;

  for (genvar slot = 0; slot < 2; slot++) begin : g_match
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar entry = 0; entry < HALF; entry++) begin : g_entry
        assign entry_match[slot][half][entry] = occupied[half][entry] & ~leaving[half][entry]
                                              & (queue_tag[half][entry] == stage_tag[4][slot][6:0]);
      end
      assign staged_match[slot][half] = push_load[half] & (push_tag[half] == stage_tag[4][slot][6:0]);
    end
    assign queue_match[slot] = |entry_match[slot] | |staged_match[slot];
  end

  // map packed drops back to request slots
  logic [1:0] slot_dropped;

  always_comb begin
    slot_dropped = '0;
    if (stage_tracked[4][0]) begin
      slot_dropped[0] = dropped[0];
      slot_dropped[1] = dropped[1];
    end else begin
      slot_dropped[1] = dropped[0];
    end
  end

  // replacement check against the table as this write stage leaves it
  logic [1:0]       check_dropped;
  logic [1:0]       check_queue_match;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      check_tracked <= '0;
      check_dropped <= '0;
      mark_valid <= '0;
    end else begin
      check_tracked <= stage_tracked[4];
      check_dropped <= slot_dropped;
      mark_valid <= slot_dropped;
    end
    check_queue_match <= queue_match;
    mark_tag[0] <= stage_tag[4][0][6:0];
    mark_tag[1] <= stage_tag[4][1][6:0];
  end

  logic [1:0] replaced;

  for (genvar slot = 0; slot < 2; slot++) begin : g_replace
    logic cleared;

    assign check_tag[slot] = stage_tag[5][slot][6:0];
    assign cleared = (update_valid[0] & ~update_live[0] & (update_tag[0] == check_tag[slot]))
                   | (update_valid[1] & ~update_live[1] & (update_tag[1] == check_tag[slot]))
                   | (expire_valid & (expire_tag == check_tag[slot]));

    if (slot == 0) begin : g_first
      assign replaced[slot] = (check_valid[slot] & ~cleared) | check_queue_match[slot];
    end else begin : g_second
      assign replaced[slot] = (check_valid[slot] & ~cleared) | check_queue_match[slot]
                            | (check_tracked[0] & ~check_dropped[0] & (check_tag[0] == check_tag[1]));
    end
  end

  // overflow reports and request counts
  logic [1:0]      overflow;
  logic [1:0][9:0] overflow_tag;
  logic [31:0]     overflow_arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
      request_event <= '0;
    end else begin
      overflow <= check_tracked & (check_dropped | replaced);
      request_event <= check_tracked;
    end
    overflow_tag <= stage_tag[5];
    overflow_arrival <= stamp - 32'd5;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_report
    assign report[slot].valid = overflow[slot];
    assign report[slot].class_code = CLASS_OVERFLOW;
    assign report[slot].lane = 1'(slot);
    assign report[slot].key = {6'd0, overflow_tag[slot]};
    assign report[slot].expected = '0;
    assign report[slot].arrival = overflow_arrival;
    assign report[slot].header = stage_header[STAGES][slot];
  end

endmodule
