`timescale 1ns / 1ps

package tlc_port_model;

  localparam int COUNTERS = 14;
  localparam int ENTRIES = 128;
  localparam int SEQUENCE_HALF = 32768;

  // tlc_port's PW_WINDOW, set by hand because the testbench may not read
  // inside the design; the overflow and flush runs fail when the two differ
  localparam int PW_WINDOW = 16;

  // inputs of one cycle, as captured at the partition's edge
  typedef struct {
    bit         rx_valid;
    bit [511:0] rx_data;
    bit [1:0]   rx_sop;
    bit [7:0]   rx_sop_dw;
    bit [31:0]  rx_seq;
    bit [1:0]   req_valid;
    bit [255:0] req_hdr;
    bit [1:0]   dlv_valid;
    bit [31:0]  dlv_seq;
    bit [3:0]   dlv_kind;
    bit [5:0]   dlv_tc;
    bit [1:0]   dlv_ro;
    bit [1:0]   dlv_ido;
    bit [31:0]  dlv_id;
    bit [1:0]   dlv_discard;
    bit         flush;
  } stimulus_t;

  typedef enum int {
    TLP_MALFORMED,
    TLP_IGNORED,
    TLP_POSTED,
    TLP_COMPLETION
  } rx_kind_e;

  function automatic rx_kind_e rx_kind(bit [2:0] fmt, bit [4:0] kind);
    bit no_data = fmt[1] == 1'b0;
    bit three_dw = fmt[0] == 1'b0;
    if (fmt[2])
      return TLP_MALFORMED;
    if (no_data && kind[4:1] == 4'b0000)
      return TLP_IGNORED;
    if (!no_data && kind == 5'b00000)
      return TLP_POSTED;
    if (!three_dw && kind[4:3] == 2'b10)
      return TLP_POSTED;
    if (three_dw && (kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101))
      return TLP_IGNORED;
    if (!no_data && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110))
      return TLP_IGNORED;
    if (three_dw && (kind == 5'b01010 || kind == 5'b01011))
      return TLP_COMPLETION;
    return TLP_MALFORMED;
  endfunction

  function automatic int enabled_span(bit [3:0] enables);
    int low = 0;
    int high = 0;
    if (enables == 4'b0000)
      return 1;
    for (int i = 3; i >= 0; i--)
      if (enables[i])
        low = i;
    for (int i = 0; i < 4; i++)
      if (enables[i])
        high = i;
    return high - low + 1;
  endfunction

  function automatic int first_enabled(bit [3:0] enables);
    for (int i = 0; i < 4; i++)
      if (enables[i])
        return i;
    return 0;
  endfunction

  function automatic int last_disabled(bit [3:0] enables);
    for (int i = 3; i >= 0; i--)
      if (enables[i])
        return 3 - i;
    return 0;
  endfunction

  // expected byte count and lower address of a request header; false when not tracked
  function automatic bit request_expectation(bit [31:0] header[4], output int byte_count, output int lower_address);
    bit [2:0] fmt = header[0][31:29];
    bit [4:0] kind = header[0][28:24];
    int length = header[0][9:0] == 0 ? 1024 : int'(header[0][9:0]);
    bit [3:0] first_be = header[1][3:0];
    bit [3:0] last_be = header[1][7:4];
    bit [31:0] address = fmt[0] ? header[3] : header[2];
    byte_count = 0;
    lower_address = 0;
    if ((fmt == 3'b000 || fmt == 3'b001) && (kind == 5'b00000 || kind == 5'b00001)) begin
      if (length == 1)
        byte_count = enabled_span(first_be);
      else
        byte_count = 4 * length - first_enabled(first_be) - last_disabled(last_be);
      lower_address = {address[6:2], 2'(first_enabled(first_be))};
      return 1;
    end
    if ((fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101)) begin
      byte_count = 4;
      return 1;
    end
    if ((fmt == 3'b010 || fmt == 3'b011) && (kind == 5'b01100 || kind == 5'b01101)) begin
      byte_count = 4 * length;
      return 1;
    end
    if ((fmt == 3'b010 || fmt == 3'b011) && kind == 5'b01110) begin
      byte_count = 2 * length;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit sequence_older(int newer, int older);
    int distance = (newer - older) & 16'hFFFF;
    return distance >= 1 && distance < SEQUENCE_HALF;
  endfunction

  class expected_report;
    int        report_class;
    int        lane;
    int        key;
    bit [31:0] word1[$];
    int        arrival_min;
    int        arrival_max;
    int        verdict_min;
    int        verdict_max;
    bit [31:0] header[4];
    int        rank;
    bit        optional;
    bit        must_drop;
    bit        may_drop;
    bit        matched;
    int        offered;
    int        first_word;
    string     text;

    function bit pinned();
      return arrival_min == arrival_max && verdict_min == verdict_max;
    endfunction

    function int window_low();
      return arrival_min + verdict_min;
    endfunction

    function int window_high();
      return arrival_max + verdict_max;
    endfunction
  endclass

  class port_record;
    bit [31:0] word[8];
    int        first_cycle;
    int        cycle;
  endclass

  class pending_request;
    int        stamp;
    int        slot;
    int        tag;
    int        requester;
    int        tc;
    int        ro;
    int        ns;
    int        byte_count;
    int        lower_address;
    bit [31:0] header[4];
    int        alloc_early;
    int        alloc_late;
  endclass

  class port_model;
    int window_size = PW_WINDOW;
    int queue_depth = 64;
    int tick_cycles = 16;
    int limit_ticks = 16;
    int port = 0;
    int lag = 8;

    stimulus_t history[$];
    int        done;
    string     errors[$];

    // tag table
    bit entry_valid[ENTRIES];
    bit entry_untracked[ENTRIES];
    bit entry_written[ENTRIES];
    int entry_pending[ENTRIES];
    int entry_tag[ENTRIES];
    int entry_requester[ENTRIES];
    int entry_tc[ENTRIES];
    int entry_ro[ENTRIES];
    int entry_ns[ENTRIES];
    int entry_remaining[ENTRIES];
    int entry_lower[ENTRIES];
    int entry_stamp[ENTRIES];
    int entry_effective[ENTRIES];
    int entry_timeout_low[ENTRIES];
    int entry_timeout_high[ENTRIES];
    int untracked_low[ENTRIES];
    int untracked_high[ENTRIES];

    // allocation queue, bounded by the earliest and the latest schedule
    pending_request intake[$];
    pending_request queue_early[$];
    pending_request queue_late[$];

    // ordering window
    int window_seq[$];
    int window_id[$];
    int window_tc[$];
    int dropped;
    int first_entered;

    // per-stamp records of state
    int writebacks_at[$];
    bit incomplete_at[$];
    int recovery_starts[$];

    expected_report reports[$];
    int count_min[COUNTERS];
    int count_max[COUNTERS];

    // activity counts by the output cycle that carries them
    int timed[int];
    bit queue_exact;

    function new();
      reset();
    endfunction

    function void configure(int port_number, int tick_div, int timeout_ticks);
      port = port_number;
      tick_cycles = tick_div + 1;
      limit_ticks = timeout_ticks;
    endfunction

    function void reset();
      stimulus_t idle;
      idle = '{default: 0};
      history.delete();
      history.push_back(idle);
      done = 0;
      errors.delete();
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] = 0;
        entry_untracked[e] = 0;
        entry_written[e] = 0;
        entry_pending[e] = 0;
      end
      intake.delete();
      queue_early.delete();
      queue_late.delete();
      window_seq.delete();
      window_id.delete();
      window_tc.delete();
      dropped = 0;
      first_entered = -1;
      writebacks_at.delete();
      incomplete_at.delete();
      writebacks_at.push_back(0);
      incomplete_at.push_back(0);
      recovery_starts.delete();
      recovery_starts.push_back(0);
      reports.delete();
      timed.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        count_min[c] = 0;
        count_max[c] = 0;
      end
    endfunction

    function void push(stimulus_t inputs);
      history.push_back(inputs);
    endfunction

    function stimulus_t inputs_at(int n);
      stimulus_t idle;
      idle = '{default: 0};
      if (n >= 1 && n < history.size())
        return history[n];
      return idle;
    endfunction

    function void advance();
      while (done + 1 + lag < history.size()) begin
        done++;
        step(done);
      end
    endfunction

    // process every pushed stamp, then run the allocation queue empty
    function void finish();
      stimulus_t idle;
      idle = '{default: 0};
      while (done + 1 < history.size()) begin
        done++;
        step(done);
      end
      while (intake.size() > 0 || queue_late.size() > 0) begin
        history.push_back(idle);
        done++;
        step(done);
      end
    endfunction

    function void stimulus_error(int n, string text);
      errors.push_back($sformatf("stamp %0d: %s", n, text));
    endfunction

    function void count(int counter, bit optional = 0);
      if (!optional)
        count_min[counter]++;
      count_max[counter]++;
    endfunction

    // evt_count is registered, so a count made in cycle n is seen in n + 1
    function void count_in(int counter, int cycle);
      int key = cycle * COUNTERS + counter;
      count(counter);
      timed[key] = timed.exists(key) ? timed[key] + 1 : 1;
    endfunction

    function expected_report add_report(int report_class, int lane, int key, int arrival, int verdict_min,
                                        int verdict_max, bit [31:0] header[4], int rank, string text);
      expected_report report = new();
      report.report_class = report_class;
      report.lane = lane;
      report.key = key;
      report.arrival_min = arrival;
      report.arrival_max = arrival;
      report.verdict_min = verdict_min;
      report.verdict_max = verdict_max;
      report.header = header;
      report.rank = rank;
      report.text = text;
      reports.push_back(report);
      count(report_class);
      return report;
    endfunction

    // 1 in the recovery period, 0 out of it, -1 too close to its end to tell
    function int recovery_at(int n);
      int start = 0;
      int length = limit_ticks * tick_cycles;
      foreach (recovery_starts[i])
        if (recovery_starts[i] <= n)
          start = recovery_starts[i];
      if (n < start + length - tick_cycles - 8)
        return 1;
      if (n > start + length + tick_cycles + 8)
        return 0;
      return -1;
    endfunction

    // expected evt_recovery in output cycle n, -1 where free
    function int recovery_output(int n);
      foreach (recovery_starts[i])
        if (n >= recovery_starts[i] && n < recovery_starts[i] + 8)
          return -1;
      return recovery_at(n);
    endfunction

    // expected evt_incomplete in output cycle n, -1 where free
    function int incomplete_output(int n);
      bit value;
      if (n < 1 || n >= incomplete_at.size())
        return -1;
      value = incomplete_at[n];
      for (int i = n - 16; i <= n; i++)
        if (i >= 1 && incomplete_at[i] != value)
          return -1;
      return value;
    endfunction

    function void step(int n);
      stimulus_t inputs = inputs_at(n);
      int updated_entry[2];
      int written_back = 0;

      writebacks_at.push_back(0);

      if (inputs.flush)
        do_flush(n);
      check_flush_band(n, inputs);
      expire(n);

      for (int slot = 0; slot < 2; slot++)
        if (inputs.dlv_valid[slot])
          deliver(n, slot, inputs);

      updated_entry = '{-1, -1};
      if (inputs.rx_valid)
        for (int slot = 0; slot < 2; slot++)
          if (inputs.rx_sop[slot])
            receive(n, slot, inputs, updated_entry[slot]);
      if (updated_entry[0] >= 0 && entry_valid[updated_entry[0]])
        written_back++;
      if (updated_entry[1] >= 0 && entry_valid[updated_entry[1]] && updated_entry[1] != updated_entry[0])
        written_back++;
      writebacks_at[n] = written_back;

      for (int slot = 0; slot < 2; slot++)
        if (inputs.req_valid[slot])
          take_request(n, slot, inputs);
      if (n - 3 >= 1)
        allocate(n - 3);

      incomplete_at.push_back(dropped > 0);
    endfunction

    function void check_flush_band(int n, stimulus_t inputs);
      bit active = (inputs.rx_valid && inputs.rx_sop != 0) || inputs.req_valid != 0 || inputs.dlv_valid != 0;
      if (!active)
        return;
      for (int i = n - 8; i <= n + 8; i++)
        if (i >= 1 && inputs_at(i).flush)
          stimulus_error(n, "traffic within 8 cycles of a flush");
    endfunction

    function void do_flush(int n);
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] = 0;
        entry_untracked[e] = 0;
        entry_written[e] = 0;
        entry_pending[e] = 0;
      end
      intake.delete();
      queue_early.delete();
      queue_late.delete();
      window_seq.delete();
      window_id.delete();
      window_tc.delete();
      dropped = 0;
      first_entered = -1;
      recovery_starts.push_back(n);
    endfunction

    function void expire(int n);
      bit [31:0] none[4];
      none = '{0, 0, 0, 0};
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_timeout_high[e] < n) begin
          expected_report report = add_report(6, -1, entry_tag[e], entry_timeout_low[e], 2, 2, none, 4,
                                              $sformatf("timeout of tag 0x%0h requested at %0d", entry_tag[e], entry_stamp[e]));
          report.arrival_max = entry_timeout_high[e];
          report.word1.push_back(0);
          entry_valid[e] = 0;
        end
        if (entry_untracked[e] && untracked_high[e] < n)
          entry_untracked[e] = 0;
      end
    endfunction

    function int window_find(int seq);
      foreach (window_seq[i])
        if (window_seq[i] == seq)
          return i;
      return -1;
    endfunction

    function void window_release(int index);
      window_seq.delete(index);
      window_id.delete(index);
      window_tc.delete(index);
    endfunction

    function void deliver(int n, int slot, stimulus_t inputs);
      int seq = inputs.dlv_seq[16*slot +: 16];
      int kind = inputs.dlv_kind[2*slot +: 2];
      int tc = inputs.dlv_tc[3*slot +: 3];
      int ro = inputs.dlv_ro[slot];
      int ido = inputs.dlv_ido[slot];
      int id = inputs.dlv_id[16*slot +: 16];
      int own;
      bit missing = 0;
      bit [31:0] candidates[$];
      bit [31:0] header[4];

      count_in(12, n + 1);
      own = window_find(seq);
      if (inputs.dlv_discard[slot]) begin
        if (kind != 0)
          return;
        if (own >= 0)
          window_release(own);
        else if (dropped > 0)
          dropped--;
        return;
      end
      if (kind >= 2)
        return;

      foreach (window_seq[i])
        if (i != own && window_tc[i] == tc && sequence_older(seq, window_seq[i]) && !ro && !(ido && window_id[i] != id))
          candidates.push_back({16'(window_id[i]), 16'(window_seq[i])});

      if (kind == 0) begin
        int recovery = recovery_at(n);
        if (own >= 0)
          window_release(own);
        else if (recovery != 0 && first_entered >= 0 && sequence_older(first_entered, seq)) begin
          // received before the reset or flush, so it owns none of the dropped count
          if (recovery < 0)
            stimulus_error(n, "posted delivery from before the flush near the end of recovery");
        end
        else if (dropped > 0)
          dropped--;
        else if (recovery < 0)
          stimulus_error(n, "posted delivery outside the window near the end of recovery");
        else if (recovery == 0)
          missing = 1;
      end

      if (candidates.size() > 0 || missing) begin
        expected_report report;
        header = '{{9'd0, 1'(ido), 1'(ro), 2'(kind), 3'(tc), 16'(id)}, 0, 0, 0};
        report = add_report(7, slot, seq, n, 2, 2, header, 2 + slot,
                            $sformatf("ordering, delivery slot %0d seq %0d", slot, seq));
        foreach (candidates[i])
          report.word1.push_back(candidates[i]);
        if (missing)
          report.word1.push_back(0);
      end
    endfunction

    function void receive(int n, int slot, stimulus_t inputs, output int updated_entry);
      int start = inputs.rx_sop_dw[4*slot +: 4];
      int seq = inputs.rx_seq[16*slot +: 16];
      bit [31:0] header[4];
      rx_kind_e kind;
      int length;

      updated_entry = -1;
      for (int i = 0; i < 4; i++)
        header[i] = start + i < 16 ? inputs.rx_data[32*(start+i) +: 32] : 32'd0;
      kind = rx_kind(header[0][31:29], header[0][28:24]);
      length = header[0][29] ? 4 : 3;
      if (kind != TLP_MALFORMED && start + length > 16)
        kind = TLP_MALFORMED;

      case (kind)
        TLP_MALFORMED: begin
          expected_report report = add_report(8, slot, seq, n, 5, 5, header, 5 + slot,
                                              $sformatf("malformed, slot %0d seq %0d", slot, seq));
          report.word1.push_back(0);
        end
        TLP_POSTED: begin
          count_in(11, n + 6);
          insert_posted(n, slot, seq, header);
        end
        TLP_COMPLETION: begin
          count_in(10, n + 6);
          check_completion(n, slot, header, updated_entry);
        end
        default: ;
      endcase
    endfunction

    // releases of the same cycle come first, since at two posted starts a
    // beat the window covers PW_WINDOW/2 cycles; a delivery a few cycles
    // later may still free an entry in time, so that case is left open
    function void insert_posted(int n, int slot, int seq, bit [31:0] header[4]);
      int occupied = window_seq.size();
      int coming = 0;

      for (int i = n + 1; i <= n + 3; i++) begin
        stimulus_t ahead = inputs_at(i);
        for (int k = 0; k < 2; k++)
          if (ahead.dlv_valid[k] && ahead.dlv_kind[2*k +: 2] == 0)
            if (window_find(ahead.dlv_seq[16*k +: 16]) >= 0)
              coming++;
      end

      if (occupied < window_size) begin
        if (first_entered < 0)
          first_entered = seq;
        window_seq.push_back(seq);
        window_id.push_back(header[1][31:16]);
        window_tc.push_back(header[0][22:20]);
      end
      else if (occupied - coming >= window_size) begin
        expected_report report = add_report(9, slot, seq, n, 3, 3, header, 9 + slot,
                                            $sformatf("posted overflow, slot %0d seq %0d", slot, seq));
        report.word1.push_back(0);
        dropped++;
      end
      else
        stimulus_error(n, "posted request meets a full window that a later delivery may free");
    endfunction

    function void check_completion(int n, int slot, bit [31:0] header[4], output int updated_entry);
      int tag = {header[0][23], header[0][19], header[2][15:8]};
      int e = tag & 127;
      bit has_data = header[0][30];
      int length = header[0][9:0] == 0 ? 1024 : int'(header[0][9:0]);
      int byte_count = header[1][11:0] == 0 ? 4096 : int'(header[1][11:0]);
      int lower = header[2][6:0];
      int status = header[1][15:13];
      int requester = header[2][31:16];
      int carried = 0;
      int report_class = -1;
      bit [31:0] expected;
      expected_report report;

      updated_entry = -1;
      if (has_data)
        carried = byte_count < 4 * length - (lower & 3) ? byte_count : 4 * length - (lower & 3);

      if (entry_pending[e] > 0)
        stimulus_error(n, $sformatf("completion to tag 0x%0h while its request waits", tag));
      if (entry_valid[e] && n < entry_effective[e])
        stimulus_error(n, $sformatf("completion to tag 0x%0h too soon after its request", tag));
      if (entry_valid[e] && n >= entry_timeout_low[e])
        stimulus_error(n, $sformatf("completion to tag 0x%0h inside its timeout window", tag));
      if (entry_untracked[e] && n >= untracked_low[e])
        stimulus_error(n, $sformatf("completion to untracked tag 0x%0h inside its timeout window", tag));
      if (!entry_untracked[e] && !entry_written[e] && recovery_at(n) < 0)
        stimulus_error(n, $sformatf("completion to unwritten tag 0x%0h near the end of recovery", tag));

      if (entry_untracked[e]) begin
        if (!has_data || status != 0 || byte_count <= carried)
          entry_untracked[e] = 0;
        return;
      end
      if (!entry_written[e] && recovery_at(n) == 1)
        return;

      if (!entry_valid[e]) begin
        report = add_report(0, slot, tag, n, 5, 5, header, slot,
                            $sformatf("unexpected completion, slot %0d tag 0x%0h", slot, tag));
        report.word1.push_back(0);
        return;
      end

      expected = {12'd0, 7'(entry_lower[e]), 13'(entry_remaining[e])};
      if (requester != entry_requester[e] || (tag >> 7) != (entry_tag[e] >> 7)) begin
        report = add_report(1, slot, tag, n, 5, 5, header, slot,
                            $sformatf("completion ID mismatch, slot %0d tag 0x%0h", slot, tag));
        report.word1.push_back(expected);
        return;
      end

      if (header[0][22:20] != entry_tc[e] || header[0][13] != entry_ro[e] || header[0][12] != entry_ns[e])
        report_class = 1;
      if (status != 0) begin
        if (report_class < 0)
          report_class = 2;
        entry_valid[e] = 0;
      end
      else if (carried > entry_remaining[e]) begin
        if (report_class < 0)
          report_class = 5;
        entry_valid[e] = 0;
      end
      else begin
        if (byte_count != entry_remaining[e]) begin
          if (report_class < 0)
            report_class = 3;
        end
        else if (lower != entry_lower[e]) begin
          if (report_class < 0)
            report_class = 4;
        end
        entry_remaining[e] -= carried;
        entry_lower[e] = (entry_lower[e] + carried) & 127;
        if (entry_remaining[e] == 0 || !has_data)
          entry_valid[e] = 0;
        else
          updated_entry = e;
      end

      if (report_class >= 0) begin
        report = add_report(report_class, slot, tag, n, 5, 5, header, slot,
                            $sformatf("completion class %0d, slot %0d tag 0x%0h", report_class, slot, tag));
        report.word1.push_back(expected);
      end
    endfunction

    function void take_request(int n, int slot, stimulus_t inputs);
      pending_request request;
      bit [31:0] header[4];
      int byte_count;
      int lower_address;

      for (int i = 0; i < 4; i++)
        header[i] = inputs.req_hdr[128*slot + 32*i +: 32];
      if (!request_expectation(header, byte_count, lower_address))
        return;
      count_in(13, n + 7);
      request = new();
      request.stamp = n;
      request.slot = slot;
      request.tag = {header[0][23], header[0][19], header[1][15:8]};
      request.requester = header[1][31:16];
      request.tc = header[0][22:20];
      request.ro = header[0][13];
      request.ns = header[0][12];
      request.byte_count = byte_count;
      request.lower_address = lower_address;
      request.header = header;
      request.alloc_early = -1;
      request.alloc_late = -1;
      intake.push_back(request);
    endfunction

    // write-back timing is known only to a few cycles, so the queue is run
    // twice, with the most and the fewest free lanes near each cycle
    function void allocate(int c);
      int busy_most = 0;
      int busy_least = 2;
      int free_least;
      int free_most;

      for (int i = c - 4; i <= c + 2; i++)
        if (i >= 1 && i < writebacks_at.size()) begin
          if (writebacks_at[i] > busy_most)
            busy_most = writebacks_at[i];
          if (writebacks_at[i] < busy_least)
            busy_least = writebacks_at[i];
        end
      free_least = 2 - busy_most;
      free_most = 2 - busy_least;

      while (intake.size() > 0 && intake[0].stamp <= c) begin
        pending_request request = intake.pop_front();
        int e = request.tag & 127;
        if (queue_early.size() >= queue_depth) begin
          expected_report report = add_report(9, request.slot, request.tag, request.stamp, 6, 6, request.header,
                                              7 + request.slot,
                                              $sformatf("request overflow, slot %0d tag 0x%0h", request.slot, request.tag));
          report.word1.push_back(0);
          if (entry_valid[e])
            stimulus_error(c, $sformatf("untracked tag 0x%0h has a valid entry", request.tag));
          entry_untracked[e] = 1;
          untracked_low[e] = request.stamp + limit_ticks * tick_cycles;
          untracked_high[e] = request.stamp + 7 + (limit_ticks + 1) * tick_cycles + 128 + 8;
        end
        else if (queue_late.size() < queue_depth) begin
          queue_early.push_back(request);
          queue_late.push_back(request);
          entry_pending[e]++;
        end
        else
          stimulus_error(c, "request meets an allocation queue on the edge of full");
      end

      for (int k = 0; k < free_most && queue_early.size() > 0; k++) begin
        pending_request request = queue_early.pop_front();
        request.alloc_early = c;
      end
      for (int k = 0; k < free_least && queue_late.size() > 0; k++) begin
        pending_request request = queue_late.pop_front();
        request.alloc_late = c;
        write_entry(request, c);
      end
    endfunction

    function void write_entry(pending_request request, int c);
      int e = request.tag & 127;
      bit immediate = request.alloc_early == request.stamp && c == request.stamp;
      bit [31:0] none[4];
      none = '{0, 0, 0, 0};

      entry_pending[e]--;
      if (entry_untracked[e])
        stimulus_error(c, $sformatf("request to untracked tag 0x%0h", request.tag));

      if (entry_valid[e]) begin
        expected_report report;
        if (c + 7 >= entry_timeout_low[e]) begin
          // the old entry may time out first, or lose to this allocation
          report = add_report(6, -1, entry_tag[e], entry_timeout_low[e], 2, 2, none, 4,
                              $sformatf("timeout of tag 0x%0h racing its reissue", entry_tag[e]));
          report.arrival_max = c + 7;
          report.optional = 1;
          report.word1.push_back(0);
          count_min[6]--;
          report = add_report(9, -1, request.tag, request.stamp, 6, c - request.stamp + 6, request.header, 7,
                              $sformatf("entry replaced by tag 0x%0h racing a timeout", request.tag));
          report.optional = 1;
          report.word1.push_back(0);
          count_min[9]--;
        end
        else begin
          report = add_report(9, -1, request.tag, request.stamp, 6, immediate ? 6 : c - request.stamp + 9,
                              request.header, 7, $sformatf("entry replaced by tag 0x%0h", request.tag));
          report.word1.push_back(0);
        end
      end

      entry_valid[e] = 1;
      entry_written[e] = 1;
      entry_tag[e] = request.tag;
      entry_requester[e] = request.requester;
      entry_tc[e] = request.tc;
      entry_ro[e] = request.ro;
      entry_ns[e] = request.ns;
      entry_remaining[e] = request.byte_count;
      entry_lower[e] = request.lower_address;
      entry_stamp[e] = request.stamp;
      entry_effective[e] = immediate ? request.stamp + 8 : c + 12;
      entry_timeout_low[e] = request.alloc_early + limit_ticks * tick_cycles;
      entry_timeout_high[e] = c + 7 + (limit_ticks + 1) * tick_cycles + 128;
    endfunction

    // first stamp at which a completion to this tag is checked against its
    // latest request, or -1 while that is not known yet
    function int entry_ready(int tag);
      int e = tag & 127;
      if (entry_valid[e] && entry_tag[e] == tag && entry_pending[e] == 0)
        return entry_effective[e];
      return -1;
    endfunction

    // quiet point: counts that may still be on their way
    function bit settled();
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[e] || entry_untracked[e])
          return 0;
      return intake.size() == 0 && queue_late.size() == 0;
    endfunction

    function int last_timeout();
      int last = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_timeout_high[e] > last)
          last = entry_timeout_high[e];
        if (entry_untracked[e] && untracked_high[e] > last)
          last = untracked_high[e];
      end
      return last;
    endfunction

    // a report loses its record to one offered first in its cycle or to a
    // full queue; occupancy is bounded by sending every earlier record as
    // late as its window allows
    function void mark_drops();
      int finished[$];
      expected_report by_high[$];

      by_high = reports;
      by_high.sort() with (item.window_high());
      foreach (by_high[i]) begin
        int start = by_high[i].window_high() + 1;
        if (i > 0 && finished[i-1] > start)
          start = finished[i-1];
        finished.push_back(start + 8);
      end

      foreach (reports[i]) begin
        expected_report report = reports[i];
        int low = report.window_low();
        int high = report.window_high();
        int held = 0;
        bit pinned = low == high;
        foreach (reports[j]) begin
          expected_report other = reports[j];
          bit other_pinned;
          if (i == j)
            continue;
          other_pinned = other.window_low() == other.window_high();
          if (other.window_low() <= high && other.window_high() >= low && other.rank < report.rank) begin
            if (pinned && other_pinned && !other.optional)
              report.must_drop = 1;
            else
              report.may_drop = 1;
          end
        end
        foreach (by_high[j])
          if (by_high[j] != report && by_high[j].window_low() <= low && finished[j] >= low)
            held++;
        if (held >= 3)
          report.may_drop = 1;
      end
    endfunction

    function void dump();
      foreach (reports[i]) begin
        string notes = "";
        if (reports[i].optional)
          notes = {notes, ", optional"};
        if (reports[i].must_drop)
          notes = {notes, ", dropped"};
        if (reports[i].may_drop)
          notes = {notes, ", may drop"};
        if (!reports[i].matched)
          notes = {notes, ", no record"};
        $display("  predicted %s: arrival %0d to %0d, verdict +%0d to +%0d%s", reports[i].text, reports[i].arrival_min,
                 reports[i].arrival_max, reports[i].verdict_min, reports[i].verdict_max, notes);
      end
    endfunction

    function bit record_matches(expected_report report, port_record record, output string why);
      bit [31:0] w0 = record.word[0];
      int arrival = record.word[2];
      int verdict = record.word[3];
      bit word1_ok = 0;
      int incomplete;

      why = "";
      if (w0[5:4] != port[1:0])
        why = {why, " port"};
      if (w0[15:8] != 0)
        why = {why, " word0[15:8]"};
      if (report.lane >= 0 && w0[6] != report.lane[0])
        why = {why, " lane"};
      if (arrival < report.arrival_min || arrival > report.arrival_max)
        why = {why, " arrival"};
      if (verdict - arrival < report.verdict_min || verdict - arrival > report.verdict_max)
        why = {why, " verdict"};
      foreach (report.word1[k])
        if (record.word[1] == report.word1[k])
          word1_ok = 1;
      if (!word1_ok)
        why = {why, " word1"};
      for (int k = 0; k < 4; k++)
        if (record.word[4+k] != report.header[k])
          why = {why, $sformatf(" word%0d", 4 + k)};
      incomplete = -1;
      if (verdict >= 1 && verdict < incomplete_at.size()) begin
        incomplete = incomplete_at[verdict];
        for (int i = verdict - 16; i <= verdict + 4; i++)
          if (i >= 1 && i < incomplete_at.size() && incomplete_at[i] != incomplete)
            incomplete = -1;
      end
      if (incomplete >= 0 && w0[7] != incomplete[0])
        why = {why, " incomplete"};
      return why == "";
    endfunction

    // every offer cycle is known: one record taken a cycle in report order,
    // four held, each until its word 7 is loaded into the bus register
    function void simulate_queue();
      expected_report order[$];
      int leave[$];
      int last_start = -100;
      int index = 0;

      foreach (reports[i]) begin
        reports[i].offered = reports[i].matched && !reports[i].pinned() ? reports[i].offered
                                                                        : reports[i].window_low();
        order.push_back(reports[i]);
      end
      order.sort() with (item.offered * 16 + item.rank);
      while (index < order.size()) begin
        int cycle = order[index].offered;
        bit taken = 0;
        for (int k = leave.size() - 1; k >= 0; k--)
          if (leave[k] <= cycle)
            leave.delete(k);
        while (index < order.size() && order[index].offered == cycle) begin
          expected_report report = order[index];
          if (!taken && leave.size() < 4) begin
            int first = cycle + 2 > last_start + 8 ? cycle + 2 : last_start + 8;
            report.first_word = first;
            leave.push_back(first + 7);
            last_start = first;
            taken = 1;
          end
          else begin
            report.first_word = -1;
            report.must_drop = 1;
          end
          index++;
        end
      end
    endfunction

    // compare the received records and the summed event counts with the
    // predictions; returns the number of dropped records seen
    function int check(port_record records[$], longint totals[COUNTERS], bit [55:0] seen[$],
                       ref string failures[$]);
      int matched_by_class[COUNTERS];
      int dropped_records = 0;
      int must_drops = 0;
      int last_verdict = -1;
      int drops_known = 0;
      int droppable = 0;
      int overflow_events;
      bit exact = 1;

      foreach (errors[i])
        failures.push_back({"stimulus outside the pinned behaviour, ", errors[i]});
      for (int c = 0; c < COUNTERS; c++)
        matched_by_class[c] = 0;

      foreach (records[r]) begin
        port_record record = records[r];
        int report_class = record.word[0][3:0];
        int key = record.word[0][31:16];
        int found = -1;
        string closest = "";
        if (int'(record.word[3]) < last_verdict)
          failures.push_back($sformatf("record at cycle %0d has verdict %0d after a record with verdict %0d",
                                       record.cycle, record.word[3], last_verdict));
        last_verdict = record.word[3];
        foreach (reports[i]) begin
          string why;
          if (reports[i].matched || reports[i].report_class != report_class || reports[i].key != key)
            continue;
          if (record_matches(reports[i], record, why)) begin
            found = i;
            break;
          end
          if (closest == "")
            closest = $sformatf("nearest prediction (%s) differs in%s", reports[i].text, why);
        end
        if (found >= 0) begin
          reports[found].matched = 1;
          reports[found].offered = record.word[3];
          reports[found].first_word = record.first_cycle;
          if (report_class < COUNTERS)
            matched_by_class[report_class]++;
        end
        else
          failures.push_back($sformatf("record at cycle %0d not predicted: %08h %08h %08h %08h %08h %08h %08h %08h; %s",
                                       record.cycle, record.word[0], record.word[1], record.word[2], record.word[3],
                                       record.word[4], record.word[5], record.word[6], record.word[7],
                                       closest == "" ? "no prediction of that class and key" : closest));
      end

      foreach (reports[i])
        if (!reports[i].matched && (reports[i].optional || !reports[i].pinned()))
          exact = 0;
      queue_exact = exact;

      if (exact) begin
        int seen_first[$];
        foreach (reports[i])
          seen_first.push_back(reports[i].first_word);
        simulate_queue();
        foreach (reports[i]) begin
          expected_report report = reports[i];
          if (report.must_drop)
            must_drops++;
          if (report.matched && report.must_drop)
            failures.push_back($sformatf("record kept although the queue was full or took another report (%s, arrival %0d)",
                                         report.text, report.arrival_min));
          else if (report.matched && seen_first[i] != report.first_word)
            failures.push_back($sformatf("record word 0 in cycle %0d, expected %0d (%s, arrival %0d)", seen_first[i],
                                         report.first_word, report.text, report.arrival_min));
          if (!report.matched && !report.must_drop)
            failures.push_back($sformatf("missing record (%s, arrival %0d)", report.text, report.arrival_min));
        end
        droppable = must_drops;
      end
      else begin
        mark_drops();
        foreach (reports[i]) begin
          expected_report report = reports[i];
          if (report.must_drop)
            must_drops++;
          if (report.matched && report.must_drop)
            failures.push_back($sformatf("record kept although another report of its cycle was taken (%s, arrival %0d)",
                                         report.text, report.arrival_min));
          if (!report.matched && !report.optional && !report.must_drop && !report.may_drop)
            failures.push_back($sformatf("missing record (%s, arrival %0d to %0d)",
                                         report.text, report.arrival_min, report.arrival_max));
          if (!report.matched && (report.must_drop || report.may_drop || report.optional))
            droppable++;
        end
      end

      // class counts are compared as totals, since their cycle is not specified
      begin
        int wrong = 0;
        for (int k = 0; k < seen.size() && k <= done; k++)
          for (int c = 10; c < COUNTERS; c++) begin
            int key = k * COUNTERS + c;
            int expected = timed.exists(key) ? timed[key] : 0;
            if (seen[k][4*c +: 4] != expected[3:0]) begin
              if (wrong < 4)
                failures.push_back($sformatf("cycle %0d: counter %0d field %0d, expected %0d", k, c, seen[k][4*c +: 4],
                                             expected));
              wrong++;
            end
          end
      end

      for (int c = 0; c < COUNTERS; c++) begin
        if (c == 9)
          continue;
        if (totals[c] < count_min[c] || totals[c] > count_max[c])
          failures.push_back($sformatf("counter %0d summed %0d, expected %0d to %0d", c, totals[c], count_min[c], count_max[c]));
      end
      for (int c = 0; c < 9; c++) begin
        if (totals[c] < matched_by_class[c])
          failures.push_back($sformatf("counter %0d summed %0d, below its %0d records", c, totals[c], matched_by_class[c]));
        else
          drops_known += totals[c] - matched_by_class[c];
      end
      // counter 9 holds the overflow events and every dropped record, and
      // each overflow event is itself a report
      if ((totals[9] - drops_known + matched_by_class[9]) % 2 != 0)
        failures.push_back($sformatf("counter 9 summed %0d, which no count of dropped records explains", totals[9]));
      overflow_events = (totals[9] - drops_known + matched_by_class[9]) / 2;
      if (overflow_events < count_min[9] || overflow_events > count_max[9])
        failures.push_back($sformatf("counter 9 summed %0d: %0d overflow events, expected %0d to %0d",
                                     totals[9], overflow_events, count_min[9], count_max[9]));
      dropped_records = drops_known + overflow_events - matched_by_class[9];
      if (dropped_records < must_drops || dropped_records > droppable)
        failures.push_back($sformatf("%0d records dropped, expected %0d to %0d", dropped_records, must_drops, droppable));
      return dropped_records;
    endfunction
  endclass

endpackage
