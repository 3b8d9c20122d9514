`timescale 1ns / 1ps

module tlc_port_tb;
  import tlc_port_model::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rx_valid;
  logic [511:0] rx_data;
  logic [1:0]   rx_sop;
  logic [7:0]   rx_sop_dw;
  logic [31:0]  rx_seq;
  logic [1:0]   req_valid;
  logic [255:0] req_hdr;
  logic [1:0]   dlv_valid;
  logic [31:0]  dlv_seq;
  logic [3:0]   dlv_kind;
  logic [5:0]   dlv_tc;
  logic [1:0]   dlv_ro;
  logic [1:0]   dlv_ido;
  logic [31:0]  dlv_id;
  logic [1:0]   dlv_discard;
  logic [1:0]   cfg_port;
  logic [15:0]  cfg_tick_div;
  logic [7:0]   cfg_timeout;
  logic         cfg_flush;
  logic [55:0]  evt_count;
  logic         evt_incomplete;
  logic         evt_recovery;
  logic         rec_valid;
  logic         rec_first;
  logic [31:0]  rec_data;
  logic [7:0]   scan_out;

  tlc_port dut (
    .clk           (clk),
    .rst           (rst),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_sop        (rx_sop),
    .rx_sop_dw     (rx_sop_dw),
    .rx_seq        (rx_seq),
    .req_valid     (req_valid),
    .req_hdr       (req_hdr),
    .dlv_valid     (dlv_valid),
    .dlv_seq       (dlv_seq),
    .dlv_kind      (dlv_kind),
    .dlv_tc        (dlv_tc),
    .dlv_ro        (dlv_ro),
    .dlv_ido       (dlv_ido),
    .dlv_id        (dlv_id),
    .dlv_discard   (dlv_discard),
    .cfg_port      (cfg_port),
    .cfg_tick_div  (cfg_tick_div),
    .cfg_timeout   (cfg_timeout),
    .cfg_flush     (cfg_flush),
    .evt_count     (evt_count),
    .evt_incomplete(evt_incomplete),
    .evt_recovery  (evt_recovery),
    .rec_valid     (rec_valid),
    .rec_first     (rec_first),
    .rec_data      (rec_data),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // run state
  string      test_name;
  int         seed;
  real        period_ns;
  port_model  model;
  stimulus_t  inputs;
  int         cycle = -1;
  int         edges = 0;
  bit         checking = 0;
  longint     totals[COUNTERS];
  port_record records[$];
  port_record partial;
  int         partial_words = 0;
  bit [55:0]  counts_seen[$];
  bit         incomplete_seen[$];
  bit         recovery_seen[$];
  string      failures[$];
  bit [31:0]  random_state;
  bit [15:0]  next_seq;
  int         figure_from = -1;
  int         figure_to = -1;
  longint     figure_headers = 0;
  bit         traffic_unchecked = 0;

  // bench-side state of one outstanding read
  class read_state;
    int tag;
    int requester;
    int completer;
    int remaining;
    int lower;
    int tc;
    int ro;
    int ns;
    int stamp;
    int issued;
    bit unchecked;
  endclass

  // one read of the scan race run, its completions placed by their offset
  // before the scan visit of its tag
  class race_point;
    int        tag;
    int        dwords;
    int        visit = -1;
    int        request_at;
    int        offset[$];
    int        slot[$];
    int        arrival[$];
    int        verdict[$];
    int        scan_read[$];
    int        scan_verdict[$];
    read_state read;
  endclass

  typedef struct {
    int due;
    int seq;
    int kind;
    int tc;
    bit ro;
    bit ido;
    int id;
    bit discard;
  } delivery_t;

  delivery_t deliveries[$];

  typedef struct {
    int tag;
    int slot;
    int error;
  } planned_t;

  // Inputs are driven from module scope. Verilator re-evaluates the gates
  // that read a pin written from a class method only at the next clock edge,
  // after the flops have sampled them.
  event apply_inputs;

  always @(apply_inputs) begin
    rx_valid = inputs.rx_valid;
    rx_data = inputs.rx_data;
    rx_sop = inputs.rx_sop;
    rx_sop_dw = inputs.rx_sop_dw;
    rx_seq = inputs.rx_seq;
    req_valid = inputs.req_valid;
    req_hdr = inputs.req_hdr;
    dlv_valid = inputs.dlv_valid;
    dlv_seq = inputs.dlv_seq;
    dlv_kind = inputs.dlv_kind;
    dlv_tc = inputs.dlv_tc;
    dlv_ro = inputs.dlv_ro;
    dlv_ido = inputs.dlv_ido;
    dlv_id = inputs.dlv_id;
    dlv_discard = inputs.dlv_discard;
    cfg_flush = inputs.flush;
  end

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edges <= edges + 1;

  always @(posedge clk)
    if (rst)
      cycle <= -1;
    else
      cycle <= cycle + 1;

  // outputs during reset
  bit rst_sampled = 0;
  bit reset_acting = 0;

  always @(posedge clk) begin
    reset_acting <= rst_sampled;
    rst_sampled <= rst;
  end

  // The partition's logic sees rst one edge late, so it is in reset from the
  // second edge that samples rst high through edge A. No event, record or
  // recovery period is reported then. The record word is left out, because
  // its value without rec_valid is not defined.
  always @(negedge clk)
    if (reset_acting && {evt_count, evt_incomplete, evt_recovery, rec_valid} !== '0)
      fail($sformatf("edge %0d: events, record valid or recovery reported during the reset (evt_incomplete %b, evt_recovery %b, rec_valid %b)",
                     edges, evt_incomplete, evt_recovery, rec_valid));

  // output monitor
  always @(negedge clk) begin
    if (checking && cycle >= 0) begin
      if ($isunknown({evt_count, evt_incomplete, evt_recovery, rec_valid, rec_first, rec_data, scan_out}))
        fail($sformatf("cycle %0d: an output is unknown", cycle));
      if (cycle <= 1 && (evt_count != 0 || rec_valid))
        fail($sformatf("cycle %0d: outputs not at their reset values", cycle));
      for (int c = 0; c < COUNTERS; c++)
        totals[c] += evt_count[4*c +: 4];
      if (cycle >= figure_from && cycle < figure_to)
        figure_headers += evt_count[40 +: 4] + evt_count[44 +: 4];
      counts_seen.push_back(evt_count);
      incomplete_seen.push_back(evt_incomplete);
      recovery_seen.push_back(evt_recovery);
      collect_record();
    end
  end

  function automatic void collect_record();
    if (!rec_valid && (rec_data != 0 || rec_first))
      fail($sformatf("cycle %0d: rec_data or rec_first set without rec_valid", cycle));
    if (!rec_valid) begin
      if (partial_words != 0)
        fail($sformatf("cycle %0d: gap inside a record after word %0d", cycle, partial_words - 1));
      partial_words = 0;
      return;
    end
    if (rec_first) begin
      if (partial_words != 0)
        fail($sformatf("cycle %0d: record cut short after word %0d", cycle, partial_words - 1));
      partial = new();
      partial_words = 0;
    end
    else if (partial_words == 0) begin
      fail($sformatf("cycle %0d: record word without rec_first", cycle));
      return;
    end
    if (partial_words == 0)
      partial.first_cycle = cycle;
    partial.word[partial_words] = rec_data;
    partial_words++;
    if (partial_words == 8) begin
      partial.cycle = cycle;
      records.push_back(partial);
      partial_words = 0;
    end
  endfunction

  function automatic void fail(string text);
    failures.push_back(text);
  endfunction

  // stimulus and runs sit in a class, because Verilator inlines a module's
  // tasks and functions at every call and keeps class methods as functions
  class scenarios;

    // xorshift, so that every run repeats exactly
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function int now();
      return cycle + 1;
    endfunction

    // header builders, dword 0 in bits 31:0
    function bit [31:0] first_dword(bit [2:0] fmt, bit [4:0] kind, int tag, int tc, bit ido, bit ro, bit ns,
                                    int length);
      bit [31:0] dword = 0;
      dword[31:29] = fmt;
      dword[28:24] = kind;
      dword[23] = tag[9];
      dword[22:20] = tc[2:0];
      dword[19] = tag[8];
      dword[18] = ido;
      dword[13] = ro;
      dword[12] = ns;
      dword[9:0] = length[9:0];
      return dword;
    endfunction

    function bit [127:0] request_header(bit [2:0] fmt, bit [4:0] kind, int tag, int requester, int length,
                                        bit [3:0] first_be, bit [3:0] last_be, int lower_dword,
                                        int tc = 0, bit ro = 0, bit ns = 0);
      bit [127:0] tlp;
      bit [31:0] address = random32();
      address[6:2] = lower_dword[4:0];
      address[1:0] = 2'b00;
      tlp[31:0] = first_dword(fmt, kind, tag, tc, 1'b0, ro, ns, length);
      tlp[63:32] = {requester[15:0], tag[7:0], last_be, first_be};
      if (fmt[0]) begin
        tlp[95:64] = random32() | 32'h1;
        tlp[127:96] = address;
      end
      else begin
        tlp[95:64] = address;
        tlp[127:96] = random32();
      end
      return tlp;
    endfunction

    function bit [127:0] read_header(int tag, int requester, int length, bit [3:0] first_be,
                                     bit [3:0] last_be, int lower_dword, int tc = 0, bit ro = 0,
                                     bit ns = 0);
      return request_header(chance(50) ? 3'b001 : 3'b000, 5'b00000, tag, requester, length, first_be, last_be,
                            lower_dword, tc, ro, ns);
    endfunction

    function bit [127:0] completion_header(int tag, int requester, int completer, int status,
                                           int byte_count, int lower, int length, bit data, int tc = 0,
                                           bit ro = 0, bit ns = 0, bit ido = 0, bit locked = 0);
      bit [127:0] tlp;
      tlp[31:0] = first_dword(data ? 3'b010 : 3'b000, locked ? 5'b01011 : 5'b01010, tag, tc, ido, ro, ns,
                            data ? length : 0);
      tlp[63:32] = {completer[15:0], status[2:0], 1'b0, byte_count[11:0]};
      tlp[95:64] = {requester[15:0], tag[7:0], 1'b0, lower[6:0]};
      tlp[127:96] = random32();
      return tlp;
    endfunction

    function bit [127:0] write_header(int requester, int tc, int length, bit four_dw, bit ro = 0,
                                      bit ido = 0);
      bit [127:0] tlp;
      tlp[31:0] = first_dword(four_dw ? 3'b011 : 3'b010, 5'b00000, random32() & 32'h3FF, tc, ido, ro, random32() & 1,
                            length);
      tlp[63:32] = {requester[15:0], 8'(random32()), length == 1 ? 4'h0 : 4'hF, 4'hF};
      tlp[95:64] = random32() | 32'h1;
      tlp[127:96] = random32() & 32'hFFFFFFFC;
      return tlp;
    endfunction

    function bit [127:0] message_header(int requester, int tc, bit data);
      bit [127:0] tlp;
      tlp[31:0] = first_dword(data ? 3'b011 : 3'b001, {2'b10, 3'(random_range(0, 5))}, random32() & 32'h3FF, tc,
                            1'b0, 1'b0, 1'b0, data ? 1 : 0);
      tlp[63:32] = {requester[15:0], 8'(random32()), 8'h7E};
      tlp[95:64] = random32();
      tlp[127:96] = random32();
      return tlp;
    endfunction

    function int header_dwords(bit [127:0] tlp);
      return tlp[29] ? 4 : 3;
    endfunction

    // stimulus placement
    function int put_rx(int slot, int start, bit [127:0] header);
      int seq = next_seq;
      if (!inputs.rx_valid) begin
        inputs.rx_valid = 1;
        inputs.rx_sop = 0;
      end
      if (slot == 0 && inputs.rx_sop[1])
        fail("bench: slot 1 placed before slot 0");
      inputs.rx_sop[slot] = 1;
      inputs.rx_sop_dw[4*slot +: 4] = 4'(start);
      inputs.rx_seq[16*slot +: 16] = next_seq;
      next_seq++;
      for (int i = 0; i < header_dwords(header); i++)
        if (start + i < 16)
          inputs.rx_data[32*(start+i) +: 32] = header[32*i +: 32];
      return seq;
    endfunction

    function void put_req(int slot, bit [127:0] header);
      inputs.req_valid[slot] = 1;
      inputs.req_hdr[128*slot +: 128] = header;
    endfunction

    function void put_dlv(int slot, int seq, int kind, int tc, bit ro, bit ido, int id, bit discard = 0);
      inputs.dlv_valid[slot] = 1;
      inputs.dlv_seq[16*slot +: 16] = 16'(seq);
      inputs.dlv_kind[2*slot +: 2] = 2'(kind);
      inputs.dlv_tc[3*slot +: 3] = 3'(tc);
      inputs.dlv_ro[slot] = ro;
      inputs.dlv_ido[slot] = ido;
      inputs.dlv_id[16*slot +: 16] = 16'(id);
      inputs.dlv_discard[slot] = discard;
    endfunction

    function void schedule(int due, int seq, int kind, int tc, bit ro, bit ido, int id, bit discard = 0);
      delivery_t delivery;
      int position = deliveries.size();
      delivery.due = edges + due - now();
      delivery.seq = seq;
      delivery.kind = kind;
      delivery.tc = tc;
      delivery.ro = ro;
      delivery.ido = ido;
      delivery.id = id;
      delivery.discard = discard;
      while (position > 0 && deliveries[position-1].due > delivery.due)
        position--;
      deliveries.insert(position, delivery);
    endfunction

    bit park_requests = 0;

    // random posted traffic stays a few entries below a full window, where
    // the outcome would rest on a release still in the delivery pipeline
    function int posted_in_flight();
      int count = 0;
      foreach (deliveries[i])
        if (deliveries[i].kind == 0 && !deliveries[i].discard)
          count++;
      return count;
    endfunction

    function void filler();
      inputs = '{default: 0};
      for (int i = 0; i < 16; i++)
        inputs.rx_data[32*i +: 32] = random32();
      inputs.rx_sop = 2'(random32());
      inputs.rx_sop_dw = 8'(random32());
      inputs.rx_seq = random32();
      for (int i = 0; i < 8; i++)
        inputs.req_hdr[32*i +: 32] = random32();
      if (park_requests)
        inputs.req_hdr = req_hdr;
      inputs.dlv_seq = random32();
      inputs.dlv_kind = 4'(random32());
      inputs.dlv_tc = 6'(random32());
      inputs.dlv_ro = 2'(random32());
      inputs.dlv_ido = 2'(random32());
      inputs.dlv_id = random32();
      inputs.dlv_discard = 2'(random32());
    endfunction

    // drive one cycle of stimulus, captured at the next rising edge; deliveries
    // are due by edge count, which a partition reset leaves running
    task tick();
      for (int slot = 0; slot < 2 && deliveries.size() > 0; slot++)
        if (!inputs.dlv_valid[slot] && deliveries[0].due <= edges) begin
          delivery_t delivery = deliveries.pop_front();
          put_dlv(slot, delivery.seq, delivery.kind, delivery.tc, delivery.ro, delivery.ido, delivery.id, delivery.discard);
        end
      -> apply_inputs;
      if (checking && !rst && now() >= 1) begin
        if (model.history.size() != now())
          fail($sformatf("bench: stamp %0d pushed as %0d", now(), model.history.size()));
        model.push(inputs);
        model.advance();
      end
      @(posedge clk);
      @(negedge clk);
      filler();
    endtask

    task idle(int cycles);
      repeat (cycles) tick();
    endtask

    // two reads a cycle to tags from reset_tag up, while it is set
    int reset_tag = -1;

    function void requests_at_reset();
      if (reset_tag < 0)
        return;
      for (int slot = 0; slot < 2; slot++) begin
        put_req(slot, request_header(3'b000, 5'b00000, reset_tag, 16'h0700, 1, 4'hF, 4'h0, reset_tag & 31));
        reset_tag++;
      end
    endfunction

    // reset, with traffic left running when asked; returns at the first observed stamp
    task reset_port(int hold_cycles, bit keep_traffic = 0);
      rst = 1'b1;
      checking = 0;
      if (!keep_traffic)
        filler();
      repeat (hold_cycles) begin
        if (keep_traffic)
          traffic_cycle(0, 0);
        requests_at_reset();
        tick();
      end
      rst = 1'b0;
      model.reset();
      model.configure(cfg_port, cfg_tick_div, cfg_timeout);
      for (int c = 0; c < COUNTERS; c++)
        totals[c] = 0;
      records.delete();
      partial_words = 0;
      counts_seen.delete();
      incomplete_seen.delete();
      recovery_seen.delete();
      checking = 1;
      // inputs captured at edge A are not observed
      if (keep_traffic)
        traffic_cycle(0, 0);
      requests_at_reset();
      tick();
    endtask

    task configure(int port_number, int tick_div, int timeout_ticks);
      cfg_port = 2'(port_number);
      cfg_tick_div = 16'(tick_div);
      cfg_timeout = 8'(timeout_ticks);
      cfg_flush = 1'b0;
      model.configure(port_number, tick_div, timeout_ticks);
    endtask

    // quiet point: wait out pending timeouts and drain the record bus, then compare
    task check_phase(string phase);
      int drops;
      int last;
      int mismatches = 0;
      int failures_before = failures.size();
      idle(24);
      last = model.last_timeout();
      while (now() <= last + 24 && !model.settled()) begin
        idle(8);
        last = model.last_timeout();
      end
      idle(72);
      checking = 0;
      model.finish();
      drops = model.check(records, totals, counts_seen, failures);
      if ($test$plusargs("dump")) begin
        model.dump();
        foreach (records[i])
          $display("  record at %0d: %08h %08h %08h %08h %08h %08h %08h %08h", records[i].cycle, records[i].word[0],
                   records[i].word[1], records[i].word[2], records[i].word[3], records[i].word[4], records[i].word[5],
                   records[i].word[6], records[i].word[7]);
      end
      for (int k = 0; k < incomplete_seen.size() && k <= model.done; k++) begin
        int expected = model.incomplete_output(k);
        if (expected >= 0 && incomplete_seen[k] != expected[0]) begin
          if (mismatches < 4)
            fail($sformatf("%s: cycle %0d: evt_incomplete %0d, expected %0d", phase, k, incomplete_seen[k], expected));
          mismatches++;
        end
      end
      mismatches = 0;
      for (int k = 0; k < recovery_seen.size() && k <= model.done; k++) begin
        int expected = model.recovery_output(k);
        if (expected >= 0 && recovery_seen[k] != expected[0]) begin
          if (mismatches < 4)
            fail($sformatf("%s: cycle %0d: evt_recovery %0d, expected %0d", phase, k, recovery_seen[k], expected));
          mismatches++;
        end
      end
      $display("%s: %0d records, %0d dropped, %0d predicted reports%s, counts %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d mismatches",
               phase, records.size(), drops, model.reports.size(), queue_note(),
               totals[0], totals[1], totals[2], totals[3],
               totals[4], totals[5], totals[6], totals[7], totals[8], totals[9], totals[10], totals[11], totals[12],
               totals[13], failures.size() - failures_before);
    endtask

    function string queue_note();
      string note = "";
      if (!model.queue_exact)
        note = " (queue bounded)";
      return note;
    endfunction

    // completion fragment of a read, carrying about the wanted bytes
    function bit [127:0] fragment(read_state read, int wanted, output bit last);
      int offset = read.lower & 3;
      int carried;
      int length;
      bit [127:0] tlp;
      if (wanted >= read.remaining)
        carried = read.remaining;
      else begin
        carried = ((offset + wanted + 3) / 4) * 4 - offset;
        if (carried >= read.remaining)
          carried = read.remaining;
      end
      length = (offset + carried + 3) / 4;
      tlp = completion_header(read.tag, read.requester, read.completer, 0, read.remaining, read.lower, length, 1, read.tc, read.ro, read.ns,
                            chance(20));
      read.remaining -= carried;
      read.lower = (read.lower + carried) & 127;
      last = read.remaining == 0;
      return tlp;
    endfunction

    function read_state new_read(int tag, int bytes_dwords, bit [3:0] first_be, bit [3:0] last_be,
                                 int lower_dword, output bit [127:0] header);
      read_state read = new();
      int byte_count;
      int lower_address;
      bit [31:0] dwords[4];
      read.tag = tag;
      read.requester = random_range(0, 65535);
      read.completer = random_range(0, 65535);
      read.tc = random_range(0, 7);
      read.ro = random_range(0, 1);
      read.ns = random_range(0, 1);
      header = read_header(tag, read.requester, bytes_dwords, first_be, last_be, lower_dword, read.tc, read.ro, read.ns);
      for (int i = 0; i < 4; i++)
        dwords[i] = header[32*i +: 32];
      void'(request_expectation(dwords, byte_count, lower_address));
      read.remaining = byte_count;
      read.lower = lower_address;
      read.stamp = now();
      read.issued = edges;
      read.unchecked = traffic_unchecked;
      return read;
    endfunction

    // mixed traffic: reads, their completions and posted requests, delivered in order
    read_state outstanding[$];
    int        free_tags[$];
    int        traffic_delay = 10;
    int        traffic_target = 24;

    function void traffic_tags(int first, int count);
      free_tags.delete();
      for (int i = 0; i < count; i++)
        free_tags.push_back(first + i);
    endfunction

    function int eligible_read();
      int picks[$];
      foreach (outstanding[i]) begin
        read_state read = outstanding[i];
        int ready;
        if (read.remaining == 0)
          continue;
        if (read.unchecked) begin
          if (edges >= read.issued + 16)
            picks.push_back(i);
          continue;
        end
        ready = model.entry_ready(read.tag);
        if (now() >= read.stamp + 16 && ready >= 1 && ready <= now())
          picks.push_back(i);
      end
      if (picks.size() == 0)
        return -1;
      if (chance(70))
        return picks[0];
      return picks[random_range(0, picks.size() - 1)];
    endfunction

    function void traffic_cycle(bit issue, bit posted);
      bit [127:0] header[2];
      int dwords[2];
      int kind[2];
      int pick[2];
      int start;
      int slack;
      int used = 0;

      if (issue && outstanding.size() < traffic_target && free_tags.size() > 0)
        for (int slot = 0; slot < 2; slot++)
          if (free_tags.size() > 0 && (slot == 0 || chance(30)) && !inputs.req_valid[slot]) begin
            int index = random_range(0, free_tags.size() - 1);
            int tag = free_tags[index];
            int length = random_range(1, 16);
            bit [127:0] tlp;
            read_state read;
            free_tags.delete(index);
            tag = tag | (random_range(0, 7) << 7);
            if (length > 1 && chance(20))
              read = new_read(tag, length, 4'b1110, 4'b0111, random_range(0, 31), tlp);
            else
              read = new_read(tag, length, 4'b1111, length > 1 ? 4'b1111 : 4'b0000, random_range(0, 31), tlp);
            put_req(slot, tlp);
            outstanding.push_back(read);
          end

      if (inputs.rx_valid)
        return;
      for (int slot = 0; slot < 2; slot++) begin
        pick[slot] = -1;
        kind[slot] = 0;
        if (chance(55))
          pick[slot] = eligible_read();
        if (pick[slot] >= 0) begin
          read_state read = outstanding[pick[slot]];
          bit last;
          if (slot == 1 && pick[0] == pick[1] && read.remaining == 0) begin
            pick[slot] = -1;
          end
          else begin
            header[slot] = fragment(read, 4 * random_range(1, 4) - (read.lower & 3), last);
            dwords[slot] = 3 + header[slot][9:0];
            kind[slot] = 1;
          end
        end
        if (pick[slot] < 0) begin
          if (!posted) begin
            kind[slot] = -1;
            continue;
          end
          if (chance(15))
            header[slot] = message_header(random_range(0, 7), random_range(0, 3), chance(50));
          else
            header[slot] = write_header(random_range(0, 7), random_range(0, 3), random_range(1, 4), chance(50),
                                        chance(20), chance(20));
          dwords[slot] = header_dwords(header[slot]) + (header[slot][30] ? int'(header[slot][9:0]) : 0);
        end
        used += dwords[slot];
      end

      slack = 16 - used;
      start = 0;
      for (int slot = 0; slot < 2; slot++) begin
        int seq;
        int gap;
        if (kind[slot] < 0)
          continue;
        gap = random_range(0, slack);
        slack -= gap;
        start += gap;
        seq = put_rx(slot, start, header[slot]);
        start += dwords[slot];
        schedule(now() + traffic_delay, seq, kind[slot], header[slot][22:20], header[slot][13], header[slot][18],
                 header[slot][63:48]);
      end

      for (int i = outstanding.size() - 1; i >= 0; i--)
        if (outstanding[i].remaining == 0) begin
          free_tags.push_back(outstanding[i].tag & 127);
          outstanding.delete(i);
        end
    endfunction

    task drain_traffic();
      int guard = 0;
      while ((outstanding.size() > 0 || deliveries.size() > 0) && guard < 4000) begin
        traffic_cycle(0, 0);
        tick();
        guard++;
      end
      if (outstanding.size() > 0)
        fail("bench: outstanding reads never became eligible");
    endtask

    // runs

    task run_workload();
      int beats = 1600;
      int start;
      configure(1, 15, 16);
      reset_port(4);
      traffic_tags(0, 128);
      traffic_delay = PW_WINDOW / 2;
      traffic_target = 28;

      // both slots carry a header on every beat from here on
      start = now();
      figure_from = start + 24;
      figure_to = start + beats;
      for (int b = 0; b < beats; b++) begin
        traffic_cycle(1, 1);
        tick();
      end
      drain_traffic();
      check_phase("workload");
      if (totals[9] != 0)
        fail($sformatf("workload: %0d tracking overflows, so traffic left the window's coverage", totals[9]));
      $display("FIGURE port_headers_per_cycle %0.3f", real'(figure_headers) / real'(figure_to - figure_from));
    endtask

    // completions to one tag at fixed distances and lane pairings
    task run_split();
      planned_t plan[int][2];
      bit used[int][2];
      read_state reads[int];
      int last_beat = 0;
      bit [127:0] tlp;

      configure(2, 15, 16);
      reset_port(4);

      // 64 bytes in slot 0, then 64 in slot 1 three beats on, as the write-back lands
      begin
        read_state read = new_read(122, 32, 4'b1111, 4'b1111, 0, tlp);
        bit last;
        put_req(0, tlp);
        idle(10);
        void'(put_rx(0, 1, fragment(read, 64, last)));
        idle(3);
        void'(put_rx(1, 9, fragment(read, 64, last)));
        idle(12);
      end

      for (int combo = 0; combo < 24; combo++) begin
        int distance = (combo % 4) + 1;
        int slot_a = combo < 16 ? (combo / 4) >> 1 : 0;
        int slot_b = combo < 16 ? (combo / 4) & 1 : 1;
        bit paired = combo >= 16;
        int tag = 16 + combo + ((combo % 3) << 7);
        int fragments = 6;
        int first = 0;
        bit fits = 0;
        read_state read = new_read(tag, 24, 4'b1111, 4'b1111, random_range(0, 31), tlp);
        reads[tag] = read;
        put_req(combo % 2, tlp);
        if (combo % 2 == 1)
          tick();
        while (!fits) begin
          fits = 1;
          for (int k = 0; k < fragments; k++) begin
            int beat = paired ? first + (k / 2) * distance : first + k * distance;
            int slot = paired ? k % 2 : (k % 2 == 0 ? slot_a : slot_b);
            if (used.exists(beat) && used[beat][slot])
              fits = 0;
            if (paired && used.exists(beat) && used[beat][1 - slot])
              fits = 0;
          end
          if (!fits)
            first++;
        end
        for (int k = 0; k < fragments; k++) begin
          int beat = paired ? first + (k / 2) * distance : first + k * distance;
          int slot = paired ? k % 2 : (k % 2 == 0 ? slot_a : slot_b);
          used[beat][slot] = 1;
          plan[beat][slot].tag = tag;
          plan[beat][slot].slot = slot;
          plan[beat][slot].error = (k == 2 && combo % 3 == 0) ? 1 + (combo / 3) % 3 : 0;
          if (beat > last_beat)
            last_beat = beat;
        end
      end
      idle(20);

      // keep the injected errors apart so that every record is kept
      begin
        int last_error = -100;
        for (int beat = 0; beat <= last_beat; beat++)
          for (int slot = 0; slot < 2; slot++)
            if (used.exists(beat) && used[beat][slot] && plan[beat][slot].error != 0) begin
              if (beat - last_error < 12)
                plan[beat][slot].error = 0;
              else
                last_error = beat;
            end
      end

      for (int beat = 0; beat <= last_beat; beat++) begin
        bit [127:0] header[2];
        bit present[2];
        for (int slot = 0; slot < 2; slot++) begin
          present[slot] = plan.exists(beat) && used[beat][slot];
          if (present[slot]) begin
            read_state read = reads[plan[beat][slot].tag];
            bit last;
            int error = plan[beat][slot].error;
            header[slot] = fragment(read, 16, last);
            case (error)
              1: header[slot][43:32] = header[slot][43:32] + 12'd8;
              2: header[slot][70:64] = header[slot][70:64] + 7'd4;
              3: header[slot][22:20] = header[slot][22:20] + 3'd1;
              default: ;
            endcase
          end
        end
        if (present[0] && present[1]) begin
          int first_start = random_range(0, 5);
          void'(put_rx(0, first_start, header[0]));
          void'(put_rx(1, random_range(first_start + 3, 13), header[1]));
        end
        else
          for (int slot = 0; slot < 2; slot++)
            if (present[slot])
              void'(put_rx(slot, random_range(0, 13), header[slot]));
        tick();
      end
      idle(30);

      // random fragments, gaps and lanes
      begin
        read_state active[$];
        for (int i = 0; i < 40; i++) begin
          int tag = 64 + i + (random_range(0, 7) << 7);
          read_state read = new_read(tag, random_range(2, 32), 4'b1111, 4'b1111, random_range(0, 31), tlp);
          put_req(i % 2, tlp);
          active.push_back(read);
          if (i % 2 == 1)
            tick();
        end
        idle(16);
        while (active.size() > 0) begin
          int count = random_range(1, 2);
          int first_start = random_range(0, 5);
          for (int slot = 2 - count; slot < 2; slot++) begin
            int index = random_range(0, active.size() - 1);
            read_state read = active[index];
            bit last;
            bit [127:0] header;
            if (read.remaining == 0)
              continue;
            header = fragment(read, 4 * random_range(1, 12), last);
            if (chance(4))
              header[43:32] = header[43:32] + 12'd4;
            if (slot == 0)
              void'(put_rx(0, first_start, header));
            else
              void'(put_rx(1, count == 2 ? random_range(first_start + 3, 13) : random_range(0, 13), header));
            if (last)
              active.delete(index);
            if (active.size() == 0)
              break;
          end
          tick();
          if (chance(30))
            idle(random_range(1, 4));
        end
      end
      check_phase("split");
    endtask

    // one completion at a time for each request type of the interface table
    task run_requests();
      bit [127:0] requests[$];
      bit [127:0] completions[$];
      int         requester = 16'h0100;
      int         completer = 16'h0200;
      bit [127:0] tlp;
      int         ignored_tag = 12'h07F;

      configure(3, 15, 16);
      reset_port(4);

      // memory reads: aligned, sub-dword, zero-length, byte enables, 4DW
      requests.push_back(request_header(3'b000, 5'b00000, 1, requester, 1, 4'b1111, 4'b0000, 4));
      completions.push_back(completion_header(1, requester, completer, 0, 4, 16, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 2, requester, 1, 4'b0110, 4'b0000, 17));
      completions.push_back(completion_header(2, requester, completer, 0, 2, 69, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 3, requester, 1, 4'b1000, 4'b0000, 3));
      completions.push_back(completion_header(3, requester, completer, 0, 1, 15, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 4, requester, 1, 4'b0000, 4'b0000, 9));
      completions.push_back(completion_header(4, requester, completer, 0, 1, 36, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 5, requester, 3, 4'b1110, 4'b0111, 30));
      completions.push_back(completion_header(5, requester, completer, 0, 10, 121, 3, 1));
      requests.push_back(request_header(3'b001, 5'b00000, 6, requester, 2, 4'b1100, 4'b0011, 7));
      completions.push_back(completion_header(6, requester, completer, 0, 4, 30, 2, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 7, requester, 1, 4'b0101, 4'b0000, 0));
      completions.push_back(completion_header(7, requester, completer, 0, 3, 0, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 8, requester, 1, 4'b1010, 4'b0000, 0));
      completions.push_back(completion_header(8, requester, completer, 0, 3, 1, 1, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 9, requester, 1, 4'b0011, 4'b0000, 1));
      completions.push_back(completion_header(9, requester, completer, 0, 2, 4, 1, 1));
      // split at a 64-byte boundary, aligned and not
      requests.push_back(request_header(3'b000, 5'b00000, 10, requester, 8, 4'b1111, 4'b1111, 14));
      completions.push_back(completion_header(10, requester, completer, 0, 32, 56, 2, 1));
      completions.push_back(completion_header(10, requester, completer, 0, 24, 64, 6, 1));
      requests.push_back(request_header(3'b001, 5'b00000, 11, requester, 8, 4'b1100, 4'b1111, 14));
      completions.push_back(completion_header(11, requester, completer, 0, 30, 58, 2, 1));
      completions.push_back(completion_header(11, requester, completer, 0, 24, 64, 6, 1));
      // locked read, and a length field of 0 (1024 dwords)
      requests.push_back(request_header(3'b000, 5'b00001, 12, requester, 1, 4'b1111, 4'b0000, 2));
      completions.push_back(completion_header(12, requester, completer, 0, 4, 8, 1, 1, 0, 0, 0, 0, 1));
      requests.push_back(request_header(3'b001, 5'b00000, 13, requester, 0, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(13, requester, completer, 0, 0, 0, 512, 1));
      completions.push_back(completion_header(13, requester, completer, 0, 2048, 0, 512, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 14, requester, 0, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(14, requester, completer, 0, 0, 0, 0, 1));
      // I/O and configuration, expected 4 and 0 whatever the byte enables
      requests.push_back(request_header(3'b000, 5'b00010, 15, requester, 1, 4'b0011, 4'b0000, 5));
      completions.push_back(completion_header(15, requester, completer, 0, 4, 0, 1, 1));
      requests.push_back(request_header(3'b010, 5'b00010, 16, requester, 1, 4'b1100, 4'b0000, 5));
      completions.push_back(completion_header(16, requester, completer, 0, 4, 0, 1, 0));
      requests.push_back(request_header(3'b000, 5'b00100, 17, requester, 1, 4'b0011, 4'b0000, 1));
      completions.push_back(completion_header(17, requester, completer, 0, 4, 0, 1, 1));
      requests.push_back(request_header(3'b010, 5'b00100, 18, requester, 1, 4'b1111, 4'b0000, 1));
      completions.push_back(completion_header(18, requester, completer, 0, 4, 0, 1, 0));
      requests.push_back(request_header(3'b000, 5'b00101, 19, requester, 1, 4'b0110, 4'b0000, 2));
      completions.push_back(completion_header(19, requester, completer, 0, 4, 0, 1, 1));
      requests.push_back(request_header(3'b010, 5'b00101, 20, requester, 1, 4'b0001, 4'b0000, 2));
      completions.push_back(completion_header(20, requester, completer, 0, 4, 0, 1, 0));
      // configuration request retry status ends the request
      requests.push_back(request_header(3'b000, 5'b00100, 21, requester, 1, 4'b1111, 4'b0000, 3));
      completions.push_back(completion_header(21, requester, completer, 2, 4, 0, 1, 0));
      // AtomicOps
      requests.push_back(request_header(3'b010, 5'b01100, 22, requester, 1, 4'b1111, 4'b0000, 6));
      completions.push_back(completion_header(22, requester, completer, 0, 4, 0, 1, 1));
      requests.push_back(request_header(3'b011, 5'b01100, 23, requester, 2, 4'b1111, 4'b1111, 6));
      completions.push_back(completion_header(23, requester, completer, 0, 8, 0, 2, 1));
      requests.push_back(request_header(3'b010, 5'b01101, 24, requester, 2, 4'b1111, 4'b1111, 6));
      completions.push_back(completion_header(24, requester, completer, 0, 8, 0, 2, 1));
      requests.push_back(request_header(3'b010, 5'b01110, 25, requester, 2, 4'b1111, 4'b1111, 6));
      completions.push_back(completion_header(25, requester, completer, 0, 4, 0, 1, 1));
      requests.push_back(request_header(3'b011, 5'b01110, 26, requester, 8, 4'b1111, 4'b1111, 6));
      completions.push_back(completion_header(26, requester, completer, 0, 16, 0, 4, 1));
      // IDO set by the completer
      requests.push_back(request_header(3'b000, 5'b00000, 27, requester, 2, 4'b1111, 4'b1111, 10, 3, 1, 0));
      completions.push_back(completion_header(27, requester, completer, 0, 8, 40, 2, 1, 3, 1, 0, 1));
      // TC, RO and NS mismatches, the entry still updated
      requests.push_back(request_header(3'b000, 5'b00000, 28, requester, 4, 4'b1111, 4'b1111, 0, 2, 0, 0));
      completions.push_back(completion_header(28, requester, completer, 0, 16, 0, 2, 1, 0, 0, 0));
      completions.push_back(completion_header(28, requester, completer, 0, 8, 8, 2, 1, 2, 0, 0));
      requests.push_back(request_header(3'b000, 5'b00000, 29, requester, 1, 4'b1111, 4'b0000, 0, 0, 1, 0));
      completions.push_back(completion_header(29, requester, completer, 0, 4, 0, 1, 1, 0, 0, 0));
      requests.push_back(request_header(3'b000, 5'b00000, 30, requester, 1, 4'b1111, 4'b0000, 0, 0, 0, 1));
      completions.push_back(completion_header(30, requester, completer, 0, 4, 0, 1, 1, 0, 0, 0));
      // unsuccessful status ends the request, so the next completion is unexpected
      requests.push_back(request_header(3'b000, 5'b00000, 31, requester, 4, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(31, requester, completer, 1, 16, 0, 0, 0));
      completions.push_back(completion_header(31, requester, completer, 0, 16, 0, 4, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 32, requester, 4, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(32, requester, completer, 4, 16, 0, 4, 1));
      // overrun, at once and after a partial completion
      requests.push_back(request_header(3'b000, 5'b00000, 33, requester, 2, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(33, requester, completer, 0, 12, 0, 3, 1));
      completions.push_back(completion_header(33, requester, completer, 0, 8, 0, 2, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 34, requester, 2, 4'b1111, 4'b1111, 0));
      completions.push_back(completion_header(34, requester, completer, 0, 8, 0, 1, 1));
      completions.push_back(completion_header(34, requester, completer, 0, 8, 4, 2, 1));
      // byte-count and lower-address mismatches
      requests.push_back(request_header(3'b000, 5'b00000, 35, requester, 4, 4'b1111, 4'b1111, 4));
      completions.push_back(completion_header(35, requester, completer, 0, 12, 16, 2, 1));
      completions.push_back(completion_header(35, requester, completer, 0, 8, 24, 2, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 36, requester, 4, 4'b1111, 4'b1111, 4));
      completions.push_back(completion_header(36, requester, completer, 0, 16, 20, 4, 1));
      requests.push_back(request_header(3'b000, 5'b00000, 37, requester, 1, 4'b0100, 4'b0000, 4));
      completions.push_back(completion_header(37, requester, completer, 0, 1, 16, 1, 1));
      // a posted write on the request interface is neither tracked nor counted
      requests.push_back(request_header(3'b010, 5'b00000, ignored_tag, requester, 1, 4'b1111, 4'b0000, 0));

      // each request, then its completions ten cycles apart so that records never
      // queue; the list is sent twice, each request once in either slot
      for (int pass = 0; pass < 2; pass++) begin
        foreach (requests[i]) begin
          int request_tag = {requests[i][23], requests[i][19], requests[i][47:40]};
          put_req((i + pass) % 2, requests[i]);
          idle(10);
          foreach (completions[j]) begin
            bit [127:0] extra;
            int start;
            if ({completions[j][23], completions[j][19], completions[j][79:72]} != request_tag[9:0])
              continue;
            start = random_range(0, 13);
            if (chance(40)) begin
              int seq;
              extra = write_header(random_range(0, 7), random_range(0, 3), 1, 0);
              if (start >= 4) begin
                seq = put_rx(0, random_range(0, start - 3), extra);
                void'(put_rx(1, start, completions[j]));
              end
              else begin
                void'(put_rx(0, start, completions[j]));
                seq = put_rx(1, random_range(start + 3, 13), extra);
              end
              schedule(now() + 10, seq, 0, extra[22:20], 0, 0, extra[63:48]);
            end
            else
              void'(put_rx(random_range(0, 1), start, completions[j]));
            idle(10);
          end
        end
      end

      // every byte-enable pattern and lengths up to 1024 dwords, two requests a
      // cycle, each pattern once in either slot; only tag 127 is left alone
      begin
        int lengths[$];
        bit [3:0] firsts[$];
        bit [3:0] lasts[$];
        int next_tag = 0;
        for (int first = 0; first < 16; first++) begin
          lengths.push_back(1);
          firsts.push_back(4'(first));
          lasts.push_back(4'b0000);
        end
        for (int first = 0; first < 16; first++)
          for (int last = 0; last < 16; last++) begin
            lengths.push_back(2 + (first + last) % 3);
            firsts.push_back(4'(first));
            lasts.push_back(4'(last));
          end
        for (int k = 0; k <= 10; k++) begin
          lengths.push_back(k == 10 ? 1024 : random_range(1 << k, (2 << k) - 1));
          firsts.push_back(4'(random_range(1, 15)));
          lasts.push_back(4'(random_range(1, 15)));
        end

        for (int pass = 0; pass < 2; pass++) begin
          int index = 0;
          while (index < lengths.size()) begin
            read_state batch[$];
            for (int b = 0; b < 31 && index < lengths.size(); b++) begin
              for (int slot = (b == 0 && pass == 1) ? 1 : 0; slot < 2 && index < lengths.size(); slot++) begin
                int tag = (next_tag % 127) | (random_range(0, 7) << 7);
                read_state read = new_read(tag, lengths[index], firsts[index], lasts[index], random_range(0, 31), tlp);
                put_req(slot, tlp);
                batch.push_back(read);
                next_tag++;
                index++;
              end
              tick();
            end
            idle(12);
            for (int i = 0; i < batch.size(); i += 2) begin
              bit last;
              int first_start = random_range(0, 5);
              void'(put_rx(0, first_start, fragment(batch[i], 8192, last)));
              if (i + 1 < batch.size())
                void'(put_rx(1, random_range(first_start + 3, 13), fragment(batch[i+1], 8192, last)));
              tick();
            end
            idle(4);
          end
        end
      end

      // once recovery is over, a completion to the ignored request's tag is unexpected
      while (model.recovery_at(now()) != 0)
        idle(8);
      void'(put_rx(0, 2, completion_header(ignored_tag, requester, completer, 0, 4, 0, 1, 1)));
      tick();
      check_phase("requests");
    endtask

    // ordering rows of the pass rules
    task posted_pair(int tc_e, int id_e, int tc_x, int id_x, output int seq_e, output int seq_x);
      bit [127:0] e = write_header(id_e, tc_e, 1, 0);
      bit [127:0] x = write_header(id_x, tc_x, 1, 1);
      seq_e = put_rx(0, 0, e);
      seq_x = put_rx(1, 5, x);
      tick();
    endtask

    // a read of traffic class 0 whose completion is then ready to send
    task plain_read(int tag, output read_state read);
      bit [127:0] tlp;
      read = new_read(tag, 1, 4'b1111, 4'b0000, tag & 31, tlp);
      read.tc = 0;
      read.ro = 0;
      read.ns = 0;
      tlp[22:20] = 0;
      tlp[13] = 0;
      tlp[12] = 0;
      put_req(0, tlp);
      idle(10);
    endtask

    task run_ordering();
      int e_seq;
      int x_seq;
      bit [127:0] tlp;

      configure(0, 15, 16);
      next_seq = 16'd64500;
      reset_port(4);

      // posted after an older posted of its TC: violation, then the older one passes
      posted_pair(0, 5, 0, 5, e_seq, x_seq);
      idle(10);
      put_dlv(0, x_seq, 0, 0, 0, 0, 5);
      tick();
      put_dlv(0, e_seq, 0, 0, 0, 0, 5);
      idle(12);

      // relaxed ordering passes
      posted_pair(1, 5, 1, 5, e_seq, x_seq);
      idle(10);
      put_dlv(0, x_seq, 0, 1, 1, 0, 5);
      tick();
      put_dlv(0, e_seq, 0, 1, 0, 0, 5);
      idle(12);

      // ID-based ordering with equal IDs is still a violation
      posted_pair(2, 9, 2, 9, e_seq, x_seq);
      idle(10);
      put_dlv(1, x_seq, 0, 2, 0, 1, 9);
      tick();
      put_dlv(1, e_seq, 0, 2, 0, 0, 9);
      idle(12);

      // ID-based ordering with unequal IDs passes
      posted_pair(3, 9, 3, 10, e_seq, x_seq);
      idle(10);
      put_dlv(0, x_seq, 0, 3, 0, 1, 10);
      tick();
      put_dlv(0, e_seq, 0, 3, 0, 0, 9);
      idle(12);

      // another traffic class passes
      posted_pair(4, 9, 5, 9, e_seq, x_seq);
      idle(10);
      put_dlv(0, x_seq, 0, 5, 0, 0, 9);
      tick();
      put_dlv(0, e_seq, 0, 4, 0, 0, 9);
      idle(12);

      // read completion after an older posted: violation, RO and IDO rows, write completion and request pass
      for (int row = 0; row < 6; row++) begin
        read_state read;
        bit last;
        int completion_seq;
        bit [127:0] completion;
        plain_read(40 + row, read);
        e_seq = put_rx(0, 1, write_header(read.completer ^ (row == 3 ? 1 : 0), 0, 1, 1));
        tick();
        completion = fragment(read, 4, last);
        completion_seq = put_rx(1, 7, completion);
        tick();
        idle(10);
        case (row)
          0: put_dlv(0, completion_seq, 1, 0, 0, 0, read.completer);
          1: put_dlv(0, completion_seq, 1, 0, 1, 0, read.completer);
          2: put_dlv(0, completion_seq, 1, 0, 0, 1, read.completer);
          3: put_dlv(0, completion_seq, 1, 0, 0, 1, read.completer);
          4: put_dlv(0, completion_seq, 2, 0, 0, 0, read.completer);
          default: put_dlv(0, completion_seq, 3, 0, 0, 0, read.completer);
        endcase
        tick();
        put_dlv(0, e_seq, 0, 0, 0, 0, read.completer ^ (row == 3 ? 1 : 0));
        idle(12);
      end

      // slot 0 releases before slot 1 is checked
      posted_pair(6, 3, 6, 3, e_seq, x_seq);
      idle(10);
      put_dlv(0, e_seq, 0, 6, 0, 0, 3);
      put_dlv(1, x_seq, 0, 6, 0, 0, 3);
      idle(12);

      // the younger in slot 0 sees the older in slot 1
      posted_pair(6, 3, 6, 3, e_seq, x_seq);
      idle(10);
      put_dlv(0, x_seq, 0, 6, 0, 0, 3);
      put_dlv(1, e_seq, 0, 6, 0, 0, 3);
      idle(12);

      // delivery one, two and three cycles after the older entry's release
      for (int gap = 1; gap <= 3; gap++) begin
        posted_pair(7, 4, 7, 4, e_seq, x_seq);
        idle(10);
        put_dlv(gap == 2 ? 1 : 0, e_seq, 0, 7, 0, 0, 4);
        idle(gap);
        put_dlv(gap == 3 ? 1 : 0, x_seq, 0, 7, 0, 0, 4);
        idle(12);
      end

      // two older entries, either may be named; IDO passes one but not the other
      begin
        int first_seq;
        int second_seq;
        first_seq = put_rx(0, 0, write_header(11, 1, 1, 0));
        second_seq = put_rx(1, 4, message_header(12, 1, 0));
        tick();
        x_seq = put_rx(0, 3, write_header(12, 1, 2, 1));
        tick();
        idle(10);
        put_dlv(0, x_seq, 0, 1, 0, 1, 12);
        tick();
        put_dlv(0, first_seq, 0, 1, 0, 0, 11);
        put_dlv(1, second_seq, 0, 1, 0, 0, 12);
        idle(12);
        first_seq = put_rx(0, 0, write_header(11, 1, 1, 0));
        second_seq = put_rx(1, 4, write_header(12, 1, 1, 0));
        tick();
        x_seq = put_rx(0, 3, write_header(13, 1, 2, 1));
        tick();
        idle(10);
        put_dlv(0, x_seq, 0, 1, 0, 0, 13);
        tick();
        put_dlv(0, first_seq, 0, 1, 0, 0, 11);
        put_dlv(1, second_seq, 0, 1, 0, 0, 12);
        idle(12);
      end

      // a completion held across the sequence wrap: older entry caught, newer one not
      begin
        read_state read;
        bit last;
        int old_seq;
        int completion_seq;
        int new_seq;
        plain_read(46, read);
        old_seq = put_rx(0, 2, write_header(21, 0, 1, 0));
        completion_seq = put_rx(1, 9, fragment(read, 4, last));
        tick();
        for (int i = 0; i < 1100; i++) begin
          int filler_read = put_rx(0, 0, read_header(random_range(0, 1023), 7, 1, 4'hF, 4'h0, 0));
          int filler_write = put_rx(1, 8, write_header(22, 2, 1, 0));
          schedule(now() + 9, filler_write, 0, 2, 0, 0, 22);
          tick();
        end
        new_seq = put_rx(0, 4, write_header(23, 0, 1, 1));
        tick();
        idle(10);
        put_dlv(0, completion_seq, 1, 0, 0, 0, read.completer);
        tick();
        put_dlv(0, old_seq, 0, 0, 0, 0, 21);
        put_dlv(1, new_seq, 0, 0, 0, 0, 23);
        idle(12);
        $display("ordering: sequence numbers %0d, %0d and %0d", old_seq, completion_seq, new_seq);
      end

      // random reordering of posted requests and completions
      begin
        read_state pool[$];
        for (int i = 0; i < 16; i++) begin
          read_state read = new_read(64 + i, 1, 4'b1111, 4'b0000, i, tlp);
          put_req(0, tlp);
          pool.push_back(read);
          tick();
        end
        idle(12);
        for (int i = 0; i < 200; i++) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (chance(60)) begin
              bit [127:0] packet;
              int kind = 0;
              int seq;
              int id;
              if (pool.size() > 0 && chance(25)) begin
                bit last;
                packet = fragment(pool[0], 4, last);
                void'(pool.pop_front());
                kind = 1;
                id = packet[63:48];
              end
              else if (posted_in_flight() < PW_WINDOW - 4) begin
                packet = write_header(random_range(0, 3), random_range(0, 1), 1, chance(50));
                id = packet[63:48];
              end
              else
                continue;
              seq = put_rx(slot, slot * 8, packet);
              schedule(now() + random_range(9, 24), seq, kind, packet[22:20], chance(15), chance(15),
                       chance(80) ? id : random_range(0, 3));
            end
          end
          tick();
          if (chance(50))
            idle(random_range(1, 6));
        end
        idle(40);
      end
      check_phase("ordering");
    endtask

    // timeouts with a short tick, and an allocation meeting a timeout clear
    task run_timeout();
      int scan_stamp[int];
      int trial_tag[$];
      int timed[$];
      int phase_start;
      bit [127:0] tlp;
      read_state late[$];

      configure(1, 1, 20);
      reset_port(4);

      // idle request pins hold the last header here instead of random data,
      // since a held header of a timing-out tag must not delay its timeout
      park_requests = 1;

      // tags 13 apart, so that their timeouts come one at a time, then their
      // complements; upper tag bits differ, since the record carries them
      for (int set = 0; set < 2; set++) begin
        for (int i = 0; i < 9; i++) begin
          int low = (32 + 13 * i) & 127;
          int slot = (i + 1) % 2;
          if (set == 1)
            low = 127 - low;
          timed.push_back(low);
          put_req(slot, request_header(3'b000, 5'b00000, low | (((i + 4 * set) % 7 + 1) << 7), 16'h0300, 1, 4'hF,
                                       4'h0, i));
          if (set == 0 && i < 3) begin
            read_state read = new_read(48 + i, 2, 4'hF, 4'hF, 0, tlp);
            put_req(1 - slot, tlp);
            late.push_back(read);
          end
          tick();
        end

        // answered just before the limit
        idle(24);
        if (set == 0)
          foreach (late[i]) begin
            bit last;
            void'(put_rx(i % 2, 4, fragment(late[i], 8, last)));
            tick();
          end

        // every unanswered request times out, then its completion is unexpected
        idle(250);
        if (set == 0) begin
          void'(put_rx(0, 6, completion_header(32 | (2 << 7), 16'h0300, 16'h0400, 0, 4, 0, 1, 1)));
          tick();
          idle(16);
        end
      end
      foreach (records[i])
        if (records[i].word[0][3:0] == 6)
          scan_stamp[int'(records[i].word[0][22:16])] = records[i].word[2];
      if (scan_stamp.size() != timed.size())
        fail($sformatf("timeout: %0d of %0d tags timed out", scan_stamp.size(), timed.size()));
      park_requests = 0;

      // reissue each tag near its next scan visit, d cycles before it
      phase_start = now();
      begin
        int request_at[int];
        int reissue_at[int];
        int load[int];
        int first_visit = now() + 80;
        int last = 0;
        foreach (timed[index]) begin
          int tag = timed[index];
          int d = index % 9;
          int visit;
          if (!scan_stamp.exists(tag))
            continue;
          visit = scan_stamp[tag];
          while (visit < first_visit || (load.exists(visit - 64) && load[visit - 64] >= 2) ||
                 (load.exists(visit - d) && load[visit - d] >= 2) ||
                 (load.exists(visit - d + 24) && load[visit - d + 24] >= 2))
            visit += 128;
          request_at[tag] = visit - 64;
          reissue_at[tag] = visit - d;
          load[visit - 64] = load.exists(visit - 64) ? load[visit - 64] + 1 : 1;
          load[visit - d] = load.exists(visit - d) ? load[visit - d] + 1 : 1;
          load[visit - d + 24] = load.exists(visit - d + 24) ? load[visit - d + 24] + 1 : 1;
          if (visit + 40 > last)
            last = visit + 40;
          trial_tag.push_back(tag);
        end
        while (now() < last) begin
          int slot = 0;
          int lane = 0;
          foreach (request_at[tag])
            if (request_at[tag] == now())
              put_req(slot++, request_header(3'b000, 5'b00000, tag, 16'h0500, 2, 4'hF, 4'hF, 0));
          foreach (reissue_at[tag])
            if (reissue_at[tag] == now())
              put_req(slot++, request_header(3'b000, 5'b00000, tag, 16'h0600, 1, 4'hF, 4'h0, 3));
          foreach (reissue_at[tag])
            if (reissue_at[tag] + 24 == now()) begin
              void'(put_rx(lane, 1 + 8 * lane, completion_header(tag, 16'h0600, 16'h0400, 0, 4, 12, 1, 1)));
              lane++;
            end
          tick();
        end
      end
      check_phase("timeout");

      foreach (trial_tag[i]) begin
        int seen = 0;
        foreach (records[k])
          if ((records[k].word[0][3:0] == 6 || records[k].word[0][3:0] == 9) &&
              records[k].word[0][31:16] == trial_tag[i] && int'(records[k].word[2]) >= phase_start)
            seen++;
        if (seen == 0)
          fail($sformatf("timeout: reissue of tag 0x%0h reported neither a timeout nor a replaced entry", trial_tag[i]));
      end
    endtask

    // scan race placement
    int race_phase[int];
    int race_free[int];
    int race_uses[int];
    bit race_requests[int];
    bit race_beats[int];
    int race_offers[$];

    // A request 140 cycles ahead of a scan visit has aged by that visit and
    // not by the visit before, which comes 12 cycles after the request. The
    // entry is written 5 cycles after the request and, at 3 ticks of 4
    // cycles, ages 9 to 12 cycles after that.
    int race_lead = 140;

    function race_point race_shape(int dwords, int offset, int slot, bit pair = 0, int last_offset = 0,
                                  int last_slot = 0);
      race_point point = new();
      point.dwords = dwords;
      point.offset.push_back(offset);
      point.slot.push_back(slot);
      if (pair) begin
        point.offset.push_back(last_offset);
        point.slot.push_back(last_slot);
      end
      return point;
    endfunction

    // Record offers that the read may cause. A completion that reads the
    // table in the cycle before the scan is counted too, so that a wrong
    // timeout for it still finds the record queue free.
    function void race_records(race_point point, int visit, ref int offers[$]);
      bit late = 0;
      offers.delete();
      foreach (point.offset[i])
        if (point.offset[i] <= 3) begin
          offers.push_back(visit - point.offset[i] + 5);
          late = 1;
        end
      if (late)
        offers.push_back(visit + 2);
    endfunction

    function bit race_fits(race_point point, int tag, int visit);
      int offers[$];
      if (visit - race_lead < race_free[tag] || race_requests.exists(visit - race_lead))
        return 0;
      foreach (point.offset[i])
        if (race_beats.exists(visit - point.offset[i]))
          return 0;
      race_records(point, visit, offers);
      foreach (offers[i])
        foreach (race_offers[k])
          if (offers[i] > race_offers[k] - 16 && offers[i] < race_offers[k] + 16)
            return 0;
      return 1;
    endfunction

    // earliest visit of any tag with a known scan cycle at which the read fits
    function void race_place(race_point point, int start);
      int best_tag = -1;
      int best_visit = 0;
      int last = 0;
      int offers[$];

      foreach (race_phase[tag]) begin
        int visit = race_phase[tag];
        int earliest = race_free[tag] > start ? race_free[tag] : start;
        while (visit - race_lead < earliest)
          visit += 128;
        for (int tries = 0; tries < 64 && !race_fits(point, tag, visit); tries++)
          visit += 128;
        if (race_fits(point, tag, visit) && (best_tag < 0 || visit < best_visit)) begin
          best_tag = tag;
          best_visit = visit;
        end
      end
      if (best_tag < 0) begin
        fail("bench: no place for a scan race read");
        return;
      end

      point.tag = best_tag | ((race_uses[best_tag] % 8) << 7);
      race_uses[best_tag]++;
      point.visit = best_visit;
      point.request_at = best_visit - race_lead;
      race_requests[point.request_at] = 1;
      foreach (point.offset[i]) begin
        int at = best_visit - point.offset[i];
        point.arrival.push_back(at);
        point.verdict.push_back(-1);
        race_beats[at] = 1;
        if (at > last)
          last = at;
      end
      race_records(point, best_visit, offers);
      foreach (offers[i])
        race_offers.push_back(offers[i]);
      if (offers.size() > 0 && best_visit > last)
        last = best_visit;
      race_free[best_tag] = last + 8;
    endfunction

    // last completions swept across the timeout scan
    task run_scan_race();
      race_point learning[$];
      race_point reads[$];
      race_point all[$];
      int class_records[COUNTERS];
      bit [127:0] tlp;
      int start;
      int finish = 0;
      int requests = 0;
      int completions = 0;
      int accepted = 0;
      int unexpected = 0;
      int broken = 0;
      int failures_before;

      configure(0, 3, 3);
      reset_port(4);
      while (model.recovery_at(now()) != 0)
        idle(8);
      failures_before = failures.size();

      // scan cycle of 16 tags from plain timeouts, four tags a scan period
      // so that the record queue never overflows
      for (int batch = 0; batch < 4; batch++) begin
        for (int i = 0; i < 4; i++) begin
          race_point point = new();
          point.tag = 5 + 8 * batch + 32 * i;
          point.dwords = 1;
          point.request_at = now();
          point.read = new_read(point.tag, 1, 4'hF, 4'h0, random_range(0, 31), tlp);
          put_req(0, tlp);
          learning.push_back(point);
          requests++;
          tick();
        end
        idle(146);
      end
      idle(20);
      foreach (records[r])
        if (records[r].word[0][3:0] == 6)
          foreach (learning[i])
            if (records[r].word[0][31:16] == learning[i].tag && !race_phase.exists(learning[i].tag)) begin
              race_phase[learning[i].tag] = records[r].word[2];
              race_free[learning[i].tag] = 0;
              race_uses[learning[i].tag] = 1;
            end

      // one completion at every offset from 8 to 148 cycles after its request
      for (int offset = race_lead - 8; offset >= -8; offset--)
        reads.push_back(race_shape(1, offset, 0));

      // slot 1 near the visit
      for (int offset = 6; offset >= -1; offset--)
        reads.push_back(race_shape(1, offset, 1));

      // a partial completion, then the last
      reads.push_back(race_shape(2, 3, 0, 1, -10, 0));
      reads.push_back(race_shape(2, 6, 0, 1, 3, 0));
      reads.push_back(race_shape(2, 4, 0, 1, 3, 1));
      reads.push_back(race_shape(2, 3, 0, 1, 3, 1));
      reads.push_back(race_shape(2, 3, 0, 1, 2, 1));
      reads.push_back(race_shape(2, 5, 1, 1, 1, 0));
      reads.push_back(race_shape(2, 2, 0, 1, -6, 1));
      reads.push_back(race_shape(2, 12, 0, 1, 4, 0));

      start = now() + 8;
      foreach (reads[i]) begin
        race_place(reads[i], start);
        foreach (reads[i].arrival[k])
          if (reads[i].arrival[k] > finish)
            finish = reads[i].arrival[k];
        if (reads[i].visit > finish)
          finish = reads[i].visit;
      end

      // requests on slot 0, completions in their planned slots
      while (now() <= finish) begin
        foreach (reads[i])
          if (reads[i].request_at == now()) begin
            reads[i].read = new_read(reads[i].tag, reads[i].dwords, 4'hF, reads[i].dwords > 1 ? 4'hF : 4'h0,
                                     random_range(0, 31), tlp);
            put_req(0, tlp);
            requests++;
          end
        for (int slot = 0; slot < 2; slot++)
          foreach (reads[i])
            foreach (reads[i].arrival[k])
              if (reads[i].arrival[k] == now() && reads[i].slot[k] == slot) begin
                bit last;
                void'(put_rx(slot, 1 + 8 * slot, fragment(reads[i].read, 4, last)));
                completions++;
              end
        tick();
      end
      idle(72);
      checking = 0;

      // each record to its read: a timeout by tag, a completion by tag, arrival and slot
      all = {learning, reads};
      for (int c = 0; c < COUNTERS; c++)
        class_records[c] = 0;
      foreach (records[r]) begin
        bit [31:0] first = records[r].word[0];
        int arrival = records[r].word[2];
        int owner = -1;
        if (first[3:0] < COUNTERS)
          class_records[first[3:0]]++;
        if (first[3:0] == 6) begin
          foreach (all[i])
            if (all[i].tag == first[31:16] && all[i].request_at <= arrival &&
                (owner < 0 || all[i].request_at > all[owner].request_at))
              owner = i;
          if (owner >= 0) begin
            all[owner].scan_read.push_back(arrival);
            all[owner].scan_verdict.push_back(records[r].word[3]);
          end
        end
        else if (first[3:0] <= 5)
          foreach (all[i])
            foreach (all[i].arrival[k])
              if (all[i].tag == first[31:16] && all[i].arrival[k] == arrival && all[i].slot[k] == first[6]) begin
                all[i].verdict[k] = first[3:0];
                owner = i;
              end
        if (owner < 0)
          fail($sformatf("scan race: record of class %0d, tag 0x%0h, arrival %0d belongs to no read", first[3:0],
                         first[31:16], arrival));
      end

      foreach (all[i]) begin
        race_point point = all[i];
        int count = point.arrival.size();
        int taken = 0;
        bit ended;
        bit wrong = 0;
        string name = $sformatf("scan race: tag 0x%0h requested at %0d", point.tag, point.request_at);

        while (taken < count && point.verdict[taken] < 0)
          taken++;
        for (int k = 0; k < count; k++)
          if (point.verdict[k] > 0) begin
            fail($sformatf("%s: completion at %0d reported as class %0d", name, point.arrival[k], point.verdict[k]));
            wrong = 1;
          end
          else if (k > taken && point.verdict[k] < 0) begin
            fail($sformatf("%s: completion at %0d accepted after an unexpected one", name, point.arrival[k]));
            wrong = 1;
          end
        accepted += taken;
        unexpected += count - taken;
        ended = count > 0 && taken == count;
        if ($test$plusargs("dump")) begin
          string line = name;
          foreach (point.arrival[k])
            line = {line, point.verdict[k] < 0 ? $sformatf(", slot %0d at %0d accepted", point.slot[k], point.arrival[k])
                                               : $sformatf(", slot %0d at %0d class %0d", point.slot[k], point.arrival[k],
                                                           point.verdict[k])};
          foreach (point.scan_read[k])
            line = {line, $sformatf(", timeout read at %0d", point.scan_read[k])};
          $display("  %s, visit %0d", line, point.visit);
        end

        // exactly one of the last completion and the timeout ends the read
        if (ended && point.scan_read.size() > 0) begin
          fail($sformatf("%s: last completion at %0d accepted and timeout reported (scan read %0d, completion + %0d, verdict %0d)",
                         name, point.arrival[count-1], point.scan_read[0], point.scan_read[0] - point.arrival[count-1],
                         point.scan_verdict[0]));
          broken++;
          continue;
        end
        if (!ended && point.scan_read.size() == 0) begin
          if (count > 0)
            fail($sformatf("%s: completion at %0d unexpected and no timeout reported", name, point.arrival[taken]));
          else
            fail($sformatf("%s: no timeout reported", name));
          broken++;
          continue;
        end
        if (point.scan_read.size() > 1) begin
          fail($sformatf("%s: %0d timeouts reported", name, point.scan_read.size()));
          broken++;
          continue;
        end
        if (wrong)
          continue;

        // table reads before the scan visit are accepted, later ones unexpected
        for (int k = 0; k < count; k++) begin
          if (point.arrival[k] + 2 < point.visit && point.verdict[k] >= 0)
            fail($sformatf("%s: completion at %0d read the table before the scan visit at %0d and was unexpected",
                           name, point.arrival[k], point.visit));
          if (point.arrival[k] + 2 > point.visit && point.verdict[k] < 0)
            fail($sformatf("%s: completion at %0d read the table after the scan visit at %0d and was accepted",
                           name, point.arrival[k], point.visit));
        end

        // the timeout record
        if (point.scan_read.size() == 0)
          continue;
        if (point.scan_verdict[0] != point.scan_read[0] + 2)
          fail($sformatf("%s: timeout verdict %0d for scan read %0d", name, point.scan_verdict[0], point.scan_read[0]));
        if (point.visit < 0 && (point.scan_read[0] < point.request_at + 14 || point.scan_read[0] > point.request_at + 145))
          fail($sformatf("%s: timeout read at %0d, outside 14 to 145 cycles after the request", name, point.scan_read[0]));
        if (point.visit >= 0 && point.scan_read[0] != point.visit)
          fail($sformatf("%s: timeout read at %0d, scan visit at %0d", name, point.scan_read[0], point.visit));
      end

      // counters against the records and the stimulus
      for (int c = 0; c < COUNTERS; c++) begin
        int expected = c <= 8 ? class_records[c] : 0;
        if (c == 10)
          expected = completions;
        if (c == 13)
          expected = requests;
        if (totals[c] != expected)
          fail($sformatf("scan race: counter %0d summed %0d, expected %0d", c, totals[c], expected));
      end

      $display("scan race: %0d reads, %0d completions accepted, %0d unexpected, %0d timeouts, %0d records, %0d reads ended by both or neither, %0d mismatches",
               all.size(), accepted, unexpected, class_records[6], records.size(), broken, failures.size() - failures_before);
    endtask

    // window overflow, allocation queue overflow and record queue overflow
    task run_overflow();
      int seqs[$];
      bit [127:0] tlp;
      read_state stream[2];
      read_state queued[$];

      configure(2, 31, 8);
      reset_port(4);
      while (model.recovery_at(now()) != 0)
        idle(8);

      // two posted requests a beat, each delivered as late as the window covers, never overflow
      for (int b = 0; b < 48; b++) begin
        for (int slot = 0; slot < 2; slot++) begin
          int seq = put_rx(slot, 8 * slot, write_header(9, 3, 1, slot));
          schedule(now() + PW_WINDOW / 2, seq, 0, 3, 0, 0, 9);
        end
        tick();
      end
      idle(30);

      // two more posted requests than the window holds, then all delivered, two out of order
      for (int b = 0; b < PW_WINDOW / 2 + 1; b++) begin
        seqs.push_back(put_rx(0, 0, write_header(1, 0, 1, 0)));
        seqs.push_back(put_rx(1, 8, write_header(1, 0, 1, 1)));
        tick();
      end
      foreach (seqs[i]) begin
        int order = i == 4 ? 5 : (i == 5 ? 4 : i);
        schedule(now() + 3 + i / 2, seqs[order], 0, 0, 0, 0, 1);
      end
      idle(40);

      // a real violation once the window has drained, and a delivery never received
      begin
        int e_seq;
        int x_seq;
        posted_pair(0, 1, 0, 1, e_seq, x_seq);
        idle(10);
        put_dlv(0, x_seq, 0, 0, 0, 0, 1);
        tick();
        put_dlv(0, e_seq, 0, 0, 0, 0, 1);
        idle(12);
        put_dlv(1, (x_seq + 1000) & 16'hFFFF, 0, 0, 0, 0, 1);
        idle(12);
      end

      // allocation queue: both write lanes busy while 80 requests arrive
      stream[0] = new_read(126, 0, 4'hF, 4'hF, 0, tlp);
      put_req(0, tlp);
      stream[1] = new_read(127, 0, 4'hF, 4'hF, 0, tlp);
      put_req(1, tlp);
      tick();
      idle(16);
      for (int b = 0; b < 90; b++) begin
        bit last;
        void'(put_rx(0, 0, fragment(stream[0], 4, last)));
        void'(put_rx(1, 8, fragment(stream[1], 4, last)));
        if (b >= 12 && b < 52)
          for (int slot = 0; slot < 2; slot++) begin
            int tag = 2 * (b - 12) + slot;
            read_state read = new_read(tag, 1, 4'hF, 4'h0, tag & 31, tlp);
            put_req(slot, tlp);
            queued.push_back(read);
          end
        tick();
      end
      for (int slot = 0; slot < 2; slot++) begin
        bit last;
        void'(put_rx(slot, slot * 8, fragment(stream[slot], 4096, last)));
      end
      tick();

      // the first 64 wait and are checked; the rest are untracked
      idle(60);
      for (int i = 0; i < 64; i += 2) begin
        bit last;
        void'(put_rx(0, 1, fragment(queued[i], 4, last)));
        void'(put_rx(1, 9, fragment(queued[i+1], 4, last)));
        tick();
      end
      idle(10);
      for (int i = 64; i < 78; i++) begin
        bit last;
        read_state read = queued[i];
        bit [127:0] ending;
        if (i == 70) begin
          bit [127:0] partial_completion = completion_header(read.tag, read.requester, read.completer, 0, 8, read.lower, 1, 1);
          void'(put_rx(0, 3, partial_completion));
          idle(4);
        end
        case (i % 3)
          0: ending = completion_header(read.tag, read.requester, read.completer, 0, 4, read.lower, 1, 0);
          1: ending = completion_header(read.tag, read.requester, read.completer, 1 + i % 2, 4, read.lower, 1, 0);
          default: ending = fragment(read, 4, last);
        endcase
        void'(put_rx(i % 2, 5, ending));
        idle(3);
      end

      // each of those ended its own request, so a second completion is unexpected
      idle(10);
      for (int i = 64; i < 78; i++) begin
        read_state read = queued[i];
        bit [127:0] again = completion_header(read.tag, read.requester, read.completer, 0, 4, read.lower, 1, 1);
        void'(put_rx(1 - i % 2, 2, again));
        idle(10);
      end

      // untracked marks left alone clear silently, after which a completion is unexpected
      while (now() < queued[79].stamp + 7 + 9 * 32 + 128 + 24)
        idle(8);
      begin
        bit last;
        void'(put_rx(0, 2, fragment(queued[79], 4, last)));
        tick();
      end
      idle(60);

      // the queue fills behind write-backs, then drains while requests still arrive two a beat
      begin
        read_state waiting[$];
        stream[0] = new_read(124, 0, 4'hF, 4'hF, 0, tlp);
        put_req(0, tlp);
        stream[1] = new_read(125, 0, 4'hF, 4'hF, 0, tlp);
        put_req(1, tlp);
        tick();
        idle(16);
        for (int b = 0; b < 44; b++) begin
          bit last;
          if (b < 32) begin
            void'(put_rx(0, 0, fragment(stream[0], b < 31 ? 4 : 4096, last)));
            void'(put_rx(1, 8, fragment(stream[1], b < 31 ? 4 : 4096, last)));
          end
          if (b >= 12)
            for (int slot = 0; slot < 2; slot++) begin
              int tag = (2 * (b - 12) + slot) | (random_range(0, 7) << 7);
              read_state read = new_read(tag, random_range(1, 4), 4'hF, 4'hF, random_range(0, 31), tlp);
              put_req(slot, tlp);
              waiting.push_back(read);
            end
          tick();
        end
        idle(50);
        for (int i = 0; i < waiting.size(); i += 2) begin
          bit last;
          void'(put_rx(0, 1, fragment(waiting[i], 4096, last)));
          void'(put_rx(1, 9, fragment(waiting[i+1], 4096, last)));
          tick();
        end
        idle(20);
      end

      // record queue: two unexpected completions a beat for eight beats
      for (int b = 0; b < 8; b++) begin
        void'(put_rx(0, 0, completion_header(96 + 2 * b, 7, 8, 0, 4, 0, 1, 1)));
        void'(put_rx(1, 8, completion_header(97 + 2 * b, 7, 8, 0, 4, 0, 1, 1)));
        tick();
      end
      check_phase("overflow");
    endtask

    // reset alone in mid-traffic
    task run_reset();
      bit [127:0] tlp;
      read_state fresh;
      configure(3, 7, 16);
      reset_port(4);
      traffic_tags(0, 64);
      traffic_delay = PW_WINDOW / 2;
      traffic_target = 12;

      for (int b = 0; b < 300; b++) begin
        if (b == 200)
          void'(put_rx(0, 0, completion_header(120, 1, 2, 0, 4, 0, 1, 1)));
        traffic_cycle(1, 1);
        tick();
      end
      drain_traffic();
      check_phase("before reset");

      // traffic again, and the reset lands in its middle
      checking = 0;
      traffic_unchecked = 1;
      for (int b = 0; b < 60; b++) begin
        traffic_cycle(1, 1);
        tick();
      end
      reset_port(3, 1);
      traffic_unchecked = 0;

      // first observed cycle: a beat, a request and a descriptor
      if (!inputs.rx_valid) begin
        int posted_seq = put_rx(0, 0, write_header(3, 1, 1, 0));
        void'(put_rx(1, 14, write_header(3, 1, 1, 0)));
        schedule(now() + 10, posted_seq, 0, 1, 0, 0, 3);
      end
      fresh = new_read(100, 4, 4'hF, 4'hF, 8, tlp);
      put_req(0, tlp);
      if (!inputs.dlv_valid[0])
        put_dlv(0, (next_seq - 200) & 16'hFFFF, 0, 0, 0, 0, 6);
      traffic_cycle(0, 0);
      tick();

      // leftover completions and deliveries of the old traffic are not flagged
      for (int b = 0; b < 18; b++) begin
        traffic_cycle(0, 0);
        tick();
      end
      begin
        bit [127:0] wrong = completion_header(fresh.tag, fresh.requester, fresh.completer, 0, fresh.remaining + 4,
                                              fresh.lower, 2, 1, fresh.tc, fresh.ro, fresh.ns);
        fresh.remaining -= 8;
        fresh.lower = (fresh.lower + 8) & 127;
        if (!inputs.rx_valid)
          void'(put_rx(0, 3, wrong));
        else
          fail("bench: beat slot taken in the reset run");
      end
      idle(3);
      begin
        bit last;
        void'(put_rx(1, 7, fragment(fresh, 8, last)));
        tick();
      end
      drain_traffic();

      // after recovery: a new read, an ordering violation and an unwritten tag
      while (model.recovery_at(now()) != 0)
        idle(8);
      begin
        int e_seq;
        int x_seq;
        bit last;
        read_state after = new_read(101, 2, 4'hF, 4'hF, 0, tlp);
        put_req(1, tlp);
        idle(12);
        tlp = fragment(after, 4, last);
        tlp[70:64] = tlp[70:64] + 7'd8;
        void'(put_rx(0, 0, tlp));
        idle(12);
        void'(put_rx(0, 0, fragment(after, 4, last)));
        idle(12);
        posted_pair(2, 5, 2, 5, e_seq, x_seq);
        idle(10);
        put_dlv(0, x_seq, 0, 2, 0, 0, 5);
        tick();
        put_dlv(0, e_seq, 0, 2, 0, 0, 5);
        idle(12);
        void'(put_rx(1, 2, completion_header(60, 1, 2, 0, 4, 0, 1, 1)));
        idle(12);
      end
      check_phase("after reset");

      // requests up to edge A are discarded, so their completions after recovery are unexpected
      begin
        int first_tag = 80;
        int end_tag;
        bit last;
        reset_tag = first_tag;
        repeat (3) begin
          requests_at_reset();
          tick();
        end
        reset_port(3);
        end_tag = reset_tag;
        reset_tag = -1;

        // the request of the first observed cycle is entered and checked
        fresh = new_read(110, 2, 4'hF, 4'hF, 6, tlp);
        put_req(0, tlp);
        idle(16);
        tlp = fragment(fresh, 8, last);
        tlp[70:64] = tlp[70:64] + 7'd4;
        void'(put_rx(1, 5, tlp));
        idle(12);

        while (model.recovery_at(now()) != 0)
          idle(8);
        for (int tag = first_tag; tag < end_tag; tag++) begin
          void'(put_rx(tag % 2, 2, completion_header(tag, 16'h0700, 16'h0800, 0, 4, (tag & 31) * 4, 1, 1)));
          idle(10);
        end
      end
      check_phase("requests at reset");
    endtask

    // requester ID, duplicates, high tag bits, reissued tags and a replaced entry
    task run_review();
      bit [127:0] tlp;
      read_state read;
      bit last;

      configure(0, 15, 16);
      reset_port(4);

      // wrong requester ID leaves the entry, alone and beside the genuine one
      read = new_read(10, 4, 4'hF, 4'hF, 0, tlp);
      put_req(0, tlp);
      idle(12);
      tlp = completion_header(read.tag, read.requester ^ 1, read.completer, 0, read.remaining, read.lower, 4, 1, read.tc, read.ro, read.ns);
      void'(put_rx(0, 2, tlp));
      idle(14);
      void'(put_rx(1, 3, fragment(read, 16, last)));
      idle(14);

      read = new_read(11, 4, 4'hF, 4'hF, 0, tlp);
      put_req(1, tlp);
      idle(12);
      tlp = completion_header(read.tag, read.requester ^ 16'h8000, read.completer, 0, read.remaining, read.lower, 4, 1, read.tc, read.ro,
                            read.ns);
      void'(put_rx(0, 0, tlp));
      void'(put_rx(1, 6, fragment(read, 16, last)));
      idle(14);

      read = new_read(12, 6, 4'hF, 4'hF, 0, tlp);
      put_req(0, tlp);
      idle(12);
      void'(put_rx(0, 0, fragment(read, 8, last)));
      tlp = completion_header(read.tag, read.requester ^ 2, read.completer, 0, read.remaining, read.lower, 2, 1, read.tc, read.ro, read.ns);
      void'(put_rx(1, 6, tlp));
      idle(2);
      void'(put_rx(0, 9, fragment(read, 16, last)));
      idle(14);

      // a duplicate of the last completion, 0 to 3 beats behind it
      for (int distance = 0; distance <= 3; distance++) begin
        bit [127:0] completion;
        read = new_read(20 + distance, 1, 4'hF, 4'h0, 1, tlp);
        put_req(distance % 2, tlp);
        idle(12);
        completion = fragment(read, 4, last);
        if (distance == 0) begin
          void'(put_rx(0, 0, completion));
          void'(put_rx(1, 5, completion));
        end
        else begin
          void'(put_rx(distance % 2, 4, completion));
          idle(distance);
          void'(put_rx(1 - distance % 2, 10, completion));
        end
        idle(14);
      end

      // a tag that differs only above bit 6
      for (int bit_number = 7; bit_number <= 9; bit_number++) begin
        read = new_read(30 + bit_number, 2, 4'hF, 4'hF, 0, tlp);
        put_req(0, tlp);
        idle(12);
        tlp = completion_header(read.tag ^ (1 << bit_number), read.requester, read.completer, 0, read.remaining, read.lower, 2, 1,
                              read.tc, read.ro, read.ns);
        void'(put_rx(bit_number % 2, 4, tlp));
        idle(14);
        void'(put_rx(0, 4, fragment(read, 8, last)));
        idle(14);
      end

      // a tag reissued 0 to 6 cycles after its last completion
      for (int gap = 0; gap <= 6; gap++) begin
        read_state second;
        bit [127:0] second_tlp;
        read = new_read(40 + gap, 1, 4'hF, 4'h0, 2, tlp);
        put_req(0, tlp);
        idle(12);
        void'(put_rx(gap % 2, 2, fragment(read, 4, last)));
        idle(gap);
        second = new_read(40 + gap + 128 * (gap % 2), 3, 4'hF, 4'hF, 5, second_tlp);
        put_req(gap % 3 == 0 ? 1 : 0, second_tlp);
        idle(12);
        void'(put_rx(0, 0, fragment(second, 4, last)));
        idle(2);
        void'(put_rx(1, 8, fragment(second, 8, last)));
        idle(14);
      end

      // a request to a still-valid entry replaces it
      begin
        read_state first_use = new_read(50, 2, 4'hF, 4'hF, 0, tlp);
        read_state second_use;
        bit [127:0] second_tlp;
        put_req(0, tlp);
        idle(12);
        second_use = new_read(50 + 128, 1, 4'hF, 4'h0, 4, second_tlp);
        put_req(1, second_tlp);
        idle(14);
        void'(put_rx(0, 0, fragment(first_use, 8, last)));
        idle(14);
        void'(put_rx(1, 4, fragment(second_use, 4, last)));
        idle(14);
      end
      check_phase("review");
    endtask

    // malformed headers in either slot
    task run_malformed();
      bit [127:0] bad[$];
      bit [127:0] tlp;
      configure(1, 15, 16);
      reset_port(4);
      while (model.recovery_at(now()) != 0)
        idle(8);

      // reserved types and prefixes
      bad.push_back({random32(), random32(), random32(), first_dword(3'b000, 5'b00011, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b000, 5'b11111, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b010, 5'b00001, 0, 1, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b001, 5'b00010, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b001, 5'b01010, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b011, 5'b01011, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b000, 5'b01100, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b010, 5'b01111, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b000, 5'b10000, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b010, 5'b10010, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b100, 5'b00001, 0, 0, 0, 0, 0, 0)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b100, 5'b10011, 0, 0, 0, 0, 0, 0)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b101, 5'b00000, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b110, 5'b01010, 0, 0, 0, 0, 0, 1)});
      bad.push_back({random32(), random32(), random32(), first_dword(3'b111, 5'b11111, 0, 0, 0, 0, 0, 1)});

      foreach (bad[i]) begin
        int start = random_range(0, 12);
        case (i % 3)
          0: void'(put_rx(0, start, bad[i]));
          1: void'(put_rx(1, start, bad[i]));
          default: begin
            int seq = put_rx(0, 0, write_header(2, 1, 1, 0));
            void'(put_rx(1, random_range(4, 12), bad[i]));
            schedule(now() + 9, seq, 0, 1, 0, 0, 2);
          end
        endcase
        idle(12);
      end

      // headers that cross the end of the beat, and ones that just fit
      for (int start = 12; start < 16; start++) begin
        void'(put_rx(0, start, write_header(2, 0, 1, 1)));
        idle(12);
        void'(put_rx(1, start, write_header(2, 0, 1, 0)));
        idle(12);
        void'(put_rx(start % 2, start, completion_header(3, 4, 5, 0, 4, 0, 1, 1)));
        idle(12);
        void'(put_rx(0, start, message_header(2, 0, 0)));
        idle(12);
        void'(put_rx(1, start, read_header(7, 8, 1, 4'hF, 4'h0, 0)));
        idle(12);
      end

      // both slots malformed in one beat, and a malformed slot beside a checked one
      for (int i = 0; i < 4; i++) begin
        void'(put_rx(0, 2, bad[i]));
        void'(put_rx(1, 13 + i % 3, write_header(2, 0, 1, 1)));
        idle(14);
      end
      begin
        read_state read = new_read(9, 2, 4'hF, 4'hF, 0, tlp);
        bit last;
        put_req(0, tlp);
        idle(12);
        void'(put_rx(0, 3, bad[5]));
        void'(put_rx(1, 9, fragment(read, 8, last)));
        idle(14);
      end

      // ignored kinds in the receive stream are neither counted nor reported
      void'(put_rx(0, 0, request_header(3'b000, 5'b00100, 3, 5, 1, 4'hF, 4'h0, 0)));
      void'(put_rx(1, 5, request_header(3'b011, 5'b01110, 3, 5, 2, 4'hF, 4'hF, 0)));
      idle(12);
      void'(put_rx(0, 13, request_header(3'b010, 5'b00010, 3, 5, 1, 4'hF, 4'h0, 0)));
      idle(12);
      check_phase("malformed");
    endtask

    // flush, and discarded descriptors
    task run_flush();
      int held[$];
      bit [127:0] tlp;
      read_state old_reads[$];

      // sequence numbers start just above zero, where ages taken against zero
      // instead of the first posted request since the flush go wrong
      configure(2, 3, 16);
      next_seq = 16'd1000;
      reset_port(4);
      while (model.recovery_at(now()) != 0)
        idle(8);

      // reads and posted requests that the flush will leave behind
      for (int i = 0; i < 4; i++) begin
        read_state read = new_read(16 + i, 2, 4'hF, 4'hF, 0, tlp);
        put_req(0, tlp);
        old_reads.push_back(read);
        tick();
      end
      for (int b = 0; b < 3; b++) begin
        held.push_back(put_rx(0, 0, write_header(1, 0, 1, 0)));
        held.push_back(put_rx(1, 8, write_header(1, 0, 1, 0)));
        tick();
      end
      for (int b = 0; b < PW_WINDOW / 2 - 2; b++) begin
        void'(put_rx(0, 0, write_header(2, 1, 1, 1)));
        void'(put_rx(1, 8, write_header(2, 1, 1, 1)));
        tick();
      end
      idle(10);
      begin
        int x_seq = put_rx(0, 4, write_header(1, 0, 1, 0));
        tick();
        idle(10);
        put_dlv(0, x_seq, 0, 0, 0, 0, 1);
        tick();
      end
      idle(24);

      inputs.flush = 1;
      tick();
      idle(10);

      // pre-flush state is gone: in order deliveries pass, old tags are not flagged
      begin
        int q[$];
        bit last;
        for (int b = 0; b < 2; b++) begin
          q.push_back(put_rx(0, 0, write_header(1, 0, 1, 0)));
          q.push_back(put_rx(1, 8, write_header(1, 0, 1, 0)));
          tick();
        end
        idle(10);
        foreach (q[i])
          schedule(now() + i / 2, q[i], 0, 0, 0, 0, 1);
        idle(8);
        void'(put_rx(0, 0, fragment(old_reads[0], 8, last)));
        put_dlv(0, held[0], 0, 0, 0, 0, 1);
        idle(10);
      end

      // discard releases one entry only
      begin
        int first_seq;
        int second_seq;
        int third_seq;
        int filler_write;
        int f2;
        first_seq = put_rx(0, 0, write_header(4, 0, 1, 0));
        second_seq = put_rx(1, 8, write_header(4, 0, 1, 0));
        tick();
        third_seq = put_rx(0, 0, write_header(4, 0, 1, 0));
        tick();
        idle(10);
        put_dlv(0, second_seq, 0, 0, 0, 0, 4, 1);
        tick();
        put_dlv(0, third_seq, 0, 0, 0, 0, 4);
        tick();
        put_dlv(1, first_seq, 0, 0, 0, 0, 4);
        idle(12);
        filler_write = put_rx(0, 0, write_header(5, 3, 1, 0));
        f2 = put_rx(1, 8, write_header(5, 3, 1, 0));
        tick();
        idle(10);
        put_dlv(0, filler_write, 0, 3, 0, 0, 5, 1);
        put_dlv(1, f2, 0, 3, 0, 0, 5);
        idle(12);
        put_dlv(0, (f2 + 500) & 16'hFFFF, 1, 3, 0, 0, 5, 1);
        idle(12);
      end

      // after recovery: old tags are unexpected, old posted requests missing
      while (model.recovery_at(now()) != 0)
        idle(8);
      begin
        bit last;
        void'(put_rx(1, 0, fragment(old_reads[1], 8, last)));
        idle(12);
        put_dlv(0, held[1], 0, 0, 0, 0, 1);
        idle(12);
      end

      // a full window, its dropped count cleared by discards with no entry
      begin
        int fill[$];
        for (int b = 0; b < PW_WINDOW / 2 + 1; b++) begin
          fill.push_back(put_rx(0, 0, write_header(6, 2, 1, 0)));
          fill.push_back(put_rx(1, 8, write_header(6, 2, 1, 0)));
          tick();
        end
        idle(10);
        put_dlv(0, fill[PW_WINDOW + 1], 0, 2, 0, 0, 6, 1);
        put_dlv(1, fill[PW_WINDOW], 0, 2, 0, 0, 6, 1);
        idle(20);
        put_dlv(0, fill[PW_WINDOW - 1], 0, 2, 0, 0, 6);
        idle(12);
        for (int i = 0; i < PW_WINDOW - 1; i++)
          schedule(now() + i / 2, fill[i], 0, 2, 0, 0, 6, 1);
        idle(30);
      end

      // a posted request from before the flush, and a discarded completion,
      // leave the dropped count alone
      begin
        int early;
        int fill[$];
        early = put_rx(0, 3, write_header(7, 4, 1, 0));
        idle(12);
        inputs.flush = 1;
        tick();
        idle(10);
        for (int b = 0; b < PW_WINDOW / 2 + 1; b++) begin
          fill.push_back(put_rx(0, 0, write_header(8, 5, 1, 0)));
          fill.push_back(put_rx(1, 8, write_header(8, 5, 1, 1)));
          tick();
        end
        idle(10);
        put_dlv(0, early, 0, 4, 0, 0, 7);
        idle(4);
        put_dlv(1, (fill[PW_WINDOW + 1] + 700) & 16'hFFFF, 1, 5, 0, 0, 8, 1);
        idle(4);
        while (model.recovery_at(now()) != 0)
          idle(8);
        for (int i = 0; i < PW_WINDOW + 2; i++)
          schedule(now() + i / 2, fill[i], 0, 5, 0, 0, 8);
        idle(40);
      end
      check_phase("flush");

      // in recovery, a posted request dropped after the flush takes the dropped
      // count when it is delivered, even after a later posted request has entered
      // the window: requests are judged against the first posted request since the
      // flush, not the last. The dropped request has a TC of its own, so that the
      // entries still in the window do not block it. A timeout of 32 ticks gives a
      // recovery period of 128 cycles, which holds the phase for a window of up to
      // 48 entries.
      configure(2, 3, 32);
      reset_port(4);
      idle(10);
      begin
        int fill[$];
        int lost_seq;
        int later_seq;
        inputs.flush = 1;
        tick();
        idle(10);
        for (int b = 0; b < PW_WINDOW / 2; b++) begin
          fill.push_back(put_rx(0, 0, write_header(10, 6, 1, 0)));
          fill.push_back(put_rx(1, 8, write_header(10, 6, 1, 0)));
          tick();
        end
        lost_seq = put_rx(0, 0, write_header(11, 7, 1, 0));
        tick();
        idle(8);
        put_dlv(0, fill[0], 0, 6, 0, 0, 10);
        tick();
        idle(6);
        later_seq = put_rx(0, 0, write_header(11, 7, 1, 0));
        tick();
        idle(8);
        if (model.recovery_at(now()) != 1)
          fail($sformatf("bench: the dropped request's delivery at stamp %0d falls outside the recovery period", now()));
        put_dlv(0, lost_seq, 0, 7, 0, 0, 11);
        tick();
        // evt_incomplete falls here and stays low, which the model judges over 16 cycles
        idle(24);
        while (model.recovery_at(now()) != 0)
          idle(8);
        for (int i = 1; i < PW_WINDOW; i++)
          schedule(now() + (i - 1) / 2, fill[i], 0, 6, 0, 0, 10);
        schedule(now() + PW_WINDOW / 2, later_seq, 0, 7, 0, 0, 11);
        idle(PW_WINDOW / 2 + 24);
      end
      check_phase("flush after a later posted request");
    endtask

  endclass

  scenarios runs;

  initial begin
    model = new();
    runs = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    next_seq = 16'(runs.random32());
    for (int c = 0; c < COUNTERS; c++)
      totals[c] = 0;
    runs.filler();
    cfg_port = 0;
    cfg_tick_div = 0;
    cfg_timeout = 1;
    cfg_flush = 0;
    runs.tick();

    case (test_name)
      "workload": runs.run_workload();
      "split": runs.run_split();
      "requests": runs.run_requests();
      "ordering": runs.run_ordering();
      "timeout": runs.run_timeout();
      "scan_race": runs.run_scan_race();
      "overflow": runs.run_overflow();
      "reset": runs.run_reset();
      "review": runs.run_review();
      "malformed": runs.run_malformed();
      "flush": runs.run_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (failures[i])
      if (i < 40 || $test$plusargs("dump"))
        $display("mismatch: %s", failures[i]);
    if (failures.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s, first: %s", failures.size(), test_name, failures[0]);
    $finish;
  end

  // watchdog
  initial begin
    repeat (60000) @(posedge clk);
    $display("BENCH FAIL watchdog: %s did not finish in 60000 cycles", test_name);
    $finish;
  end

endmodule
