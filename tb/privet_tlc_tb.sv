`timescale 1ns/1ps

// stimulus, plans and the partitions' expected behaviour live in classes,
// because Verilator copies a module's functions into every call site
package privet_tlc_bench_pkg;

  import privet_tlc_model_pkg::*;

  localparam int DELIVERY_DELAY = 8;
  localparam int PLAN_AHEAD = 2;
  localparam int WINDOW_LIMIT = 16;
  localparam int RECORD_SPACING = 9;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int TLP_COMPLETION = 0;
  localparam int TLP_POSTED = 1;
  localparam int TLP_IGNORED = 2;
  localparam int TLP_MALFORMED = 3;

  localparam int REQ_MRD3 = 0;
  localparam int REQ_MRD4 = 1;
  localparam int REQ_MRDLK = 2;
  localparam int REQ_CFGRD = 3;
  localparam int REQ_IORD = 4;
  localparam int REQ_CFGWR = 5;
  localparam int REQ_IOWR = 6;
  localparam int REQ_FETCHADD = 7;
  localparam int REQ_SWAP = 8;
  localparam int REQ_CAS = 9;

  localparam int BG_OFF = 0;
  localparam int BG_RUN = 1;
  localparam int BG_DRAIN = 2;

  // a tick of 4 cycles and a limit of 64 ticks keep recovery and timeouts short
  localparam logic [15:0] QUICK_TICK_DIV = 16'd3;
  localparam logic [7:0] QUICK_TIMEOUT = 8'd64;

  function automatic int min_int(int first, int second);
    return (first < second) ? first : second;
  endfunction

  function automatic logic [31:0] first_dword(logic [2:0] format, logic [4:0] kind_type, logic [9:0] tag,
                                              logic [2:0] tc, bit ido, bit ro, bit ns, logic [9:0] length);
    return {format, kind_type, tag[9], tc, tag[8], ido, 1'b0, 1'b0, 1'b0, 1'b0, ro, ns, 2'b00, length};
  endfunction

  function automatic int lowest_enabled(logic [3:0] enables);
    for (int index = 0; index < 4; index++)
      if (enables[index])
        return index;
    return 0;
  endfunction

  function automatic int highest_enabled(logic [3:0] enables);
    for (int index = 3; index >= 0; index--)
      if (enables[index])
        return index;
    return 0;
  endfunction

  typedef class read_item;

  class tlp_item;
    int kind;
    logic [31:0] header[4];
    int header_dwords;
    int start;
    logic [15:0] requester;
    int intent;
    read_item read;
    bit driven;
    bit lost;
    bit dropped;
    int queued;
    bit observed;
    longint clock_edge;
    int slot;
    logic [15:0] seq;
    logic [31:0] body[4];

    function new(int tlp_kind);
      kind = tlp_kind;
      header_dwords = 3;
      start = -1;
      requester = '0;
      intent = -1;
      read = null;
      driven = 0;
      lost = 0;
      dropped = 0;
      queued = 0;
      observed = 0;
      clock_edge = 0;
      slot = 0;
      seq = '0;
      foreach (header[i])
        header[i] = '0;
      foreach (body[i])
        body[i] = '0;
    endfunction
  endclass

  class request_item;
    logic [31:0] header[4];
    bit tracked;
    int intent;
    bit timeout_expected;
    bit dropped;
    read_item read;
    bit observed;
    longint clock_edge;
    int slot;

    function new();
      foreach (header[i])
        header[i] = '0;
      tracked = 1;
      intent = -1;
      timeout_expected = 0;
      dropped = 0;
      read = null;
      observed = 0;
      clock_edge = 0;
      slot = 0;
    endfunction
  endclass

  class read_item;
    request_item request;
    int request_type;
    logic [9:0] tag;
    logic [15:0] requester;
    logic [15:0] completer;
    logic [2:0] tc;
    bit ro;
    bit ns;
    int expected_count;
    logic [6:0] expected_lower;
    bit with_data;
    logic [1:0] delivery_kind;
    int remaining;
    logic [6:0] lower;
    longint due;
    longint ready;
    int split_percent;
  endclass

  class delivery_item;
    tlp_item target;
    logic [15:0] seq;
    logic [1:0] kind;
    logic [2:0] tc;
    bit ro;
    bit ido;
    logic [15:0] id;
    bit discard;
    int intent;

    function new();
      target = null;
      seq = '0;
      kind = '0;
      tc = '0;
      ro = 0;
      ido = 0;
      id = '0;
      discard = 0;
      intent = -1;
    endfunction
  endclass

  class tag_state;
    logic [9:0] tag;
    logic [15:0] requester;
    logic [2:0] tc;
    bit ro;
    bit ns;
    int remaining;
    logic [6:0] lower;
  endclass

  class cycle_plan;
    tlp_item rx[2];
    request_item req[2];
    delivery_item dlv[2];

    function new();
      for (int slot = 0; slot < 2; slot++) begin
        rx[slot] = null;
        req[slot] = null;
        dlv[slot] = null;
      end
    endfunction
  endclass

  class port_pins;
    logic rx_valid;
    logic [511:0] rx_data;
    logic [1:0] rx_sop;
    logic [7:0] rx_sop_dw;
    logic [31:0] rx_seq;
    logic [1:0] req_valid;
    logic [255:0] req_hdr;
    logic [1:0] dlv_valid;
    logic [31:0] dlv_seq;
    logic [3:0] dlv_kind;
    logic [5:0] dlv_tc;
    logic [1:0] dlv_ro;
    logic [1:0] dlv_ido;
    logic [31:0] dlv_id;
    logic [1:0] dlv_discard;

    function new();
      rx_valid = 1'b0;
      rx_data = '0;
      rx_sop = '0;
      rx_sop_dw = '0;
      rx_seq = '0;
      req_valid = '0;
      req_hdr = '0;
      dlv_valid = '0;
      dlv_seq = '0;
      dlv_kind = '0;
      dlv_tc = '0;
      dlv_ro = '0;
      dlv_ido = '0;
      dlv_id = '0;
      dlv_discard = '0;
    endfunction
  endclass

  class bench_state;
    privet_tlc_model model;
    string test_name;
    longint now;
    logic [63:0] random_state;
    port_pins pins[PORTS];
    cycle_plan plans[longint];

    // partition state
    tag_state tag_entry[PORTS][128];
    bit tag_valid[PORTS][128];
    bit tag_written[PORTS][128];
    bit tag_untracked[PORTS][128];
    longint untracked_since[PORTS][128];
    tlp_item window[PORTS][$];
    int window_size[PORTS];
    int dropped_posted[PORTS];
    bit marker_valid[PORTS];
    logic [15:0] marker_seq[PORTS];
    longint record_low[PORTS];
    longint record_high[PORTS];
    logic [15:0] rx_sequence[PORTS];
    longint recovery_start[PORTS];
    longint recovery_until[PORTS];
    longint rx_observe_from;
    longint dlv_observe_from;
    longint stamp_origin;

    // measured window of the workload
    int window_starts[PORTS];
    bit window_check[PORTS];
    longint window_first[PORTS];
    longint window_last[PORTS];

    // background traffic
    int bg_mode[PORTS];
    longint bg_request_start[PORTS];
    longint bg_request_end[PORTS];
    longint bg_rx_start[PORTS];
    longint bg_rx_end[PORTS];
    int bg_request_percent[PORTS];
    bit bg_variety[PORTS];
    read_item bg_reads[PORTS][$];
    longint bg_posted_edges[PORTS][$];
    longint bg_free_after[PORTS][128];

    int directed_index[PORTS];

    function new(privet_tlc_model top_model, int seed);
      model = top_model;
      test_name = "";
      errors = 0;
      first_error = "";
      phase = "start";
      now = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(random32());
      rx_observe_from = NEVER;
      dlv_observe_from = NEVER;
      stamp_origin = 0;
      for (int port = 0; port < PORTS; port++) begin
        pins[port] = new();
        clear_port_state(port);
        window_size[port] = WINDOW_LIMIT;
        record_low[port] = -100;
        record_high[port] = -100;
        rx_sequence[port] = '0;
        recovery_start[port] = 0;
        recovery_until[port] = NEVER;
        window_starts[port] = 0;
        window_check[port] = 0;
        window_first[port] = 0;
        window_last[port] = 0;
        bg_mode[port] = BG_OFF;
        bg_request_start[port] = 0;
        bg_request_end[port] = 0;
        bg_rx_start[port] = NEVER;
        bg_rx_end[port] = 0;
        bg_request_percent[port] = 60;
        bg_variety[port] = 0;
        directed_index[port] = 0;
        for (int index = 0; index < 128; index++)
          bg_free_after[port][index] = 0;
      end
    endfunction

    // a stimulus that the bench cannot predict is a fault of the bench
    function void fault(string message);
      $display("BENCH FAIL scenario fault in %s at edge %0d: %s", test_name, now, message);
      $finish;
    endfunction

    // seeded generator, independent of $urandom

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // recovery

    function void clear_port_state(int port);
      for (int index = 0; index < 128; index++) begin
        tag_valid[port][index] = 0;
        tag_written[port][index] = 0;
        tag_untracked[port][index] = 0;
        tag_entry[port][index] = null;
      end
      window[port].delete();
      dropped_posted[port] = 0;
      marker_valid[port] = 0;
      model.set_incomplete(port, 0);
    endfunction

    function void start_recovery(int port);
      longint length;
      length = (longint'(model.timeout) - 1) * (longint'(model.tick_div) + 1) - 60;
      model.set_recovery(port, 1);
      recovery_start[port] = now;
      recovery_until[port] = now + length;
    endfunction

    // past its nominal end the bench no longer assumes the recovery period
    function void expire_recovery();
      for (int port = 0; port < PORTS; port++)
        if (model.recovery[port] == 1 && now > recovery_until[port])
          model.set_recovery(port, -1);
    endfunction

    // whether a running recovery period follows a new tick or limit is open,
    // so the bench assumes only the shorter of the two readings
    function void config_written(longint old_tick, longint old_limit);
      longint tick;
      longint limit;
      tick = longint'(model.tick_div) + 1;
      limit = longint'(model.timeout);
      tick = (tick < old_tick) ? tick : old_tick;
      limit = (limit < old_limit) ? limit : old_limit;
      for (int port = 0; port < PORTS; port++) begin
        longint left;
        if (model.recovery[port] != 1)
          continue;
        left = (limit - (now - recovery_start[port]) / tick - 2) * tick - 60;
        if (left <= 0)
          model.set_recovery(port, -1);
        else if (now + left < recovery_until[port])
          recovery_until[port] = now + left;
      end
    endfunction

    function void core_reset();
      rx_observe_from = NEVER;
      dlv_observe_from = NEVER;
      for (int port = 0; port < PORTS; port++) begin
        clear_port_state(port);
        recovery_until[port] = NEVER;
      end
    endfunction

    // edge 1 is the first rising edge with rst_n high
    function void core_release(longint edge_one);
      rx_observe_from = edge_one + 5;
      dlv_observe_from = edge_one + 4;
      stamp_origin = edge_one + 4;
      for (int port = 0; port < PORTS; port++)
        start_recovery(port);
    endfunction

    function void flushed(int port);
      clear_port_state(port);
      start_recovery(port);
    endfunction

    // register checks

    int errors;
    string first_error;
    string phase;

    function void mismatch(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      $display("%0.3f ns [%s] mismatch: %s", $realtime, phase, message);
      if (errors >= 25) begin
        $display("BENCH FAIL %0d mismatches in %s, first: %s", errors, test_name, first_error);
        $finish;
      end
    endfunction

    function void compare_read(logic [15:0] address, logic [31:0] value, bit error, logic [31:0] ignore);
      logic [31:0] expected;
      logic [31:0] care;
      bit expected_error;
      model.read(address, expected, care, expected_error);
      care = care & ~ignore;
      if (error != expected_error)
        mismatch($sformatf("read 0x%04h: csr_err %0d, expected %0d", address, error, expected_error));
      if (((value ^ expected) & care) != 0)
        mismatch($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, care));
    endfunction

    function void apply_write(logic [15:0] address, logic [31:0] value, bit error);
      bit expected_error;
      longint old_tick;
      longint old_limit;
      old_tick = longint'(model.tick_div) + 1;
      old_limit = longint'(model.timeout);
      model.write(address, value, expected_error);
      if (error != expected_error)
        mismatch($sformatf("write 0x%04h: csr_err %0d, expected %0d", address, error, expected_error));
      if ({address[15:2], 2'b00} == ADDR_TICK_DIV || {address[15:2], 2'b00} == ADDR_TIMEOUT)
        config_written(old_tick, old_limit);
    endfunction

    // stimulus

    function read_item make_read(int request_type, logic [9:0] tag, logic [15:0] requester, int length,
                                 logic [3:0] first, logic [3:0] last, logic [31:0] address, logic [2:0] tc, bit ro,
                                 bit ns);
      read_item read;
      request_item request;
      logic [2:0] format;
      logic [4:0] kind_type;
      logic [31:0] upper;
      bit long_header;
      read = new();
      request = new();
      read.request = request;
      request.read = read;
      read.request_type = request_type;
      read.tag = tag;
      read.requester = requester;
      read.completer = 16'(random32());
      read.tc = tc;
      read.ro = ro;
      read.ns = ns;
      read.with_data = 1;
      read.delivery_kind = 2'd1;
      read.split_percent = 0;
      read.due = 0;
      upper = random32() | 32'h1;
      long_header = 0;
      case (request_type)
        REQ_MRD3, REQ_MRD4, REQ_MRDLK: begin
          format = (request_type == REQ_MRD4) ? 3'b001 : 3'b000;
          kind_type = (request_type == REQ_MRDLK) ? 5'b00001 : 5'b00000;
          long_header = request_type == REQ_MRD4;
          if (length == 1) begin
            last = 4'h0;
            read.expected_count = (first == 4'h0) ? 1 : highest_enabled(first) - lowest_enabled(first) + 1;
          end else begin
            read.expected_count = 4 * length - lowest_enabled(first) - ((last == 4'h0) ? 0 : 3 - highest_enabled(last));
          end
          read.expected_lower = {address[6:2], 2'(lowest_enabled(first))};
          read.split_percent = 40;
        end
        REQ_CFGRD, REQ_IORD, REQ_CFGWR, REQ_IOWR: begin
          format = (request_type == REQ_CFGWR || request_type == REQ_IOWR) ? 3'b010 : 3'b000;
          if (request_type == REQ_IORD || request_type == REQ_IOWR)
            kind_type = 5'b00010;
          else
            kind_type = address[8] ? 5'b00101 : 5'b00100;
          length = 1;
          last = 4'h0;
          if (first == 4'h0)
            first = 4'hF;
          read.tc = '0;
          read.ro = 0;
          read.ns = 0;
          read.expected_count = 4;
          read.expected_lower = '0;
          read.with_data = format == 3'b000;
          read.delivery_kind = read.with_data ? 2'd1 : 2'd2;
        end
        default: begin
          long_header = address[9];
          format = long_header ? 3'b011 : 3'b010;
          if (request_type == REQ_FETCHADD)
            kind_type = 5'b01100;
          else if (request_type == REQ_SWAP)
            kind_type = 5'b01101;
          else
            kind_type = 5'b01110;
          first = 4'hF;
          last = (length > 1) ? 4'hF : 4'h0;
          read.expected_count = (request_type == REQ_CAS) ? 2 * length : 4 * length;
          read.expected_lower = '0;
        end
      endcase
      request.header[0] = first_dword(format, kind_type, tag, read.tc, 1'b0, read.ro, read.ns, 10'(length));
      request.header[1] = {requester, tag[7:0], last, first};
      if (long_header) begin
        request.header[2] = upper;
        request.header[3] = {address[31:2], 2'b00};
      end else begin
        request.header[2] = {address[31:2], 2'b00};
        request.header[3] = random32();
      end
      read.remaining = read.expected_count;
      read.lower = read.expected_lower;
      return read;
    endfunction

    function tlp_item make_completion(read_item read, int length, int byte_count, logic [6:0] lower,
                                      logic [2:0] status, bit with_data);
      tlp_item item;
      item = new(TLP_COMPLETION);
      item.read = read;
      item.header[0] = first_dword(with_data ? 3'b010 : 3'b000, 5'b01010, read.tag, read.tc, chance(15), read.ro,
                                   read.ns, with_data ? 10'(length) : 10'd0);
      item.header[1] = {read.completer, status, 1'b0, 12'(byte_count)};
      item.header[2] = {read.requester, read.tag[7:0], 1'b0, lower};
      item.header[3] = random32();
      return item;
    endfunction

    // next completion of a read, split when allowed
    function tlp_item next_fragment(read_item read, bit split_allowed, output bit last);
      tlp_item item;
      int total;
      int length;
      int carried;
      if (!read.with_data) begin
        item = make_completion(read, 0, read.remaining, read.lower, 3'b000, 0);
        read.remaining = 0;
        last = 1;
        return item;
      end
      total = (int'(read.lower[1:0]) + read.remaining + 3) / 4;
      length = total;
      if (split_allowed && total > 1 && chance(read.split_percent))
        length = random_range(1, total - 1);
      item = make_completion(read, length, read.remaining, read.lower, 3'b000, 1);
      carried = min_int(read.remaining, 4 * length - int'(read.lower[1:0]));
      read.remaining = read.remaining - carried;
      read.lower = read.lower + 7'(carried);
      last = read.remaining == 0;
      return item;
    endfunction

    function tlp_item make_posted(int variant, logic [15:0] requester, logic [2:0] tc, bit ro, bit ido);
      tlp_item item;
      logic [9:0] tag;
      item = new(TLP_POSTED);
      item.requester = requester;
      tag = 10'(random32());
      case (variant)
        0: begin
          item.header[0] = first_dword(3'b010, 5'b00000, tag, tc, ido, ro, 1'b0, 10'(random_range(1, 4)));
          item.header[1] = {requester, tag[7:0], 8'hFF};
          item.header[2] = random32() & 32'hFFFF_FFFC;
          item.header[3] = random32();
        end
        1: begin
          item.header_dwords = 4;
          item.header[0] = first_dword(3'b011, 5'b00000, tag, tc, ido, ro, 1'b0, 10'(random_range(1, 4)));
          item.header[1] = {requester, tag[7:0], 8'hFF};
          item.header[2] = random32() | 32'h1;
          item.header[3] = random32() & 32'hFFFF_FFFC;
        end
        default: begin
          item.header_dwords = 4;
          item.header[0] = first_dword((variant == 2) ? 3'b001 : 3'b011, {2'b10, 3'(random_range(0, 5))}, tag, tc,
                                       ido, ro, 1'b0, (variant == 2) ? 10'd0 : 10'd1);
          item.header[1] = {requester, tag[7:0], 8'(random32())};
          item.header[2] = random32();
          item.header[3] = random32();
        end
      endcase
      return item;
    endfunction

    // requests the checker ignores
    function tlp_item make_ignored(int variant = 0);
      tlp_item item;
      logic [2:0] format;
      logic [4:0] kind_type;
      item = new(TLP_IGNORED);
      case (variant)
        1: {format, kind_type} = {3'b001, 5'b00000};
        2: {format, kind_type} = {3'b000, 5'b00001};
        3: {format, kind_type} = {3'b010, 5'b00010};
        4: {format, kind_type} = {3'b000, 5'b00100};
        5: {format, kind_type} = {3'b010, 5'b00101};
        6: {format, kind_type} = {3'b011, 5'b01100};
        7: {format, kind_type} = {3'b010, 5'b01101};
        8: {format, kind_type} = {3'b011, 5'b01110};
        default: {format, kind_type} = {3'b000, 5'b00000};
      endcase
      item.header_dwords = format[0] ? 4 : 3;
      item.header[0] = first_dword(format, kind_type, 10'(random32()), 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
      item.header[1] = {16'(random32()), 8'(random32()), 8'h0F};
      item.header[2] = random32() & 32'hFFFF_FFFC;
      item.header[3] = random32() & 32'hFFFF_FFFC;
      return item;
    endfunction

    function tlp_item make_malformed(int variant);
      tlp_item item;
      item = new(TLP_MALFORMED);
      item.intent = 8;
      item.header_dwords = 4;
      item.header[1] = random32();
      item.header[2] = random32();
      item.header[3] = random32();
      case (variant)
        0: item.header[0] = first_dword(3'b100, 5'b10011, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        1: item.header[0] = first_dword(3'b000, 5'b11011, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        2: item.header[0] = first_dword(3'b011, 5'b01010, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        3: item.header[0] = first_dword(3'b001, 5'b00100, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        4: item.header[0] = first_dword(3'b010, 5'b01111, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        5: item.header[0] = first_dword(3'b010, 5'b10000, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        6: item.header[0] = first_dword(3'b000, 5'b01100, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        7: item.header[0] = first_dword(3'b001, 5'b01011, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        8: item.header[0] = first_dword(3'b011, 5'b00010, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        9: item.header[0] = first_dword(3'b000, 5'b00011, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        10: item.header[0] = first_dword(3'b010, 5'b00110, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
        default: item.header[0] = first_dword(3'b110, 5'b00000, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
      endcase
      return item;
    endfunction

    function delivery_item delivery_of(tlp_item item);
      delivery_item delivery;
      delivery = new();
      delivery.target = item;
      delivery.tc = item.header[0][22:20];
      delivery.ro = item.header[0][13];
      delivery.ido = item.header[0][18];
      case (item.kind)
        TLP_POSTED: begin
          delivery.kind = 2'd0;
          delivery.id = item.requester;
        end
        TLP_COMPLETION: begin
          delivery.kind = (item.read != null) ? item.read.delivery_kind : 2'd1;
          delivery.id = item.header[1][31:16];
        end
        default: begin
          delivery.kind = 2'd3;
          delivery.id = item.header[1][31:16];
        end
      endcase
      return delivery;
    endfunction

    // plans, one per port and edge

    function cycle_plan plan_at(int port, longint clock_edge);
      longint key;
      key = clock_edge * PORTS + port;
      if (clock_edge <= now + 1)
        fault($sformatf("port %0d planned at edge %0d", port, clock_edge));
      if (!plans.exists(key))
        plans[key] = new();
      return plans[key];
    endfunction

    function void place_tlp(int port, longint clock_edge, int slot, tlp_item item);
      cycle_plan plan;
      plan = plan_at(port, clock_edge);
      if (plan.rx[slot] != null)
        fault($sformatf("port %0d edge %0d receive slot %0d taken", port, clock_edge, slot));
      plan.rx[slot] = item;
    endfunction

    function void place_request(int port, longint clock_edge, int slot, request_item item);
      cycle_plan plan;
      plan = plan_at(port, clock_edge);
      if (plan.req[slot] != null)
        fault($sformatf("port %0d edge %0d request slot %0d taken", port, clock_edge, slot));
      plan.req[slot] = item;
    endfunction

    function void place_delivery(int port, longint clock_edge, int slot, delivery_item item);
      cycle_plan plan;
      plan = plan_at(port, clock_edge);
      if (plan.dlv[slot] != null)
        fault($sformatf("port %0d edge %0d delivery slot %0d taken", port, clock_edge, slot));
      plan.dlv[slot] = item;
    endfunction

    // expected records

    // a crowded record follows the last one closely, and the test places it in the queue itself
    function void emit_record(int port, int class_code, log_record record, longint low, longint high,
                              bit crowded = 0);
      if (low <= record_high[port] || (!crowded && low < record_low[port] + RECORD_SPACING))
        fault($sformatf("records of port %0d too close at edge %0d", port, low));
      if (dropped_posted[port] > 0)
        record.words[0][7] = 1'b1;
      record_low[port] = low;
      record_high[port] = high;
      record.arrival_low = low;
      record.arrival_high = high;
      model.report(port, class_code, record);
    endfunction

    function log_record new_record(int port, int class_code, int lane, logic [15:0] key, string what);
      log_record record;
      record = new(port);
      record.words[0] = {key, 8'h00, 1'b0, 1'(lane), 2'(port), 4'(class_code)};
      record.what = what;
      return record;
    endfunction

    function int judge_completion(int port, tlp_item item, output logic [31:0] expected);
      logic [31:0] dword0;
      logic [31:0] dword1;
      logic [31:0] dword2;
      logic [9:0] tag;
      int index;
      bit with_data;
      int length;
      int byte_count;
      logic [6:0] lower;
      int carried;
      int result;
      bit update;
      bit ended;
      tag_state entry;
      dword0 = item.header[0];
      dword1 = item.header[1];
      dword2 = item.header[2];
      tag = {dword0[23], dword0[19], dword2[15:8]};
      index = int'(tag[6:0]);
      with_data = dword0[30];
      length = (dword0[9:0] == 0) ? 1024 : int'(dword0[9:0]);
      byte_count = (dword1[11:0] == 0) ? 4096 : int'(dword1[11:0]);
      lower = dword2[6:0];
      expected = '0;
      carried = with_data ? min_int(byte_count, 4 * length - int'(lower[1:0])) : 0;
      if (tag_untracked[port][index]) begin
        longint tick;
        tick = longint'(model.tick_div) + 1;
        if (now > untracked_since[port][index] + (longint'(model.timeout) + 1) * tick + 200) begin
          tag_untracked[port][index] = 0;
        end else begin
          if (now > untracked_since[port][index] + (longint'(model.timeout) - 1) * tick)
            fault($sformatf("port %0d completion to tag 0x%03h near the timeout of its mark", port, tag));
          if (!with_data || dword1[15:13] != 3'b000 || byte_count <= carried)
            tag_untracked[port][index] = 0;
          return -1;
        end
      end
      if (!tag_valid[port][index]) begin
        if (!tag_written[port][index]) begin
          if (model.recovery[port] == 1)
            return -1;
          if (model.recovery[port] < 0)
            fault($sformatf("port %0d completion to tag 0x%03h while recovery is not known", port, tag));
        end
        return 0;
      end
      entry = tag_entry[port][index];
      expected = {12'h000, entry.lower, 13'(entry.remaining)};
      if (dword2[31:16] != entry.requester || tag[9:7] != entry.tag[9:7])
        return 1;
      result = -1;
      update = 1;
      ended = 0;
      if (dword0[22:20] != entry.tc || dword0[13] != entry.ro || dword0[12] != entry.ns) begin
        result = 1;
      end else if (dword1[15:13] != 3'b000) begin
        result = 2;
        update = 0;
        ended = 1;
      end else if (carried > entry.remaining) begin
        result = 5;
        update = 0;
        ended = 1;
      end else if (byte_count != entry.remaining) begin
        result = 3;
      end else if (lower != entry.lower) begin
        result = 4;
      end
      if (update) begin
        if (carried > entry.remaining)
          fault("attribute mismatch that also overruns");
        entry.remaining = entry.remaining - carried;
        entry.lower = entry.lower + 7'(carried);
        if (entry.remaining == 0 || !with_data)
          ended = 1;
      end
      if (ended)
        tag_valid[port][index] = 0;
      return result;
    endfunction

    // a missing posted request spends the dropped count, except one from before the
    // reset or flush, found in recovery by its age against the first one entered
    function bit spend_dropped(int port, logic [15:0] seq);
      logic [15:0] age;
      if (dropped_posted[port] == 0)
        return 0;
      if (model.recovery[port] != 0) begin
        if (model.recovery[port] < 0)
          fault($sformatf("port %0d dropped count spent while recovery is not known", port));
        age = marker_seq[port] - seq;
        if (!marker_valid[port] || (age >= 16'd1 && age <= 16'd32767))
          return 0;
      end
      dropped_posted[port]--;
      if (dropped_posted[port] == 0)
        model.set_incomplete(port, 0);
      return 1;
    endfunction

    function bit release_entry(int port, logic [15:0] seq);
      for (int index = 0; index < window[port].size(); index++) begin
        if (window[port][index].seq == seq) begin
          window[port].delete(index);
          return 1;
        end
      end
      return 0;
    endfunction

    function void receive_item(int port, tlp_item item, ref bit lane_reported);
      logic [31:0] expected;
      int result;
      log_record record;
      case (item.kind)
        TLP_COMPLETION: begin
          model.count(port, 10);
          result = judge_completion(port, item, expected);
          if (result != item.intent)
            fault($sformatf("port %0d completion judged %0d, planned %0d", port, result, item.intent));
          if (result >= 0) begin
            if ((item.slot == 1 && lane_reported) || item.dropped) begin
              model.report(port, result, null);
              model.dropped_record(port);
            end else begin
              record = new_record(port, result, item.slot,
                                  16'({item.header[0][23], item.header[0][19], item.header[2][15:8]}),
                                  $sformatf("completion lane %0d edge %0d", item.slot, item.clock_edge));
              record.words[1] = expected;
              record.words[2] = 32'(item.clock_edge - stamp_origin);
              record.words[3] = 32'(item.clock_edge - stamp_origin + 5);
              record.care[2] = '1;
              record.care[3] = '1;
              for (int word = 0; word < 4; word++)
                record.words[4 + word] = item.body[word];
              emit_record(port, result, record, item.clock_edge + 5 + 8 * item.queued,
                          item.clock_edge + 5 + 8 * item.queued, item.queued > 0);
            end
            lane_reported = 1;
          end
        end
        TLP_POSTED: begin
          model.count(port, 11);
          if (item.lost) begin
            record = new_record(port, 9, item.slot, item.seq,
                                $sformatf("posted overflow slot %0d edge %0d", item.slot, item.clock_edge));
            record.care[0][7] = 1'b0;
            record.words[2] = 32'(item.clock_edge - stamp_origin);
            record.words[3] = 32'(item.clock_edge - stamp_origin + 3);
            record.care[2] = '1;
            record.care[3] = '1;
            for (int word = 0; word < 4; word++)
              record.words[4 + word] = item.body[word];
            emit_record(port, 9, record, item.clock_edge + 3, item.clock_edge + 3);
            dropped_posted[port]++;
            model.set_incomplete(port, 1);
          end else begin
            window[port].push_back(item);
            if (!marker_valid[port]) begin
              marker_valid[port] = 1;
              marker_seq[port] = item.seq;
            end
          end
        end
        TLP_MALFORMED: begin
          record = new_record(port, 8, item.slot, item.seq,
                              $sformatf("malformed slot %0d edge %0d", item.slot, item.clock_edge));
          record.words[2] = 32'(item.clock_edge - stamp_origin);
          record.words[3] = 32'(item.clock_edge - stamp_origin + 5);
          record.care[2] = '1;
          record.care[3] = '1;
          for (int word = 0; word < 4; word++)
            record.words[4 + word] = item.body[word];
          emit_record(port, 8, record, item.clock_edge + 5, item.clock_edge + 5);
        end
        default: ;
      endcase
    endfunction

    function void request_entered(int port, request_item item);
      int index;
      tag_state entry;
      log_record record;
      longint stamp;
      read_item read;
      read = item.read;
      index = int'(read.tag[6:0]);
      stamp = item.clock_edge - stamp_origin;
      model.count(port, 13);
      if (item.dropped) begin
        record = new_record(port, 9, item.slot, 16'(read.tag), $sformatf("request dropped edge %0d", item.clock_edge));
        record.care[0][6] = 1'b0;
        record.words[2] = 32'(stamp);
        record.words[3] = 32'(stamp + 6);
        record.care[2] = '1;
        record.care[3] = '1;
        for (int word = 0; word < 4; word++)
          record.words[4 + word] = item.header[word];
        emit_record(port, 9, record, item.clock_edge + 6, item.clock_edge + 6);
        tag_untracked[port][index] = 1;
        untracked_since[port][index] = item.clock_edge;
        return;
      end
      if (tag_valid[port][index]) begin
        if (item.intent != 9)
          fault($sformatf("port %0d request replaces tag 0x%03h", port, read.tag));
        record = new_record(port, 9, item.slot, 16'(read.tag), $sformatf("request replaced edge %0d", item.clock_edge));
        record.care[0][6] = 1'b0;
        record.words[2] = 32'(stamp);
        record.words[3] = 32'(stamp + 6);
        record.care[2] = '1;
        record.care[3] = '1;
        for (int word = 0; word < 4; word++)
          record.words[4 + word] = item.header[word];
        emit_record(port, 9, record, item.clock_edge + 6, item.clock_edge + 6);
      end else if (item.intent >= 0) begin
        fault($sformatf("port %0d request planned to report %0d", port, item.intent));
      end
      entry = new();
      entry.tag = read.tag;
      entry.requester = read.requester;
      entry.tc = read.tc;
      entry.ro = read.ro;
      entry.ns = read.ns;
      entry.remaining = read.expected_count;
      entry.lower = read.expected_lower;
      tag_entry[port][index] = entry;
      tag_valid[port][index] = 1;
      tag_written[port][index] = 1;
      if (item.timeout_expected && model.masked(6)) begin
        model.report(port, 6, null);
        tag_valid[port][index] = 0;
      end else if (item.timeout_expected) begin
        longint tick;
        longint limit;
        tick = longint'(model.tick_div) + 1;
        limit = longint'(model.timeout);
        record = new_record(port, 6, 0, 16'(read.tag), $sformatf("timeout of request at edge %0d", item.clock_edge));
        record.care[0][6] = 1'b0;
        record.stamp_low = 32'(stamp + (limit - 1) * tick);
        record.stamp_high = 32'(stamp + (limit + 1) * tick + 136);
        record.verdict_low = 2;
        record.verdict_high = 2;
        emit_record(port, 6, record, item.clock_edge + (limit - 1) * tick, item.clock_edge + (limit + 1) * tick + 144);
        tag_valid[port][index] = 0;
      end
    endfunction

    function void delivered(int port, longint clock_edge, int slot, delivery_item item, logic [15:0] seq);
      tlp_item violators[$];
      int result;
      bit missing;
      log_record record;
      model.count(port, 12);
      if (item.discard) begin
        if (item.kind == 2'd0 && !release_entry(port, seq))
          void'(spend_dropped(port, seq));
        if (item.intent >= 0)
          fault("discard planned to report");
        return;
      end
      if (item.kind > 2'd1) begin
        if (item.intent >= 0)
          fault("unchecked delivery planned to report");
        return;
      end
      for (int index = 0; index < window[port].size(); index++) begin
        tlp_item entry;
        logic [15:0] age;
        entry = window[port][index];
        age = seq - entry.seq;
        if (entry.seq != seq && entry.header[0][22:20] == item.tc && age >= 16'd1 && age <= 16'd32767 && !item.ro &&
            !(item.ido && entry.requester != item.id))
          violators.push_back(entry);
      end
      result = (violators.size() > 0) ? 7 : -1;
      missing = 0;
      if (item.kind == 2'd0 && !release_entry(port, seq) && !spend_dropped(port, seq) && result < 0) begin
        if (model.recovery[port] == 0) begin
          result = 7;
          missing = 1;
        end else if (model.recovery[port] < 0) begin
          fault($sformatf("port %0d posted request missing from the window while recovery is not known", port));
        end
      end
      if (result != item.intent)
        fault($sformatf("port %0d delivery judged %0d, planned %0d", port, result, item.intent));
      if (result < 0)
        return;
      record = new_record(port, 7, slot, seq, $sformatf("delivery slot %0d edge %0d", slot, clock_edge));
      if (missing)
        record.words[1] = '0;
      else if (violators.size() == 1)
        record.words[1] = {violators[0].requester, violators[0].seq};
      else
        record.care[1] = '0;
      record.words[2] = 32'(clock_edge + 1 - stamp_origin);
      record.words[3] = 32'(clock_edge + 3 - stamp_origin);
      record.care[2] = '1;
      record.care[3] = '1;
      record.words[4] = {9'h000, item.ido, item.ro, item.kind, item.tc, item.id};
      emit_record(port, 7, record, clock_edge + 3, clock_edge + 3);
    endfunction

    // values on the pins for one edge

    function void drive(int port, longint clock_edge);
      cycle_plan plan;
      longint key;
      key = clock_edge * PORTS + port;
      plan = null;
      if (plans.exists(key)) begin
        plan = plans[key];
        plans.delete(key);
      end
      drive_receive(port, clock_edge, plan);
      drive_requests(port, clock_edge, plan);
      drive_deliveries(port, clock_edge, plan);
      if (window[port].size() > window_size[port])
        fault($sformatf("port %0d ordering window may overflow", port));
    endfunction

    function bit in_window(int port, longint clock_edge);
      return window_check[port] && clock_edge >= window_first[port] && clock_edge <= window_last[port];
    endfunction

    function void drive_receive(int port, longint clock_edge, cycle_plan plan);
      logic [511:0] data;
      int start[2];
      int length[2];
      int starts;
      bit observed;
      bit lane_reported;
      port_pins out;
      out = pins[port];
      if (plan == null || plan.rx[0] == null) begin
        if (plan != null && plan.rx[1] != null)
          fault("receive slot 1 without slot 0");
        out.rx_valid = 1'b0;
        out.rx_sop = 2'b00;
        if (in_window(port, clock_edge))
          fault($sformatf("port %0d idle inside the measured window", port));
        return;
      end
      for (int word = 0; word < 16; word++)
        data[32 * word +: 32] = random32();
      for (int slot = 0; slot < 2; slot++)
        length[slot] = (plan.rx[slot] != null) ? plan.rx[slot].header_dwords : 0;
      if (plan.rx[0].start >= 0) begin
        start[0] = plan.rx[0].start;
      end else begin
        int limit;
        if (plan.rx[1] == null)
          limit = 16 - length[0];
        else if (plan.rx[1].start >= 0)
          limit = plan.rx[1].start - length[0];
        else
          limit = 16 - length[0] - length[1];
        start[0] = random_range(0, limit);
      end
      start[1] = 0;
      if (plan.rx[1] != null)
        start[1] = (plan.rx[1].start >= 0) ? plan.rx[1].start : random_range(start[0] + length[0], 16 - length[1]);
      starts = 0;
      for (int slot = 0; slot < 2; slot++) begin
        tlp_item item;
        item = plan.rx[slot];
        if (item == null)
          continue;
        starts++;
        for (int dword = 0; dword < item.header_dwords; dword++)
          if (start[slot] + dword < 16)
            data[32 * (start[slot] + dword) +: 32] = item.header[dword];
      end
      observed = clock_edge >= rx_observe_from;
      out.rx_valid = 1'b1;
      out.rx_data = data;
      out.rx_sop = {plan.rx[1] != null, 1'b1};
      out.rx_sop_dw = {4'(start[1]), 4'(start[0])};
      out.rx_seq = '0;
      for (int slot = 0; slot < 2; slot++) begin
        tlp_item item;
        item = plan.rx[slot];
        if (item == null)
          continue;
        item.start = start[slot];
        item.slot = slot;
        item.clock_edge = clock_edge;
        item.observed = observed;
        item.driven = 1;
        item.seq = rx_sequence[port];
        rx_sequence[port] = rx_sequence[port] + 16'd1;
        out.rx_seq[16 * slot +: 16] = item.seq;
        for (int word = 0; word < 4; word++)
          item.body[word] = (start[slot] + word < 16) ? data[32 * (start[slot] + word) +: 32] : 32'h0;
      end
      if (in_window(port, clock_edge)) begin
        if (starts != 2)
          fault($sformatf("port %0d beat with %0d starts inside the measured window", port, starts));
        for (int slot = 0; slot < 2; slot++)
          if (plan.rx[slot].kind != TLP_COMPLETION && plan.rx[slot].kind != TLP_POSTED)
            fault("unchecked start inside the measured window");
        window_starts[port] += starts;
      end
      if (!observed)
        return;
      lane_reported = 0;
      for (int slot = 0; slot < 2; slot++)
        if (plan.rx[slot] != null)
          receive_item(port, plan.rx[slot], lane_reported);
    endfunction

    function void drive_requests(int port, longint clock_edge, cycle_plan plan);
      bit observed;
      port_pins out;
      out = pins[port];
      out.req_valid = '0;
      observed = clock_edge >= rx_observe_from;
      if (plan == null)
        return;
      for (int slot = 0; slot < 2; slot++) begin
        request_item item;
        item = plan.req[slot];
        if (item == null)
          continue;
        out.req_valid[slot] = 1'b1;
        out.req_hdr[128 * slot +: 128] = {item.header[3], item.header[2], item.header[1], item.header[0]};
        item.clock_edge = clock_edge;
        item.slot = slot;
        item.observed = observed;
      end
      if (!observed)
        return;
      for (int slot = 0; slot < 2; slot++)
        if (plan.req[slot] != null && plan.req[slot].tracked)
          request_entered(port, plan.req[slot]);
    endfunction

    function void drive_deliveries(int port, longint clock_edge, cycle_plan plan);
      logic [15:0] seq[2];
      bit observed;
      port_pins out;
      out = pins[port];
      out.dlv_valid = '0;
      out.dlv_discard = '0;
      if (plan == null)
        return;
      observed = clock_edge >= dlv_observe_from;
      for (int slot = 0; slot < 2; slot++) begin
        delivery_item item;
        item = plan.dlv[slot];
        seq[slot] = '0;
        if (item == null)
          continue;
        if (item.target != null) begin
          if (!item.target.driven)
            fault("delivery ahead of its receive beat");
          seq[slot] = item.target.seq;
        end else begin
          seq[slot] = item.seq;
        end
        out.dlv_valid[slot] = 1'b1;
        out.dlv_seq[16 * slot +: 16] = seq[slot];
        out.dlv_kind[2 * slot +: 2] = item.kind;
        out.dlv_tc[3 * slot +: 3] = item.tc;
        out.dlv_ro[slot] = item.ro;
        out.dlv_ido[slot] = item.ido;
        out.dlv_id[16 * slot +: 16] = item.id;
        out.dlv_discard[slot] = item.discard;
      end
      if (!observed)
        return;
      for (int slot = 0; slot < 2; slot++)
        if (plan.dlv[slot] != null)
          delivered(port, clock_edge, slot, plan.dlv[slot], seq[slot]);
    endfunction

    // background traffic: the port's root complex and device in steady operation

    function read_item bg_new_read(int port, int index);
      int pick;
      int request_type;
      int length;
      logic [3:0] first;
      logic [3:0] last;
      logic [2:0] tc;
      pick = random_range(0, 99);
      if (pick < 45)
        request_type = REQ_MRD3;
      else if (pick < 60)
        request_type = REQ_MRD4;
      else if (pick < 64)
        request_type = REQ_MRDLK;
      else if (pick < 72)
        request_type = REQ_CFGRD;
      else if (pick < 76)
        request_type = REQ_IORD;
      else if (pick < 84)
        request_type = REQ_CFGWR;
      else if (pick < 87)
        request_type = REQ_IOWR;
      else if (pick < 91)
        request_type = REQ_FETCHADD;
      else if (pick < 94)
        request_type = REQ_SWAP;
      else
        request_type = REQ_CAS;
      case (request_type)
        REQ_FETCHADD, REQ_SWAP: length = random_range(1, 2);
        REQ_CAS: length = chance(50) ? 2 : 4;
        default: length = chance(30) ? 1 : random_range(2, 8);
      endcase
      first = chance(5) ? 4'h0 : 4'(random_range(1, 15));
      last = chance(5) ? 4'h0 : 4'(random_range(1, 15));
      tc = chance(70) ? 3'd0 : 3'(random_range(1, 7));
      return make_read(request_type, {3'(random32()), 7'(index)}, 16'h0100 + 16'(port), length, first, last,
                       random32(), tc, chance(20), chance(10));
    endfunction

    function tlp_item bg_new_posted(int port);
      int pick;
      int variant;
      logic [15:0] requester;
      pick = random_range(0, 99);
      variant = (pick < 60) ? 0 : (pick < 80) ? 1 : (pick < 92) ? 2 : 3;
      case (random_range(0, 2))
        0: requester = 16'h0200 + 16'(port);
        1: requester = 16'h0300;
        default: requester = 16'h1234;
      endcase
      return make_posted(variant, requester, chance(70) ? 3'd0 : 3'(random_range(1, 7)), chance(15), chance(15));
    endfunction

    function bit may_pass(tlp_item earlier, delivery_item later);
      if (earlier.kind != TLP_POSTED)
        return 1;
      if (later.discard || later.kind > 2'd1 || later.ro)
        return 1;
      if (later.tc != earlier.header[0][22:20])
        return 1;
      return later.ido && later.id != earlier.requester;
    endfunction

    function void background(longint clock_edge);
      for (int port = 0; port < PORTS; port++)
        if (bg_mode[port] != BG_OFF)
          background_port(port, clock_edge);
    endfunction

    function void background_port(int port, longint clock_edge);
      tlp_item slots[2];
      int used;
      bit writeback;
      bit fill;
      int index;
      int room;

      // window room
      while (bg_posted_edges[port].size() > 0 && bg_posted_edges[port][0] <= clock_edge - DELIVERY_DELAY)
        void'(bg_posted_edges[port].pop_front());
      room = WINDOW_LIMIT - bg_posted_edges[port].size();
      fill = bg_mode[port] == BG_RUN && clock_edge <= bg_rx_end[port];

      // completions that are due, oldest request first, then early ones while the window is full
      used = 0;
      writeback = 0;
      slots[0] = null;
      slots[1] = null;
      if (clock_edge >= bg_rx_start[port]) begin
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 1 && !(fill && 2 - used > room))
            break;
          index = 0;
          while (used < 2 && index < bg_reads[port].size()) begin
            read_item read;
            tlp_item item;
            bit last;
            bit split_allowed;
            read = bg_reads[port][index];
            if (read.due > clock_edge && (pass == 0 || read.ready > clock_edge)) begin
              index++;
              continue;
            end
            split_allowed = !writeback || (used == 1 && slots[0].read == read);
            item = next_fragment(read, split_allowed, last);
            slots[used] = item;
            used++;
            if (last) begin
              bg_free_after[port][read.tag[6:0]] = clock_edge + 8;
              bg_reads[port].delete(index);
            end else begin
              writeback = 1;
              read.due = clock_edge + longint'(random_range(0, 4));
            end
          end
        end
        while (fill && used < 2 && room > 0) begin
          slots[used] = (bg_variety[port] && chance(3)) ? make_ignored(random_range(0, 8)) : bg_new_posted(port);
          if (slots[used].kind == TLP_POSTED) begin
            bg_posted_edges[port].push_back(clock_edge);
            room--;
          end
          used++;
        end
      end

      // beat and its deliveries
      if (used > 0) begin
        delivery_item deliveries[2];
        longint delivery_edge;
        delivery_edge = clock_edge + longint'(DELIVERY_DELAY);
        for (int slot = 0; slot < used; slot++) begin
          place_tlp(port, clock_edge, slot, slots[slot]);
          deliveries[slot] = delivery_of(slots[slot]);
          if (slots[slot].kind != TLP_IGNORED && chance(3))
            deliveries[slot].discard = 1;
        end
        if (used == 2 && chance(25) && may_pass(slots[0], deliveries[1])) begin
          place_delivery(port, delivery_edge, 0, deliveries[1]);
          place_delivery(port, delivery_edge, 1, deliveries[0]);
        end else begin
          for (int slot = 0; slot < used; slot++)
            place_delivery(port, delivery_edge, slot, deliveries[slot]);
        end
      end

      // at most one request a cycle, so the allocation queue never holds one
      if (bg_mode[port] == BG_RUN && clock_edge >= bg_request_start[port] && clock_edge < bg_request_end[port] &&
          bg_reads[port].size() < 40 && chance(bg_request_percent[port])) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          index = random_range(0, 127);
          if (bg_free_after[port][index] <= clock_edge) begin
            read_item read;
            int slot;
            read = bg_new_read(port, index);
            read.ready = clock_edge + 10;
            read.due = read.ready + longint'(random_range(0, 20));
            bg_free_after[port][index] = NEVER;
            bg_reads[port].push_back(read);
            slot = random_range(0, 1);
            place_request(port, clock_edge, slot, read.request);
            if (bg_variety[port] && chance(5)) begin
              request_item other;
              other = new();
              other.tracked = 0;
              other.header[0] = first_dword(3'b010, 5'b00000, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 10'd1);
              other.header[1] = {16'h0100 + 16'(port), 8'h00, 8'h0F};
              other.header[2] = random32() & 32'hFFFF_FFFC;
              other.header[3] = random32();
              place_request(port, clock_edge, 1 - slot, other);
            end
            break;
          end
        end
      end

      if (bg_mode[port] == BG_RUN && clock_edge > bg_rx_end[port] && clock_edge >= bg_request_end[port])
        bg_mode[port] = BG_DRAIN;
      if (bg_mode[port] == BG_DRAIN && bg_reads[port].size() == 0)
        bg_mode[port] = BG_OFF;
    endfunction

    function void bg_start(int port, longint request_start, longint rx_start, longint rx_end, longint request_end);
      bg_request_start[port] = request_start;
      bg_rx_start[port] = rx_start;
      bg_rx_end[port] = rx_end;
      bg_request_end[port] = request_end;
      bg_mode[port] = BG_RUN;
    endfunction

    function void bg_stop(int port);
      if (bg_mode[port] == BG_RUN) begin
        bg_request_end[port] = now + PLAN_AHEAD + 1;
        bg_rx_end[port] = now + PLAN_AHEAD + 1;
      end
    endfunction

    // directed stimulus for ports without background traffic

    function int take_index(int port);
      for (int attempt = 0; attempt < 128; attempt++) begin
        int index;
        index = directed_index[port];
        directed_index[port] = (directed_index[port] + 1) % 128;
        if (!tag_valid[port][index] && bg_free_after[port][index] != NEVER)
          return index;
      end
      fault($sformatf("port %0d has no free tag", port));
      return 0;
    endfunction

    function read_item plan_read(int port, longint clock_edge, int slot, int request_type, int length,
                                 logic [3:0] first, logic [3:0] last);
      read_item read;
      read = make_read(request_type, {3'(random32()), 7'(take_index(port))}, 16'h0100 + 16'(port), length, first,
                       last, random32(), 3'd0, 1'b0, 1'b0);
      place_request(port, clock_edge, slot, read.request);
      return read;
    endfunction

    function tlp_item whole_completion(read_item read);
      bit last;
      return next_fragment(read, 0, last);
    endfunction

    function tlp_item stray_completion(int port);
      read_item read;
      read = make_read(REQ_MRD3, {3'(random32()), 7'(take_index(port))}, 16'h0100 + 16'(port), 1, 4'hF, 4'h0,
                       random32(), 3'd0, 1'b0, 1'b0);
      return whole_completion(read);
    endfunction

    // one report of the class with the stimulus that its rule needs, and the
    // edge from which the port's next report keeps its distance
    function longint inject_class(int port, int class_code, longint at);
      read_item read;
      read_item second;
      tlp_item item;
      tlp_item earlier;
      tlp_item later;
      delivery_item delivery;
      case (class_code)
        0: begin
          item = stray_completion(port);
          item.intent = 0;
          place_tlp(port, at, 0, item);
          return at + 16;
        end
        1: begin
          read = plan_read(port, at, 0, REQ_MRD3, 2, 4'hF, 4'hF);
          item = whole_completion(read);
          item.header[2][31:16] = read.requester ^ 16'h0081;
          item.intent = 1;
          place_tlp(port, at + 10, 0, item);
          read.remaining = read.expected_count;
          read.lower = read.expected_lower;
          place_tlp(port, at + 22, 0, whole_completion(read));
          return at + 34;
        end
        2: begin
          read = plan_read(port, at, 1, REQ_MRD3, 1, 4'hF, 4'h0);
          item = make_completion(read, 0, 4, read.expected_lower, 3'b001, 0);
          item.intent = 2;
          place_tlp(port, at + 10, 0, item);
          return at + 28;
        end
        3: begin
          read = plan_read(port, at, 0, REQ_MRD4, 2, 4'hF, 4'hF);
          item = make_completion(read, 2, 12, read.expected_lower, 3'b000, 1);
          item.intent = 3;
          place_tlp(port, at + 10, 0, item);
          return at + 28;
        end
        4: begin
          read = plan_read(port, at, 1, REQ_MRD3, 1, 4'hF, 4'h0);
          item = make_completion(read, 1, 4, read.expected_lower + 7'd4, 3'b000, 1);
          item.intent = 4;
          place_tlp(port, at + 10, 0, item);
          return at + 28;
        end
        5: begin
          read = plan_read(port, at, 0, REQ_MRD3, 1, 4'hF, 4'h0);
          item = make_completion(read, 2, 8, read.expected_lower, 3'b000, 1);
          item.intent = 5;
          place_tlp(port, at + 10, 0, item);
          return at + 28;
        end
        6: begin
          longint tick;
          read = plan_read(port, at, 0, REQ_MRD3, 1, 4'hF, 4'h0);
          read.request.timeout_expected = 1;
          tick = longint'(model.tick_div) + 1;
          return at + (longint'(model.timeout) + 1) * tick + 160;
        end
        7: begin
          earlier = make_posted(0, 16'h0500 + 16'(port), 3'd0, 1'b0, 1'b0);
          later = make_posted(1, 16'h0600 + 16'(port), 3'd0, 1'b0, 1'b0);
          place_tlp(port, at, 0, earlier);
          place_tlp(port, at + 1, 0, later);
          delivery = delivery_of(later);
          delivery.intent = 7;
          place_delivery(port, at + 12, 0, delivery);
          place_delivery(port, at + 12, 1, delivery_of(earlier));
          return at + 26;
        end
        8: begin
          item = make_malformed(random_range(0, 11));
          item.start = random_range(0, 12);
          place_tlp(port, at, 0, item);
          return at + 14;
        end
        default: begin
          read = plan_read(port, at, 0, REQ_MRD3, 1, 4'hF, 4'h0);
          second = make_read(REQ_MRD3, {read.tag[9:7] ^ 3'b101, read.tag[6:0]}, read.requester, 2, 4'hF, 4'hF,
                             random32(), 3'd0, 1'b0, 1'b0);
          second.request.intent = 9;
          place_request(port, at + 10, 1, second.request);
          place_tlp(port, at + 22, 0, whole_completion(second));
          return at + 34;
        end
      endcase
    endfunction

  endclass

endpackage

module privet_tlc_tb;

  import privet_tlc_model_pkg::*;
  import privet_tlc_bench_pkg::*;

  localparam real CSR_HALF_PERIOD = 5.004;
  localparam real CSR_PERIOD = 2.0 * CSR_HALF_PERIOD;
  localparam real CSR_PHASE = 2.718;
  localparam real SAMPLE_DELAY = 1.0;
  localparam int CSR_ACK_LIMIT = 800;

  // clocks

  real clk_period = 1.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // csr_clk runs at 10.008 ns from an odd phase, so its edges drift across clk
  initial begin
    #(CSR_PHASE);
    forever #(CSR_HALF_PERIOD) csr_clk = ~csr_clk;
  end

  // design under test

  logic rx_valid [PORTS];
  logic [511:0] rx_data [PORTS];
  logic [1:0] rx_sop [PORTS];
  logic [7:0] rx_sop_dw [PORTS];
  logic [31:0] rx_seq [PORTS];
  logic [1:0] req_valid [PORTS];
  logic [255:0] req_hdr [PORTS];
  logic [1:0] dlv_valid [PORTS];
  logic [31:0] dlv_seq [PORTS];
  logic [3:0] dlv_kind [PORTS];
  logic [5:0] dlv_tc [PORTS];
  logic [1:0] dlv_ro [PORTS];
  logic [1:0] dlv_ido [PORTS];
  logic [31:0] dlv_id [PORTS];
  logic [1:0] dlv_discard [PORTS];

  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire csr_err;
  wire [31:0] csr_rdata;
  wire ras_fatal;
  wire ras_nonfatal;
  wire ras_corrected;
  wire [8:0] scan_out;

  privet_tlc dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_sop_dw(rx_sop_dw[0]),
    .rx0_seq(rx_seq[0]),
    .req0_valid(req_valid[0]),
    .req0_hdr(req_hdr[0]),
    .dlv0_valid(dlv_valid[0]),
    .dlv0_seq(dlv_seq[0]),
    .dlv0_kind(dlv_kind[0]),
    .dlv0_tc(dlv_tc[0]),
    .dlv0_ro(dlv_ro[0]),
    .dlv0_ido(dlv_ido[0]),
    .dlv0_id(dlv_id[0]),
    .dlv0_discard(dlv_discard[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_sop_dw(rx_sop_dw[1]),
    .rx1_seq(rx_seq[1]),
    .req1_valid(req_valid[1]),
    .req1_hdr(req_hdr[1]),
    .dlv1_valid(dlv_valid[1]),
    .dlv1_seq(dlv_seq[1]),
    .dlv1_kind(dlv_kind[1]),
    .dlv1_tc(dlv_tc[1]),
    .dlv1_ro(dlv_ro[1]),
    .dlv1_ido(dlv_ido[1]),
    .dlv1_id(dlv_id[1]),
    .dlv1_discard(dlv_discard[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_sop_dw(rx_sop_dw[2]),
    .rx2_seq(rx_seq[2]),
    .req2_valid(req_valid[2]),
    .req2_hdr(req_hdr[2]),
    .dlv2_valid(dlv_valid[2]),
    .dlv2_seq(dlv_seq[2]),
    .dlv2_kind(dlv_kind[2]),
    .dlv2_tc(dlv_tc[2]),
    .dlv2_ro(dlv_ro[2]),
    .dlv2_ido(dlv_ido[2]),
    .dlv2_id(dlv_id[2]),
    .dlv2_discard(dlv_discard[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_sop_dw(rx_sop_dw[3]),
    .rx3_seq(rx_seq[3]),
    .req3_valid(req_valid[3]),
    .req3_hdr(req_hdr[3]),
    .dlv3_valid(dlv_valid[3]),
    .dlv3_seq(dlv_seq[3]),
    .dlv3_kind(dlv_kind[3]),
    .dlv3_tc(dlv_tc[3]),
    .dlv3_ro(dlv_ro[3]),
    .dlv3_ido(dlv_ido[3]),
    .dlv3_id(dlv_id[3]),
    .dlv3_discard(dlv_discard[3]),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_err(csr_err),
    .csr_rdata(csr_rdata),
    .ras_fatal(ras_fatal),
    .ras_nonfatal(ras_nonfatal),
    .ras_corrected(ras_corrected),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // checking

  privet_tlc_model model;
  bench_state state;
  string test_name = "";
  real watchdog_ns = 4.0e6;

  function automatic void mismatch(string message);
    state.mismatch(message);
  endfunction

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    $display("BENCH FAIL watchdog at %0.1f ns in %s, phase %s", $realtime, test_name, state.phase);
    $finish;
  end

  // pins follow the plans, driven half a cycle ahead of the edge that takes them

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (state != null)
      state.now = cycle;
  end

  always @(negedge clk) begin
    if (state != null) begin
      state.expire_recovery();
      state.background(cycle + 1 + PLAN_AHEAD);
      for (int port = 0; port < PORTS; port++) begin
        port_pins out;
        state.drive(port, cycle + 1);
        out = state.pins[port];
        rx_valid[port] = out.rx_valid;
        rx_data[port] = out.rx_data;
        rx_sop[port] = out.rx_sop;
        rx_sop_dw[port] = out.rx_sop_dw;
        rx_seq[port] = out.rx_seq;
        req_valid[port] = out.req_valid;
        req_hdr[port] = out.req_hdr;
        dlv_valid[port] = out.dlv_valid;
        dlv_seq[port] = out.dlv_seq;
        dlv_kind[port] = out.dlv_kind;
        dlv_tc[port] = out.dlv_tc;
        dlv_ro[port] = out.dlv_ro;
        dlv_ido[port] = out.dlv_ido;
        dlv_id[port] = out.dlv_id;
        dlv_discard[port] = out.dlv_discard;
      end
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      rx_valid[port] = 1'b0;
      rx_data[port] = '0;
      rx_sop[port] = '0;
      rx_sop_dw[port] = '0;
      rx_seq[port] = '0;
      req_valid[port] = '0;
      req_hdr[port] = '0;
      dlv_valid[port] = '0;
      dlv_seq[port] = '0;
      dlv_kind[port] = '0;
      dlv_tc[port] = '0;
      dlv_ro[port] = '0;
      dlv_ido[port] = '0;
      dlv_id[port] = '0;
      dlv_discard[port] = '0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_edge(longint clock_edge);
    while (cycle < clock_edge)
      @(negedge clk);
  endtask

  // register port: a requester in the csr_clk domain that changes its
  // outputs just after a rising edge and samples the acknowledge there

  bit csr_busy = 0;
  bit csr_present_now = 0;
  bit csr_abort = 0;
  bit csr_late_ack = 0;
  bit csr_x_check = 0;
  bit csr_ack_check = 0;
  bit core_x_check = 0;
  realtime csr_free_at = -1.0;
  realtime csr_grace_until = -1.0;
  realtime csr_ack_time = 0.0;
  int csr_accesses = 0;
  bit trace = 0;

  // one process performs every access, so that its code exists once
  bit access_pending = 0;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit access_error;
  bit access_acked;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit acked);
    if (access_pending)
      state.fault("two register accesses at once");
    access_write = write;
    access_address = address;
    access_data = data;
    csr_abort = 0;
    access_pending = 1;
    wait (!access_pending);
    read_data = access_result;
    error = access_error;
    acked = access_acked;
  endtask

  initial begin
    forever begin
      int waited;
      wait (access_pending);
      if (csr_present_now) begin
        csr_present_now = 0;
      end else if ($realtime != csr_free_at || state.chance(30)) begin
        @(posedge csr_clk);
        #(SAMPLE_DELAY);
      end

      // a requester in reset presents nothing
      access_acked = 0;
      access_error = 0;
      access_result = '0;
      if (csr_abort || !csr_rst_n) begin
        access_pending = 0;
        continue;
      end
      csr_req = 1'b1;
      csr_we = access_write;
      csr_addr = access_address;
      csr_wdata = access_data;
      csr_busy = 1;
      waited = 0;
      while (!access_acked && !csr_abort) begin
        @(posedge csr_clk);
        #(SAMPLE_DELAY);
        if (csr_abort)
          break;
        if (csr_ack === 1'b1) begin
          access_acked = 1;
          access_result = csr_rdata;
          access_error = csr_err;
          csr_ack_time = $realtime;
        end else if (++waited > CSR_ACK_LIMIT) begin
          $display("BENCH FAIL no acknowledge for %s of 0x%04h in %s, phase %s", access_write ? "write" : "read",
                   access_address, test_name, state.phase);
          $finish;
        end
      end
      if (access_acked) begin
        csr_accesses++;

        // the acknowledged request stays on the pins until the end of the acknowledge cycle
        @(posedge csr_clk);
        #(SAMPLE_DELAY);
        if (csr_ack !== 1'b0)
          mismatch($sformatf("csr_ack longer than one cycle for 0x%04h", access_address));
        csr_req = 1'b0;
        csr_we = 1'b0;
        csr_addr = 16'(state.random32());
        csr_wdata = state.random32();
        csr_free_at = $realtime;
      end
      csr_busy = 0;
      if (trace)
        $display("%0.3f ns: %s 0x%04h data 0x%08h, %s, result 0x%08h error %0d", $realtime,
                 access_write ? "write" : "read", access_address, access_data,
                 access_acked ? "acknowledged" : "dropped", access_result, access_error);
      access_pending = 0;
    end
  end

  always @(posedge csr_clk) begin
    #(2.0 * SAMPLE_DELAY);
    if (csr_x_check && $isunknown({csr_ack, csr_err}))
      mismatch("csr_ack or csr_err unknown");
    if (csr_ack_check && csr_ack === 1'b1 && !csr_busy) begin
      if ($realtime <= csr_grace_until)
        csr_late_ack = 1;
      else
        mismatch($sformatf("csr_ack without a request, csr_rdata 0x%08h", csr_rdata));
    end
  end

  always @(negedge clk)
    if (core_x_check && $isunknown({ras_fatal, ras_nonfatal, ras_corrected}))
      mismatch("RAS line unknown");

  // acknowledge against the core reset
  bit reset_ack_check = 0;
  bit core_in_reset = 0;
  realtime core_fell_at = -1.0;
  realtime ack_rose_at = -1.0;
  realtime rdata_changed_at = -1.0;

  always @(posedge csr_ack) begin
    ack_rose_at = $realtime;
    if (reset_ack_check && core_in_reset)
      mismatch($sformatf("csr_ack rose %0.3f ns after rst_n fell, with the core side in reset",
                         $realtime - core_fell_at));
  end

  // an event wait, because Verilator runs always @(csr_rdata) as combinational logic, which here reads nothing
  initial
    forever begin
      @(csr_rdata);
      rdata_changed_at = $realtime;
    end

  // clk and csr_clk edges never meet, so a change at either end of the
  // acknowledge cycle comes from that csr_clk edge and is allowed
  always @(negedge csr_ack)
    if (reset_ack_check && rdata_changed_at > ack_rose_at + 0.0005 && rdata_changed_at < $realtime - 0.0005)
      mismatch($sformatf("csr_rdata changed %0.3f ns into the acknowledge cycle, to 0x%08h",
                         rdata_changed_at - ack_rose_at, csr_rdata));



  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit acked;
    csr_access(0, address, '0, value, error, acked);
    if (!acked) begin
      mismatch($sformatf("read 0x%04h dropped", address));
      return;
    end
    state.compare_read(address, value, error, '0);
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask



  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit acked;
    csr_access(1, address, value, data, error, acked);
    if (!acked) begin
      mismatch($sformatf("write 0x%04h dropped", address));
      return;
    end
    if (data != '0)
      mismatch($sformatf("write 0x%04h acknowledged with read data 0x%08h", address, data));
    state.apply_write(address, value, error);
  endtask

  // the tests keep a flushed port quiet, since beats within 8 cycles of a flush may be handled either way
  task automatic flush_ports(logic [3:0] ports);
    reg_write(ADDR_FLUSH, {28'h0, ports});
    wait_cycles(16);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        state.flushed(port);
  endtask

  task automatic wait_recovery_end(logic [3:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      longint limit;
      if (!ports[port])
        continue;
      limit = cycle + 70000;
      forever begin
        logic [31:0] value;
        bit error;
        bit acked;
        csr_access(0, status_address(port), '0, value, error, acked);
        state.compare_read(status_address(port), value, error, 32'h0002_0000);
        if (!value[17])
          break;
        if (cycle > limit) begin
          mismatch($sformatf("port %0d recovery period does not end", port));
          break;
        end
        wait_cycles(60);
      end
      model.set_recovery(port, 0);
      state.recovery_until[port] = NEVER;
    end
  endtask

  task automatic quick_config();
    reg_write(ADDR_TICK_DIV, {16'h0, QUICK_TICK_DIV});
    reg_write(ADDR_TIMEOUT, {24'h0, QUICK_TIMEOUT});
    flush_ports(4'hF);
    wait_recovery_end(4'hF);
  endtask

  task automatic bg_wait_idle(logic [3:0] ports);
    longint limit;
    limit = cycle + 2000;
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        state.bg_stop(port);
    for (int port = 0; port < PORTS; port++)
      while (ports[port] && state.bg_mode[port] != BG_OFF && cycle < limit)
        @(negedge clk);
    if (cycle >= limit)
      mismatch("background traffic did not drain");
    wait_cycles(DELIVERY_DELAY + 30);
  endtask

  // resets

  task automatic core_reset_assert();
    if (trace)
      $display("%0.3f ns: rst_n low", $realtime);
    rst_n = 1'b0;
    core_x_check = 0;
    model.reset_core();
    state.core_reset();
  endtask

  // edge 1 is the first rising edge after the release
  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    if (trace)
      $display("%0.3f ns: rst_n high, edge 1 is edge %0d", $realtime, cycle + 1);
    state.core_release(cycle + 1);
    fork
      begin
        wait_cycles(8);
        core_x_check = 1;
      end
    join_none
  endtask

  task automatic csr_reset_assert();
    if (trace)
      $display("%0.3f ns: csr_rst_n low", $realtime);
    csr_rst_n = 1'b0;
    csr_x_check = 0;
    csr_abort = 1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_late_ack = 0;
    csr_grace_until = $realtime + 2.0 * CSR_PERIOD + 3.0 * SAMPLE_DELAY;
  endtask

  task automatic csr_reset_release();
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    if (trace)
      $display("%0.3f ns: csr_rst_n high", $realtime);
    fork
      begin
        repeat (3)
          @(posedge csr_clk);
        csr_x_check = 1;
        csr_ack_check = 1;
      end
    join_none
  endtask

  task automatic start_up();
    state.phase = "reset";
    core_reset_assert();
    csr_reset_assert();
    wait_cycles(30);
    csr_reset_release();
    core_reset_release();
    repeat (4)
      @(posedge csr_clk);
    wait_cycles(10);
  endtask

  // checks of the register file

  task automatic check_ras(string where);
    int fatal;
    int nonfatal;
    int corrected;
    @(negedge clk);
    model.ras_levels(fatal, nonfatal, corrected);
    if (fatal >= 0 && ras_fatal !== 1'(fatal))
      mismatch($sformatf("%s: ras_fatal %b, expected %0d", where, ras_fatal, fatal));
    if (nonfatal >= 0 && ras_nonfatal !== 1'(nonfatal))
      mismatch($sformatf("%s: ras_nonfatal %b, expected %0d", where, ras_nonfatal, nonfatal));
    if (corrected >= 0 && ras_corrected !== 1'(corrected))
      mismatch($sformatf("%s: ras_corrected %b, expected %0d", where, ras_corrected, corrected));
  endtask

  task automatic check_counters(logic [3:0] ports);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        for (int counter = 0; counter < COUNTERS; counter++)
          reg_check(count_address(port, counter));
  endtask

  task automatic check_status(logic [3:0] ports = 4'hF);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        reg_check(status_address(port));
  endtask

  // records read ahead of check_log, kept for its compare
  log_entry log_entries[$];

  // records from first up to last, read whole below whole_below and from whole_from on
  task automatic read_log(int first, int last, int whole_below, int whole_from);
    logic [31:0] value;
    for (int record = first; record < last; record++) begin
      log_entry entry;
      entry = new(record);
      for (int word = 0; word < 8; word++) begin
        bit error;
        bit acked;
        if (word > 0 && record >= whole_below && record < whole_from)
          break;
        csr_access(0, log_address(record, word), '0, value, error, acked);
        if (error)
          mismatch($sformatf("log %0d word %0d read with csr_err", record, word));
        entry.words[word] = value;
        entry.read[word] = 1;
      end
      log_entries.push_back(entry);
    end
  endtask

  // records below full_first and the last two are read whole, the rest by word 0
  task automatic check_log(int full_first);
    string messages[$];
    logic [31:0] value;
    int held;
    reg_read(ADDR_LOG_COUNT, value);
    reg_read(ADDR_LOG_OVERFLOW, value);
    held = int'(model.logged);
    read_log(log_entries.size(), held, full_first, held - 2);
    void'(model.check_log(log_entries, messages));
    log_entries.delete();
    foreach (messages[index])
      mismatch(messages[index]);
  endtask

  task automatic check_all(string where, int full_first, logic [3:0] ports = 4'hF);
    state.phase = where;
    check_counters(ports);
    check_status(ports);
    check_log(full_first);
    check_ras(where);
  endtask

  // tests

  task automatic test_workload();
    longint first;
    longint last;
    longint count_before[PORTS];
    real lowest;
    realtime window_start_ns;
    realtime window_end_ns;
    int beats;
    beats = 2000;
    start_up();
    quick_config();
    state.phase = "workload";
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] value;
      count_before[port] = 0;
      reg_read(count_address(port, 10), value);
      count_before[port] += value;
      reg_read(count_address(port, 11), value);
      count_before[port] += value;
    end
    state.rx_sequence[3] = 16'hFC00;
    first = cycle + 80;
    last = first + beats - 1;
    for (int port = 0; port < PORTS; port++) begin
      state.window_check[port] = 1;
      state.window_first[port] = first;
      state.window_last[port] = last;
      state.bg_variety[port] = 0;
      state.bg_request_percent[port] = 80;
      state.bg_start(port, first - 60, first, last, last - 150);
    end
    wait_edge(first);
    window_start_ns = $realtime;
    wait_edge(last + 1);
    window_end_ns = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      state.window_check[port] = 0;
      if (state.bg_mode[port] != BG_OFF || state.bg_reads[port].size() != 0)
        state.fault($sformatf("port %0d still has completions after the window", port));
    end
    wait_cycles(DELIVERY_DELAY + 40);
    lowest = 2.0;
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] value;
      longint after;
      real rate;
      after = 0;
      reg_read(count_address(port, 10), value);
      after += value;
      reg_read(count_address(port, 11), value);
      after += value;
      rate = real'(after - count_before[port]) / real'(beats);
      $display("port %0d: %0d headers checked in %0d cycles, %0d started", port, after - count_before[port], beats,
               state.window_starts[port]);
      if (rate < lowest)
        lowest = rate;
    end
    check_all("workload totals", 0);
    $display("FIGURE port_headers_per_cycle %0.3f", lowest);
    $display("FIGURE workload_start_ns %0.0f", window_start_ns);
    $display("FIGURE workload_end_ns %0.0f", window_end_ns);
  endtask

  task automatic test_registers();
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];
    logic [15:0] writable[$];
    longint at;
    start_up();
    state.phase = "reset values";
    reg_check(ADDR_ID);
    reg_check(ADDR_TICK_DIV);
    reg_check(ADDR_TIMEOUT);
    reg_check(ADDR_SEVERITY);
    reg_check(ADDR_MASK);
    reg_check(ADDR_FLUSH);
    reg_check(ADDR_LOG_COUNT);
    reg_check(ADDR_LOG_OVERFLOW);
    reg_check(ADDR_LOG_CLEAR);
    check_status();
    check_counters(4'hF);
    check_ras("reset");

    state.phase = "byte address";
    reg_check(16'h0001);
    reg_check(16'h0002);
    reg_check(16'h0003);
    reg_write(16'h000B, 32'h0000_0ABC);
    reg_check(ADDR_TICK_DIV);

    state.phase = "read and write";
    writable = '{ADDR_TICK_DIV, ADDR_TIMEOUT, ADDR_SEVERITY, ADDR_MASK};
    foreach (writable[index]) begin
      reg_write(writable[index], 32'hFFFF_FFFF);
      reg_check(writable[index]);
      reg_write(writable[index], 32'h0000_0000);
      reg_check(writable[index]);
      reg_write(writable[index], state.random32());
      reg_check(writable[index]);
    end
    foreach (writable[index])
      reg_check(writable[index]);

    state.phase = "read-only writes";
    read_only = '{ADDR_ID, ADDR_LOG_COUNT, ADDR_LOG_OVERFLOW, log_address(0, 0), log_address(17, 3),
                  log_address(255, 7)};
    foreach (read_only[index]) begin
      reg_write(read_only[index], state.random32());
      reg_check(read_only[index]);
    end

    state.phase = "unmapped";
    unmapped = '{16'h0004, 16'h001C, 16'h003C, 16'h0040, 16'h00FC, 16'h0138, 16'h013C, 16'h01F8, 16'h01FC,
                 16'h0200, 16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      reg_check(unmapped[index]);
      reg_write(unmapped[index], state.random32());
    end
    foreach (writable[index])
      reg_check(writable[index]);
    reg_check(ADDR_ID);

    state.phase = "write-only";
    reg_write(ADDR_FLUSH, 32'h0);
    reg_check(ADDR_FLUSH);
    reg_write(ADDR_LOG_CLEAR, 32'h0);
    reg_check(ADDR_LOG_CLEAR);
    reg_write(ADDR_SEVERITY, {12'h0, SEVERITY_RESET});
    reg_write(ADDR_MASK, 32'h0);

    // events of every activity counter and of two classes on each port
    state.phase = "counted events";
    quick_config();
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint next_edge;
      next_edge = at + 3 * port;
      for (int index = 0; index <= port + 1; index++) begin
        tlp_item posted;
        read_item read;
        posted = state.bg_new_posted(port);
        state.place_tlp(port, next_edge + index, 0, posted);
        state.place_delivery(port, next_edge + index + DELIVERY_DELAY, 0, state.delivery_of(posted));
        read = state.plan_read(port, next_edge + index, 1, REQ_MRD3, 4, 4'hF, 4'hF);
        state.place_tlp(port, next_edge + index + 14, 0, state.whole_completion(read));
      end
      next_edge = state.inject_class(port, 0, next_edge + 30);
      next_edge = state.inject_class(port, 8, next_edge);
      if (port == 2)
        next_edge = state.inject_class(port, 0, next_edge);
    end
    wait_cycles(120);
    check_all("counters", 8);

    state.phase = "counter clears";
    for (int port = 0; port < PORTS; port++) begin
      reg_write(count_address(port, (port == 0) ? 10 : 0), state.random32());
      reg_write(count_address(port, 12), 32'h0);
    end
    reg_write(count_address(3, 8), 32'hFFFF_FFFF);
    check_counters(4'hF);

    state.phase = "status clears";
    reg_write(status_address(0), 32'h0000_0001);
    reg_write(status_address(1), 32'h0000_0000);
    reg_write(status_address(2), 32'h0003_0100);
    check_status();
    check_ras("partial status clear");
    reg_write(status_address(3), 32'hFFFF_FFFF);
    reg_write(status_address(1), 32'h0000_03FF);
    check_status();

    state.phase = "log clear";
    reg_write(ADDR_LOG_CLEAR, 32'hFFFF_FFFE);
    reg_check(ADDR_LOG_COUNT);
    reg_write(ADDR_LOG_CLEAR, 32'h0000_0001);
    reg_check(ADDR_LOG_COUNT);
    reg_check(ADDR_LOG_OVERFLOW);
    check_all("after clears", 0);
  endtask

  task automatic test_log();
    longint at;
    longint next_edge [PORTS];
    int fill;
    start_up();
    quick_config();

    // every class with its record on each port, ports three cycles apart
    state.phase = "classes";
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      next_edge[port] = at + 3 * port;
      for (int step = 0; step < CLASSES; step++)
        if ((step + port) % CLASSES != 6)
          next_edge[port] = state.inject_class(port, (step + port) % CLASSES, next_edge[port]);
    end

    // completion in lane 1 whose fourth dword lies beyond the beat
    for (int port = 0; port < PORTS; port++) begin
      tlp_item item;
      item = state.stray_completion(port);
      item.intent = 0;
      item.start = 13;
      state.place_tlp(port, next_edge[port], 0, state.make_ignored());
      state.place_tlp(port, next_edge[port], 1, item);
      next_edge[port] += 16;

      // header that crosses the end of the beat
      item = state.make_posted(1, 16'h0700, 3'd0, 1'b0, 1'b0);
      item.kind = TLP_MALFORMED;
      item.intent = 8;
      item.start = 13 + (port % 2);
      state.place_tlp(port, next_edge[port], 0, item);
      next_edge[port] += 12;
    end

    // passes that the ordering rules allow, then one that they do not
    for (int port = 0; port < PORTS; port++) begin
      tlp_item posted[8];
      read_item read;
      tlp_item completion;
      delivery_item delivery;
      longint start;
      start = next_edge[port];
      read = state.make_read(REQ_MRD3, {3'd0, 7'(state.take_index(port))}, 16'h0100 + 16'(port), 1, 4'hF, 4'h0, state.random32(),
                       3'd0, 1'b1, 1'b0);
      state.place_request(port, start, 0, read.request);
      posted[0] = state.make_posted(0, 16'h0A00, 3'd0, 1'b0, 1'b0);
      state.place_tlp(port, start + 10, 0, posted[0]);
      completion = state.whole_completion(read);
      state.place_tlp(port, start + 10, 1, completion);
      state.place_delivery(port, start + 22, 0, state.delivery_of(completion));
      state.place_delivery(port, start + 22, 1, state.delivery_of(posted[0]));
      posted[1] = state.make_posted(0, 16'h0A00, 3'd1, 1'b0, 1'b0);
      posted[2] = state.make_posted(1, 16'h0A00, 3'd0, 1'b0, 1'b0);
      state.place_tlp(port, start + 11, 0, posted[1]);
      state.place_tlp(port, start + 11, 1, posted[2]);
      state.place_delivery(port, start + 23, 0, state.delivery_of(posted[2]));
      state.place_delivery(port, start + 23, 1, state.delivery_of(posted[1]));
      posted[3] = state.make_posted(0, 16'h0A00, 3'd2, 1'b0, 1'b0);
      posted[4] = state.make_posted(2, 16'h0B00, 3'd2, 1'b0, 1'b1);
      state.place_tlp(port, start + 12, 0, posted[3]);
      state.place_tlp(port, start + 12, 1, posted[4]);
      state.place_delivery(port, start + 24, 0, state.delivery_of(posted[4]));
      state.place_delivery(port, start + 24, 1, state.delivery_of(posted[3]));
      posted[5] = state.make_posted(0, 16'h0C00, 3'd3, 1'b0, 1'b0);
      posted[6] = state.make_posted(3, 16'h0C00, 3'd3, 1'b0, 1'b1);
      state.place_tlp(port, start + 13, 0, posted[5]);
      state.place_tlp(port, start + 13, 1, posted[6]);
      delivery = state.delivery_of(posted[6]);
      delivery.intent = 7;
      state.place_delivery(port, start + 25, 0, delivery);
      state.place_delivery(port, start + 25, 1, state.delivery_of(posted[5]));
      next_edge[port] = start + 40;
    end

    // slot 1 violation
    for (int port = 0; port < PORTS; port++) begin
      tlp_item posted[4];
      delivery_item delivery;
      longint start;
      start = next_edge[port];
      for (int index = 0; index < 4; index++) begin
        posted[index] = state.make_posted(index % 2, 16'h0D00 + 16'(index), 3'd4, index == 2, 1'b0);
        state.place_tlp(port, start + index, 0, posted[index]);
      end
      state.place_delivery(port, start + 12, 0, state.delivery_of(posted[0]));
      state.place_delivery(port, start + 13, 0, state.delivery_of(posted[2]));
      delivery = state.delivery_of(posted[3]);
      delivery.intent = 7;
      state.place_delivery(port, start + 13, 1, delivery);
      state.place_delivery(port, start + 14, 1, state.delivery_of(posted[1]));
      next_edge[port] = start + 30;
    end

    // two failing completions in one beat: the queue takes one record a cycle
    begin
      tlp_item first_item;
      tlp_item second_item;
      first_item = state.stray_completion(2);
      second_item = state.stray_completion(2);
      first_item.intent = 0;
      second_item.intent = 0;
      state.place_tlp(2, next_edge[2], 0, first_item);
      state.place_tlp(2, next_edge[2], 1, second_item);
      next_edge[2] += 12;
    end

    // a timeout, with nothing else on its port meanwhile
    next_edge[1] = state.inject_class(1, 6, next_edge[1]);
    wait_edge(next_edge[1] + 20);
    check_all("records of every class", 1000);

    // malformed kinds in lane 1, read back by word 0
    state.phase = "malformed in lane 1";
    reg_write(ADDR_LOG_CLEAR, 32'h1);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      next_edge[port] = at + 2 * port;
      for (int variant = 0; variant < 12; variant++) begin
        tlp_item item;
        item = state.make_malformed(variant);
        item.start = state.random_range(4, 12);
        state.place_tlp(port, next_edge[port], 0, state.make_ignored((variant + port) % 9));
        state.place_tlp(port, next_edge[port], 1, item);
        next_edge[port] += 10;
      end
    end
    wait_edge(at + 140);
    check_log(0);
    reg_write(ADDR_LOG_CLEAR, 32'h1);

    // fill past the log's depth, all ports in the same cycles
    state.phase = "fill";
    fill = (LOG_DEPTH + 24 - int'(model.logged) + PORTS - 1) / PORTS;
    at = cycle + 6;
    for (int index = 0; index < fill; index++)
      for (int port = 0; port < PORTS; port++) begin
        tlp_item item;
        item = state.stray_completion(port);
        item.intent = 0;
        state.place_tlp(port, at + 10 * index, 0, item);
      end
    wait_edge(at + 10 * fill + 40);
    check_counters(4'hF);
    check_status();
    check_log(12);
    check_ras("full log");

    state.phase = "clear";
    reg_write(ADDR_LOG_CLEAR, 32'h1);
    reg_check(ADDR_LOG_COUNT);
    reg_check(ADDR_LOG_OVERFLOW);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++)
      void'(state.inject_class(port, (port == 1) ? 3 : 0, at + 3 * port));
    wait_cycles(60);
    reg_write(ADDR_LOG_CLEAR, 32'h0);
    check_log(4);

    // masked classes are counted, not logged, and set no status
    state.phase = "mask";
    reg_write(ADDR_LOG_CLEAR, 32'h1);
    for (int port = 0; port < PORTS; port++)
      reg_write(status_address(port), 32'h3FF);
    reg_write(ADDR_MASK, 32'h0000_0181);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint next;
      next = state.inject_class(port, 0, at + 3 * port);
      next = state.inject_class(port, 7, next);
      next = state.inject_class(port, 4, next);
      next = state.inject_class(port, 8, next);
    end
    wait_cycles(120);
    check_all("masked classes", 8);
    reg_write(ADDR_MASK, 32'h0);
  endtask

  task automatic test_ras();
    logic [19:0] severity;
    longint at;
    start_up();
    check_ras("after reset");
    quick_config();

    // reset severities: malformed fatal, tracking overflow corrected, the rest non-fatal
    state.phase = "reset severity";
    for (int class_code = 0; class_code < CLASSES; class_code++) begin
      int port;
      if (class_code == 6)
        continue;
      port = class_code % PORTS;
      wait_edge(state.inject_class(port, class_code, cycle + 6) + 30);
      check_ras($sformatf("class %0d raised", class_code));
      reg_check(status_address(port));
      reg_write(status_address(port), 32'h1 << class_code);
      wait_cycles(4);
      check_ras($sformatf("class %0d cleared", class_code));
    end

    // idle lines under uniform maps
    state.phase = "idle levels";
    for (int level = 3; level >= 0; level--) begin
      reg_write(ADDR_SEVERITY, {12'h0, {CLASSES{2'(level)}}});
      wait_cycles(4);
      check_ras($sformatf("idle at level %0d", level));
    end

    // each class at each level
    for (int turn = 0; turn < 4; turn++) begin
      state.phase = $sformatf("severity map %0d", turn);
      severity = '0;
      for (int class_code = 0; class_code < CLASSES; class_code++)
        severity[2 * class_code +: 2] = 2'((class_code + turn + 1) % 4);
      reg_write(ADDR_SEVERITY, {12'h0, severity});
      for (int class_code = 0; class_code < CLASSES; class_code++) begin
        int port;
        port = (class_code + turn + 1) % PORTS;
        wait_edge(state.inject_class(port, class_code, cycle + 6) + 30);
        check_ras($sformatf("class %0d raised", class_code));
        reg_write(status_address(port), 32'h1 << class_code);
        wait_cycles(4);
        check_ras($sformatf("class %0d cleared", class_code));
      end
    end
    severity = '0;
    for (int class_code = 0; class_code < CLASSES; class_code++)
      severity[2 * class_code +: 2] = 2'((class_code + 1) % 4);
    reg_write(ADDR_SEVERITY, {12'h0, severity});

    // the line stays while any port holds its bit
    state.phase = "two ports";
    at = cycle + 6;
    void'(state.inject_class(0, 5, at));
    wait_edge(state.inject_class(2, 5, at + 5) + 30);
    check_ras("class 5 on two ports");
    reg_write(status_address(0), 32'h20);
    wait_cycles(4);
    check_ras("class 5 on one port");
    reg_write(status_address(2), 32'h20);
    wait_cycles(4);
    check_ras("class 5 cleared");

    // a severity change moves a raised line
    state.phase = "severity change";
    wait_edge(state.inject_class(1, 7, cycle + 6) + 30);
    check_ras("class 7 raised");
    severity[15:14] = 2'd1;
    reg_write(ADDR_SEVERITY, {12'h0, severity});
    wait_cycles(4);
    check_ras("class 7 corrected");
    severity[15:14] = 2'd0;
    reg_write(ADDR_SEVERITY, {12'h0, severity});
    wait_cycles(4);
    check_ras("class 7 without severity");
    severity[15:14] = 2'd3;
    reg_write(ADDR_SEVERITY, {12'h0, severity});
    wait_cycles(4);
    check_ras("class 7 fatal");
    reg_write(status_address(1), 32'h80);
    wait_cycles(4);
    check_ras("class 7 cleared");

    // masked classes raise nothing
    state.phase = "mask";
    reg_write(ADDR_MASK, 32'h0000_0110);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint next;
      next = state.inject_class(port, 4, at + 3 * port);
      void'(state.inject_class(port, 8, next));
    end
    wait_cycles(60);
    check_ras("masked classes");
    reg_write(ADDR_MASK, 32'h0);
    check_all("ras end", 4);
  endtask

  task automatic test_reset_core();
    longint at;
    longint first;
    bit held_done;
    realtime released_at;
    read_item early_read;
    read_item late_read;
    tlp_item posted[PORTS][4];
    start_up();
    quick_config();
    reg_write(ADDR_TICK_DIV, 32'h0000_0123);
    reg_write(ADDR_SEVERITY, 32'h0005_5555);
    reg_write(ADDR_MASK, 32'h0000_0002);

    // reset in mid-traffic, with a register write issued while the core side is in reset
    state.phase = "reset in traffic";
    for (int port = 0; port < PORTS; port++) begin
      state.bg_variety[port] = 1;
      state.bg_start(port, cycle + 4, cycle + 4, NEVER, NEVER);
    end
    wait_cycles(300);
    #(0.37);
    core_reset_assert();
    held_done = 0;
    fork
      begin
        #(3.1);
        reg_write(ADDR_TIMEOUT, 32'h0000_0055);
        held_done = 1;
      end
    join_none
    wait_cycles(40);
    core_reset_release();
    released_at = $realtime;
    wait_cycles(200);
    bg_wait_idle(4'hF);
    while (!held_done)
      @(negedge clk);
    if (csr_ack_time < released_at)
      mismatch("register write acknowledged while the core side was in reset");
    reg_check(ADDR_TIMEOUT);
    reg_check(ADDR_TICK_DIV);
    reg_check(ADDR_SEVERITY);
    reg_check(ADDR_MASK);
    check_all("after reset in traffic", 0);

    // first observed edges: beats at 6, descriptors at 5
    state.phase = "first edges";
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    first = state.rx_observe_from - 5;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 4; index++) begin
        delivery_item delivery;
        posted[port][index] = state.bg_new_posted(port);
        state.place_tlp(port, first + 3 + index, 0, posted[port][index]);
        if (index < 3) begin
          delivery = state.delivery_of(state.make_ignored());
          delivery.seq = 16'(state.random32());
          delivery.target = null;
          state.place_delivery(port, first + 3 + index, 0, delivery);
        end
      end
      early_read = state.plan_read(port, first + 4, 0, REQ_MRD3, 1, 4'hF, 4'h0);
      late_read = state.plan_read(port, first + 5, 1, REQ_MRD3, 2, 4'hF, 4'hF);
      state.place_tlp(port, first + 20, 0, state.whole_completion(early_read));
      state.place_tlp(port, first + 21, 0, state.whole_completion(late_read));
      for (int index = 0; index < 4; index++)
        state.place_delivery(port, first + 24 + index, 0, state.delivery_of(posted[port][index]));
    end
    wait_edge(first + 40);
    check_counters(4'hF);

    // arrival stamps count from the partition's reset
    state.phase = "stamps";
    at = cycle + 6;
    void'(state.inject_class(0, 7, at));
    void'(state.inject_class(1, 5, at + 2));
    void'(state.inject_class(2, 9, at + 4));
    begin
      tlp_item item;
      item = state.stray_completion(3);
      state.place_tlp(3, at, 0, item);
    end
    wait_cycles(60);
    check_all("records in recovery", 8);

    // after recovery a stray completion and a missing posted request are reported
    state.phase = "after recovery";
    reg_write(ADDR_TICK_DIV, {16'h0, QUICK_TICK_DIV});
    reg_write(ADDR_TIMEOUT, {24'h0, QUICK_TIMEOUT});
    wait_recovery_end(4'hF);
    at = cycle + 6;
    void'(state.inject_class(3, 0, at));
    begin
      delivery_item delivery;
      delivery = new();
      delivery.seq = state.rx_sequence[0] - 16'd300;
      delivery.kind = 2'd0;
      delivery.id = 16'h0200;
      delivery.intent = 7;
      state.place_delivery(0, at, 0, delivery);
    end
    void'(state.inject_class(1, 3, at + 2));
    void'(state.inject_class(2, 7, at + 4));
    wait_cycles(60);
    check_all("after recovery", 8);
  endtask

  task automatic test_reset_csr();
    int performed_from;
    logic [9:0] current;
    start_up();
    quick_config();
    reg_write(ADDR_SEVERITY, 32'h0005_A5A5);
    for (int port = 0; port < PORTS; port++) begin
      state.bg_variety[port] = 1;
      state.bg_start(port, cycle + 4, cycle + 4, NEVER, NEVER);
    end
    current = '0;
    performed_from = -1;

    // csr reset at growing distances from a write of MASK
    for (int step = 0; step < 16; step++) begin
      logic [31:0] value;
      logic [31:0] data;
      logic [9:0] written;
      bit error;
      bit acked;
      realtime presented;
      realtime asserted;
      realtime released;
      bit performed;
      state.phase = $sformatf("csr reset step %0d", step);
      written = current ^ 10'(state.random_range(1, 1023));
      @(posedge csr_clk);
      #(SAMPLE_DELAY);
      presented = $realtime;
      asserted = presented + 0.5 + 4.3 * step;
      csr_present_now = 1;
      fork
        begin
          csr_access(1, ADDR_MASK, {22'h0, written}, data, error, acked);
        end
        begin
          #(0.5 + 4.3 * step);
          csr_reset_assert();
        end
      join
      repeat (3)
        @(posedge csr_clk);
      csr_reset_release();

      // a read held at edge 3, the first that the register side observes
      @(posedge csr_clk);
      released = $realtime;
      csr_access(0, ADDR_MASK, '0, value, error, acked);
      if (!acked || error)
        mismatch("read after csr reset failed");
      if (csr_ack_time < released + 3.0 * 2.0 * CSR_HALF_PERIOD)
        mismatch("acknowledge earlier than edge 4 after csr reset");
      performed = value[9:0] == written;
      if (!performed && value[9:0] != current)
        mismatch($sformatf("MASK 0x%03h after csr reset, neither 0x%03h nor 0x%03h", value[9:0], current, written));
      if ((acked && csr_ack_time < asserted) || csr_late_ack) begin
        if (!performed)
          mismatch("acknowledged write lost by csr reset");
      end
      if (asserted > presented + 3.0 * 2.0 * CSR_HALF_PERIOD && !performed)
        mismatch($sformatf("write held %0.1f ns before csr reset was not performed", asserted - presented));
      if (performed && performed_from < 0)
        performed_from = step;
      if (!performed && performed_from >= 0)
        mismatch($sformatf("write lost at step %0d after one performed at step %0d", step, performed_from));
      if (performed)
        current = written;
      model.mask = current;
    end
    $display("csr reset: writes performed from %0.1f ns after presentation", 0.5 + 4.3 * performed_from);

    // csr reset during reads, then back-to-back accesses
    state.phase = "csr reset during reads";
    for (int step = 0; step < 6; step++) begin
      logic [31:0] data;
      bit error;
      bit acked;
      fork
        csr_access(0, ADDR_SEVERITY, '0, data, error, acked);
        begin
          #(7.7 * step + 2.0);
          csr_reset_assert();
        end
      join
      repeat (2)
        @(posedge csr_clk);
      csr_reset_release();
      repeat (2)
        @(posedge csr_clk);
      reg_check(ADDR_SEVERITY);
    end
    reg_write(ADDR_MASK, 32'h0);
    for (int index = 0; index < 8; index++)
      reg_check(ADDR_ID);
    bg_wait_idle(4'hF);
    check_all("after csr resets", 0);
  endtask

  task automatic test_reset_read();
    int returned_from;
    returned_from = -1;
    for (int step = 0; step < 80; step++) begin
      logic [31:0] data;
      logic [15:0] value;
      bit error;
      bit acked;
      realtime asserted;
      if (step == 0)
        start_up();
      state.phase = $sformatf("reset at cycle %0d of a read", step);
      value = 16'h1000 + 16'(step);
      reg_write(ADDR_TICK_DIV, {16'h0, value});
      @(posedge csr_clk);
      #(SAMPLE_DELAY);
      asserted = $realtime + real'(step) * clk_period;
      csr_present_now = 1;
      fork
        begin
          csr_access(0, ADDR_TICK_DIV, '0, data, error, acked);
        end
        begin
          #(real'(step) * clk_period);
          core_reset_assert();
          wait_cycles(6);
          core_reset_release();
        end
      join
      if (!acked || error)
        mismatch("read across a core reset failed");
      if (data[15:0] != value && data[15:0] != TICK_DIV_RESET)
        mismatch($sformatf("read 0x%04h, neither 0x%04h nor the reset value", data[15:0], value));
      if (csr_ack_time < asserted && data[15:0] != value)
        mismatch("read acknowledged before the reset lost its value");
      if (step <= 3 && data[15:0] != TICK_DIV_RESET)
        mismatch("read issued with the reset returned the old value");
      if (data[15:0] == value && returned_from < 0)
        returned_from = step;
      if (data[15:0] != value && returned_from >= 0)
        mismatch($sformatf("reset at cycle %0d lost a value that cycle %0d kept", step, returned_from));
      wait_cycles(10);
      if (step % 16 == 15)
        reg_check(ADDR_TICK_DIV);
    end
    $display("core reset: the value read returns from cycle %0d of the handshake", returned_from);
    check_all("after reads", 0);
  endtask

  // rst_n low for any length, released off the clk edges
  task automatic core_reset_pulse(realtime length);
    core_reset_assert();
    core_fell_at = $realtime;
    core_in_reset = 1;
    #(length);
    rst_n = 1'b1;
    if (trace)
      $display("%0.3f ns: rst_n high, edge 1 is edge %0d", $realtime, cycle + 1);
    state.core_release(cycle + 1);

    // out of reset after edge 3
    repeat (3)
      @(posedge clk);
    core_in_reset = 0;
    fork
      begin
        wait_cycles(5);
        core_x_check = 1;
      end
    join_none
  endtask

  // the next request goes on the pins just after a csr_clk edge
  task automatic csr_present_next();
    if ($realtime != csr_free_at) begin
      @(posedge csr_clk);
      #(SAMPLE_DELAY);
    end
    csr_present_now = 1;
  endtask

  task automatic access_across_reset(bit write, logic [31:0] data, realtime offset, realtime length,
                                     output logic [31:0] read_data, output string relation,
                                     output realtime fall_after_ack);
    bit error;
    bit acked;
    csr_present_next();
    fork
      csr_access(write, ADDR_TIMEOUT, data, read_data, error, acked);
      begin
        #(offset);
        core_reset_pulse(length);
      end
    join
    if (!acked || error)
      mismatch($sformatf("access across the reset: acknowledge %0d, csr_err %0d", acked, error));
    fall_after_ack = core_fell_at - ack_rose_at;
    if (fall_after_ack > 0.0)
      relation = $sformatf("%0.3f ns before rst_n fell", fall_after_ack);
    else
      relation = $sformatf("%0.3f ns after rst_n fell", -fall_after_ack);
  endtask

  task automatic test_reset_access();
    realtime lengths[3];
    lengths = '{1.3, 5.0, 100.0};
    start_up();
    reset_ack_check = 1;

    // rst_n falls 1 ns later at each step, until it falls after the edge that samples csr_ack
    foreach (lengths[index]) begin
      realtime length;
      realtime last_after[2];
      realtime first_before[2];
      length = lengths[index];
      last_after = '{-1.0, -1.0};
      first_before = '{-1.0, -1.0};
      for (int step = 0; step < 120; step++) begin
        realtime offset;
        realtime fall_after_ack[2];
        logic [31:0] data;
        logic [31:0] held;
        logic [31:0] expected;
        string relation;
        bit error;
        bit acked;

        // csr_req goes on the pins 1 ns after a csr_clk edge and is taken 9 ns later, so
        // falls from 4.5 ns on start before the take and stay 0.4 ns clear of csr_clk edges
        offset = 4.5 + real'(step);

        // write, then TIMEOUT read back
        state.phase = $sformatf("write, rst_n low %0.1f ns, falling %0.1f ns after csr_req", length, offset);
        access_across_reset(1, 32'h0000_003F, offset, length, data, relation, fall_after_ack[0]);
        if (data != '0)
          mismatch($sformatf("write acknowledged with read data 0x%08h", data));
        if (fall_after_ack[0] < 0.0)
          state.apply_write(ADDR_TIMEOUT, 32'h0000_003F, 1'b0);
        csr_present_next();
        csr_access(0, ADDR_TIMEOUT, '0, held, error, acked);
        expected = (fall_after_ack[0] > 0.0) ? {24'h0, TIMEOUT_RESET} : 32'h0000_003F;
        if (held != expected)
          mismatch($sformatf("write acknowledged %s, TIMEOUT then reads 0x%08h, expected 0x%08h", relation, held,
                             expected));

        // the read must find a value that the reset changes
        if (held == {24'h0, TIMEOUT_RESET}) begin
          reg_write(ADDR_TIMEOUT, 32'h0000_0055);
          held = 32'h0000_0055;
        end
        state.phase = $sformatf("read, rst_n low %0.1f ns, falling %0.1f ns after csr_req", length, offset);
        access_across_reset(0, '0, offset, length, data, relation, fall_after_ack[1]);
        expected = (fall_after_ack[1] > 0.0) ? held : {24'h0, TIMEOUT_RESET};
        if (data != expected)
          mismatch($sformatf("read acknowledged %s returned 0x%08h, expected 0x%08h", relation, data, expected));

        for (int kind = 0; kind < 2; kind++)
          if (fall_after_ack[kind] < 0.0)
            last_after[kind] = offset;
          else if (first_before[kind] < 0.0)
            first_before[kind] = offset;
        if (fall_after_ack[0] > CSR_PERIOD && fall_after_ack[1] > CSR_PERIOD)
          break;
      end
      for (int kind = 0; kind < 2; kind++) begin
        string name;
        name = (kind == 0) ? "write" : "read";
        if (first_before[kind] < 0.0)
          mismatch($sformatf("no %s of the sweep was acknowledged before the reset", name));
        $display("rst_n low %0.1f ns in a %s: acknowledged after it up to a fall at %0.1f ns, before it from %0.1f ns",
                 length, name, last_after[kind], first_before[kind]);
      end
    end
    reset_ack_check = 0;

    state.phase = "after the sweep";
    reg_check(ADDR_TIMEOUT);
    reg_check(ADDR_TICK_DIV);
    check_status();
    check_ras("after the sweep");
  endtask

  task automatic test_flush();
    longint at;
    tlp_item posted[PORTS][3];
    read_item first_read[PORTS];
    read_item second_read[PORTS];
    tlp_item completion[PORTS];
    delivery_item delivery;
    start_up();
    quick_config();
    reg_write(ADDR_TICK_DIV, 32'h0000_0007);
    reg_write(ADDR_TIMEOUT, 32'h0000_0064);
    for (int port = 0; port < PORTS; port += 2) begin
      state.bg_variety[port] = 1;
      state.bg_start(port, cycle + 4, cycle + 4, NEVER, NEVER);
    end

    // posted requests left in the windows of ports 1 and 3, and two reads on each
    state.phase = "before flush";
    at = cycle + 6;
    for (int port = 1; port < PORTS; port += 2) begin
      int count;
      count = (port == 1) ? 3 : 1;
      for (int index = 0; index < count; index++) begin
        posted[port][index] = state.make_posted(0, 16'h0800 + 16'(index), 3'd0, 1'b0, 1'b0);
        state.place_tlp(port, at + index, 0, posted[port][index]);
      end
      first_read[port] = state.plan_read(port, at + 3, 0, REQ_MRD3, 2, 4'hF, 4'hF);
      second_read[port] = state.plan_read(port, at + 4, 1, REQ_MRD4, 1, 4'hF, 4'h0);
    end
    wait_edge(at + 30);
    flush_ports(4'b0010);
    check_status(4'b1010);

    // port 1 has nothing left: a completion and its delivery raise nothing
    state.phase = "after flush";
    at = cycle + 6;
    for (int port = 1; port < PORTS; port += 2) begin
      completion[port] = state.whole_completion(first_read[port]);
      completion[port].header[0][18] = 1'b0;
      state.place_tlp(port, at, 0, completion[port]);
      delivery = state.delivery_of(completion[port]);
      delivery.intent = (port == 3) ? 7 : -1;
      state.place_delivery(port, at + 12, 0, delivery);
    end
    state.place_delivery(1, at + 14, 0, state.delivery_of(posted[1][0]));
    state.place_tlp(3, at + 14, 0, state.whole_completion(second_read[3]));
    state.place_delivery(3, at + 26, 0, state.delivery_of(posted[3][0]));
    wait_edge(at + 40);
    check_all("during recovery", 8, 4'b1010);

    state.phase = "after recovery";
    wait_recovery_end(4'b0010);
    at = cycle + 6;
    delivery = state.delivery_of(posted[1][1]);
    delivery.intent = 7;
    state.place_delivery(1, at, 0, delivery);
    completion[1] = state.whole_completion(second_read[1]);
    completion[1].intent = 0;
    state.place_tlp(1, at + 12, 0, completion[1]);
    delivery = state.delivery_of(posted[1][2]);
    delivery.discard = 1;
    state.place_delivery(1, at + 24, 1, delivery);
    wait_edge(at + 40);
    bg_wait_idle(4'b0101);
    check_all("flush end", 8);
  endtask


  // a long tick makes a stamp one tick off show as an early timeout. timeouts are
  // kept 12 tags apart, so that their records never overflow the partition's queue
  task automatic test_timeout();
    longint base;
    int offsets[4];
    start_up();
    quick_config();
    reg_write(ADDR_MASK, 32'h0000_0040);
    reg_write(ADDR_TICK_DIV, 32'h0000_00FF);
    reg_write(ADDR_TIMEOUT, 32'h0000_0003);
    wait_cycles(600);

    // rounds 2 and 3 start an odd number of ticks after 0 and 1, so every stamp is seen odd
    offsets = '{0, 5, 11, 16};
    base = cycle + 10;
    for (int round = 0; round < 4; round++) begin
      longint start;
      start = base + 256 * offsets[round];
      for (int port = 0; port < PORTS; port++) begin
        int expiring;
        int waiting;
        expiring = 0;
        waiting = 0;
        for (int index = 0; index < 128; index++) begin
          read_item read;
          read = state.bg_new_read(port, index);
          if (index % 12 == round) begin
            read.request.timeout_expected = 1;
            state.place_request(port, start + 330 + expiring / 2, expiring % 2, read.request);
            expiring++;
          end else begin
            state.place_request(port, start + 450 + waiting / 2, waiting % 2, read.request);
            state.place_tlp(port, start + 920 + waiting / 2, waiting % 2, state.whole_completion(read));
            waiting++;
          end
        end
      end
    end
    wait_edge(base + 256 * offsets[3] + 1300);
    check_all("timeouts", 0);

    // each tag times out alone, so that its record shows the whole tag. a round's
    // records are read once all four are logged, while later rounds run
    state.phase = "timeout keys";
    reg_write(ADDR_MASK, 32'h0);
    reg_write(ADDR_TICK_DIV, 32'h0000_0003);
    reg_write(ADDR_TIMEOUT, 32'h0000_0008);
    for (int fill = 0; fill < 2; fill++) begin
      reg_write(ADDR_LOG_CLEAR, 32'h1);
      base = cycle + 10;
      for (int round = 0; round < 64; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          int index;
          read_item expiring;
          read_item other;
          longint at;
          index = (64 * fill + round + 37 * port) % 128;
          at = base + 200 * round;
          expiring = state.bg_new_read(port, index);
          expiring.request.timeout_expected = 1;
          other = state.bg_new_read(port, (index + 64) % 128);
          state.place_request(port, at, round % 2, expiring.request);
          state.place_request(port, at, 1 - round % 2, other.request);
          state.place_tlp(port, at + 12, 0, state.whole_completion(other));
        end
      end
      state.phase = $sformatf("timeout keys %0d", fill);
      for (int round = 0; round < 64; round++) begin
        wait_edge(base + 200 * round + 220);
        read_log(4 * round, 4 * round + 4, 0, (round % 32 == 31) ? 4 * round + 2 : LOG_DEPTH);
      end
      check_log(0);
    end

    // completions to other tags in both lanes of every beat while a tag may time out
    state.phase = "timeout among completions";
    base = cycle + 10;
    for (int port = 0; port < PORTS; port++) begin
      int index;
      read_item expiring;
      index = state.take_index(port);
      expiring = state.bg_new_read(port, index);
      expiring.request.timeout_expected = 1;
      state.place_request(port, base, 0, expiring.request);
      for (int beat = 0; beat < 140; beat++) begin
        for (int slot = 0; slot < 2; slot++) begin
          read_item read;
          read = state.bg_new_read(port, (index + 1 + (2 * beat + slot) % 127) % 128);
          state.place_request(port, base + 20 + beat, slot, read.request);
          state.place_tlp(port, base + 30 + beat, slot, state.whole_completion(read));
        end
      end
    end
    wait_edge(base + 200);
    check_counters(4'hF);
    check_status();
    check_ras("timeout among completions");
  endtask

  // window, record and allocation queue overflow
  task automatic test_overflow();
    longint at;
    int size[PORTS];
    tlp_item early[PORTS];
    start_up();
    quick_config();

    // window size, from the posted requests that it turns away
    state.phase = "window size";
    reg_write(ADDR_MASK, 32'h0000_0200);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      state.window_size[port] = 48;
      for (int index = 0; index < 48; index++)
        state.place_tlp(port, at + 10 * index + port, 0, state.make_posted(0, 16'h0F00 + 16'(port), 3'd6, 1'b0, 1'b0));
    end
    wait_edge(at + 490);
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] value;
      bit error;
      bit acked;
      int lost;
      csr_access(0, count_address(port, 9), '0, value, error, acked);
      lost = int'(value - 32'(model.counters[port][9]));
      size[port] = 48 - lost;
      $display("port %0d: ordering window of %0d entries", port, size[port]);
      if (size[port] < 16 || size[port] > 48) begin
        mismatch($sformatf("port %0d turned away %0d of 48 posted requests", port, lost));
        size[port] = 16;
        lost = 32;
      end
      if (lost > 0) begin
        state.window[port] = state.window[port][0:size[port] - 1];
        state.dropped_posted[port] += lost;
        model.set_incomplete(port, 1);
        model.count(port, 9, lost);
      end
      state.window_size[port] = size[port];
    end
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      tlp_item probes[$];
      probes = state.window[port];
      for (int index = 0; index < 48; index++) begin
        delivery_item delivery;
        delivery = new();
        delivery.seq = (index < probes.size()) ? probes[index].seq : probes[0].seq + 16'(index);
        delivery.kind = 2'd0;
        delivery.tc = 3'd6;
        delivery.id = 16'h0F00 + 16'(port);
        state.place_delivery(port, at + index, 0, delivery);
      end
    end
    wait_edge(at + 60);
    reg_write(ADDR_MASK, 32'h0);
    check_status();

    // window overflow
    state.phase = "window";
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      tlp_item posted[48];
      tlp_item lost[2];
      int fill;
      fill = size[port] / 2;
      start = at + port;
      for (int index = 0; index < size[port]; index++) begin
        posted[index] = state.make_posted(index % 3, 16'h0E00 + 16'(port), 3'd0, 1'b0, 1'b0);
        state.place_tlp(port, start + index / 2, index % 2, posted[index]);
        state.place_delivery(port, start + fill + 30 + index / 2, index % 2, state.delivery_of(posted[index]));
      end
      for (int index = 0; index < 2; index++) begin
        lost[index] = state.make_posted(index, 16'h0E10 + 16'(port), 3'd0, 1'b0, 1'b0);
        lost[index].lost = 1;
        state.place_delivery(port, start + 400 + index, 0, state.delivery_of(lost[index]));
      end
      state.place_tlp(port, start + fill + 2, 0, lost[0]);
      state.place_tlp(port, start + fill + 12, 0, state.make_ignored(port));
      state.place_tlp(port, start + fill + 12, 1, lost[1]);

      // held across the flush
      early[port] = state.make_posted(0, 16'h0E20, 3'd5, 1'b0, 1'b0);
      state.place_tlp(port, start + 420, 0, early[port]);
    end
    for (int port = 0; port < PORTS; port++)
      void'(state.inject_class(port, 7, at + 700 + port));
    wait_edge(at + 60);
    check_status();
    wait_edge(at + 410);
    check_status();
    wait_edge(at + 740);

    // window overflow in recovery
    state.phase = "window in recovery";
    flush_ports(4'hF);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      tlp_item posted[48];
      tlp_item lost;
      int fill;
      fill = size[port] / 2;
      start = at + port;
      for (int index = 0; index < size[port]; index++) begin
        posted[index] = state.make_posted(index % 3, 16'h0E00 + 16'(port), 3'd0, 1'b0, 1'b0);
        state.place_tlp(port, start + index / 2, index % 2, posted[index]);
        state.place_delivery(port, start + fill + 12 + index / 2, index % 2, state.delivery_of(posted[index]));
      end
      lost = state.make_posted(1, 16'h0E10 + 16'(port), 3'd0, 1'b0, 1'b0);
      lost.lost = 1;
      state.place_tlp(port, start + fill + 2, 0, lost);
      state.place_delivery(port, start + fill + 6, 0, state.delivery_of(early[port]));
      state.place_delivery(port, start + 2 * fill + 14, 0, state.delivery_of(lost));
    end
    wait_edge(at + 80);
    wait_recovery_end(4'hF);
    check_all("window", 8);

    // record queue full at each tail
    state.phase = "record queue";
    reg_write(ADDR_LOG_CLEAR, 32'h1);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      start = at + 2 * port;
      for (int burst = 0; burst < 4; burst++) begin
        tlp_item single;
        for (int beat = 0; beat < 6; beat++) begin
          for (int slot = 0; slot < 2; slot++) begin
            tlp_item item;
            item = state.stray_completion(port);
            item.intent = 0;
            item.queued = beat;
            item.dropped = beat >= 4;
            state.place_tlp(port, start + beat, slot, item);
          end
        end
        single = state.stray_completion(port);
        single.intent = 0;
        state.place_tlp(port, start + 50, 0, single);
        start += 100;
      end
    end
    wait_edge(at + 420);
    state.phase = "record queue";
    check_counters(4'hF);
    check_status();
    check_log(1000);
    reg_write(ADDR_LOG_CLEAR, 32'h1);

    // four bytes a beat in both lanes keep both write ports busy, so requests at
    // two a cycle fill the allocation queue
    state.phase = "allocation queue";
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      read_item long_read[2];
      read_item queued[64];
      read_item dropped[2];
      start = at + 3 * port;
      for (int slot = 0; slot < 2; slot++)
        long_read[slot] = state.plan_read(port, start, slot, REQ_MRD3, 64, 4'hF, 4'hF);
      for (int beat = 0; beat < 61; beat++) begin
        for (int slot = 0; slot < 2; slot++) begin
          read_item read;
          int length;
          read = long_read[slot];
          length = (beat < 60) ? 1 : read.remaining / 4;
          state.place_tlp(port, start + 20 + beat, slot,
                          state.make_completion(read, length, read.remaining, read.lower, 3'b000, 1));
          read.remaining -= 4 * length;
          read.lower += 7'(4 * length);
        end
      end

      // request 10 is left out, so that request 62 lands in the last entry of half 1
      // and the late copy of its tag is matched there, not in the push register
      for (int index = 0; index < 67; index++) begin
        read_item read;
        int older;
        if (index == 10 || index == 64 || index == 65)
          continue;
        older = (index == 41) ? 4 : (index == 66) ? 62 : -1;
        if (older >= 0) begin
          read = state.make_read(REQ_MRD4, {queued[older].tag[9:7] ^ 3'b011, queued[older].tag[6:0]},
                                 queued[older].requester, 2, 4'hF, 4'h3, state.random32(), 3'd1, 1'b0, 1'b0);
          read.request.intent = 9;
          queued[older] = read;
        end else begin
          read = state.bg_new_read(port, state.take_index(port));
          queued[index] = read;
        end
        state.place_request(port, start + 23 + index / 2, index % 2, read.request);
      end
      for (int index = 0; index < 2; index++) begin
        dropped[index] = state.bg_new_read(port, state.take_index(port));
        dropped[index].request.dropped = 1;
        state.place_request(port, start + 66 + 10 * index, index, dropped[index].request);
      end

      // completions after the drain
      begin
        int placed;
        placed = 0;
        foreach (queued[index]) begin
          if (queued[index] == null)
            continue;
          state.place_tlp(port, start + 150 + placed / 2, placed % 2, state.whole_completion(queued[index]));
          placed++;
        end
      end

      // untracked tags
      state.place_tlp(port, start + 200, 0, state.whole_completion(dropped[0]));
      begin
        tlp_item again;
        dropped[0].remaining = dropped[0].expected_count;
        dropped[0].lower = dropped[0].expected_lower;
        again = state.whole_completion(dropped[0]);
        again.intent = 0;
        state.place_tlp(port, start + 215, 0, again);
        dropped[1].remaining = dropped[1].expected_count;
        dropped[1].lower = dropped[1].expected_lower;
        again = state.whole_completion(dropped[1]);
        again.intent = 0;
        state.place_tlp(port, start + 620, 0, again);
      end
    end
    wait_edge(at + 660);
    check_all("allocation queue", 8);

    // one lane busy, so the queue grows by one a cycle and drains through the other.
    // the long read is allocated and written back through the busy lane, and its second
    // completion comes late enough to read the table rather than a forward
    state.phase = "allocation queue, one lane";
    reg_write(ADDR_LOG_CLEAR, 32'h1);
    at = cycle + 6;
    for (int port = 0; port < PORTS; port++) begin
      for (int busy = 0; busy < 2; busy++) begin
        longint start;
        read_item long_read;
        read_item other;
        read_item waiting[$];
        start = at + 3 * port + 200 * busy;
        other = state.plan_read(port, start, 1 - busy, REQ_MRD3, 1, 4'hF, 4'h0);
        long_read = state.plan_read(port, start, busy, REQ_MRD3, 16, 4'hF, 4'hF);
        waiting.push_back(other);
        for (int fragment = 0; fragment < 16; fragment++) begin
          longint fragment_edge;
          fragment_edge = (fragment == 0) ? start + 20 : start + 25 + fragment;
          if (busy == 1)
            state.place_tlp(port, fragment_edge, 0, state.make_ignored(fragment % 9));
          state.place_tlp(port, fragment_edge, busy,
                          state.make_completion(long_read, 1, long_read.remaining, long_read.lower, 3'b000, 1));
          long_read.remaining -= 4;
          long_read.lower += 7'd4;
        end
        for (int index = 0; index < 20; index++) begin
          read_item read;
          read = state.bg_new_read(port, state.take_index(port));
          state.place_request(port, start + 27 + index / 2, index % 2, read.request);
          waiting.push_back(read);
        end
        begin
          read_item read;
          read = state.bg_new_read(port, state.take_index(port));
          state.place_request(port, start + 38, 1, read.request);
          waiting.push_back(read);
        end
        foreach (waiting[index])
          state.place_tlp(port, start + 60 + index / 2, index % 2, state.whole_completion(waiting[index]));
      end
    end
    wait_edge(at + 300);
    check_all("allocation queue, one lane", 8);
  endtask

  // run

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    state = new(model, seed);
    state.test_name = test_name;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "log": test_log();
      "ras": test_ras();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "reset_read": test_reset_read();
      "reset_access": test_reset_access();
      "flush": test_flush();
      "timeout": test_timeout();
      "overflow": test_overflow();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    wait_cycles(20);
    $display("%0d register accesses, %0d cycles", csr_accesses, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (state.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s, first: %s", state.errors, test_name, state.first_error);
    $finish;
  end

endmodule
