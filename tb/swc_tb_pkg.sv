`timescale 1ns/1ps

package swc_tb_pkg;

  typedef logic [127:0] beat_t;

  localparam int NUM_PORTS = 6;
  localparam int POSTED = 0;
  localparam int NONPOSTED = 1;
  localparam int COMPLETION = 2;

  localparam logic [4:0] TYPE_MEM = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  localparam logic [4:0] TYPE_IO = 5'b00010;
  localparam logic [4:0] TYPE_CFG0 = 5'b00100;
  localparam logic [4:0] TYPE_CFG1 = 5'b00101;
  localparam logic [4:0] TYPE_CPL = 5'b01010;
  localparam logic [4:0] TYPE_CPL_LOCKED = 5'b01011;
  localparam logic [4:0] TYPE_MSG_RC = 5'b10000;
  localparam logic [4:0] TYPE_MSG_ADDRESS = 5'b10001;
  localparam logic [4:0] TYPE_MSG_ID = 5'b10010;
  localparam logic [4:0] TYPE_FETCH_ADD = 5'b01100;
  localparam logic [4:0] TYPE_SWAP = 5'b01101;
  localparam logic [4:0] TYPE_CAS = 5'b01110;

  localparam logic [15:0] HOST_ID = 16'h0000;

  // HEADER FIELDS
  function automatic logic [2:0] tlp_fmt(beat_t b);
    return b[31:29];
  endfunction

  function automatic logic [4:0] tlp_type(beat_t b);
    return b[28:24];
  endfunction

  function automatic bit tlp_ro(beat_t b);
    return b[13];
  endfunction

  function automatic bit tlp_has_data(beat_t b);
    return b[30];
  endfunction

  function automatic int tlp_length(beat_t b);
    return b[9:0] == 10'd0 ? 1024 : int'(b[9:0]);
  endfunction

  function automatic int tlp_beats(beat_t b);
    return tlp_has_data(b) ? 1 + (tlp_length(b) + 3) / 4 : 1;
  endfunction

  function automatic int tlp_data_credits(beat_t b);
    return tlp_has_data(b) ? (tlp_length(b) + 3) / 4 : 0;
  endfunction

  function automatic int tlp_class(beat_t b);
    logic [4:0] kind;
    kind = tlp_type(b);
    if (kind[4:1] == 4'b0101)
      return COMPLETION;
    if (kind[4:3] == 2'b10)
      return POSTED;
    if (kind == TYPE_MEM && tlp_has_data(b))
      return POSTED;
    return NONPOSTED;
  endfunction

  // Only completions with RO may pass older posted TLPs. A non-posted request, with data or not,
  // may pass only under ID-based ordering, which the switch does not take.
  function automatic bit tlp_may_pass_posted(beat_t b);
    return tlp_ro(b) && tlp_class(b) == COMPLETION;
  endfunction

  // memory requests, AtomicOps and address-routed messages
  function automatic bit tlp_address_routed(beat_t b);
    logic [4:0] kind;
    kind = tlp_type(b);
    return kind[4:1] == 4'b0000 || kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110 ||
           kind == TYPE_MSG_ADDRESS;
  endfunction

  function automatic bit tlp_id_routed(beat_t b);
    logic [4:0] kind;
    kind = tlp_type(b);
    return kind[4:1] == 4'b0101 || kind == TYPE_MSG_ID;
  endfunction

  function automatic logic [63:0] tlp_address(beat_t b);
    if (b[29])
      return {b[95:64], b[127:98], 2'b00};
    return {32'h0, b[95:66], 2'b00};
  endfunction

  function automatic bit tlp_atomic(beat_t b);
    return tlp_type(b) == TYPE_FETCH_ADD || tlp_type(b) == TYPE_SWAP || tlp_type(b) == TYPE_CAS;
  endfunction

  function automatic bit tlp_memory_read(beat_t b);
    return !tlp_has_data(b) && (tlp_type(b) == TYPE_MEM || tlp_type(b) == TYPE_MEM_LOCKED);
  endfunction

  function automatic logic [3:0] first_be(beat_t b);
    return b[35:32];
  endfunction

  function automatic logic [3:0] last_be(beat_t b);
    return b[39:36];
  endfunction

  function automatic int lowest_enabled(logic [3:0] enables);
    for (int k = 0; k < 4; k++)
      if (enables[k])
        return k;
    return 0;
  endfunction

  function automatic int highest_enabled(logic [3:0] enables);
    for (int k = 3; k >= 0; k--)
      if (enables[k])
        return k;
    return 0;
  endfunction

  // Byte count of the one completion that would answer a whole request with Successful
  // Completion. The field holds 4096 as zero.
  function automatic logic [11:0] request_byte_count(beat_t b);
    int length;
    length = tlp_length(b);
    if (tlp_memory_read(b)) begin
      if (length == 1)
        return 12'(highest_enabled(first_be(b)) - lowest_enabled(first_be(b)) + 1);
      return 12'(4 * length - lowest_enabled(first_be(b)) - (3 - highest_enabled(last_be(b))));
    end
    if (tlp_type(b) == TYPE_CAS)
      return 12'(2 * length);
    if (tlp_atomic(b))
      return 12'(4 * length);
    return 12'd4;
  endfunction

  function automatic logic [6:0] request_lower_address(beat_t b);
    logic [63:0] address;
    if (!tlp_memory_read(b))
      return 7'd0;
    address = tlp_address(b);
    return {address[6:2], 2'(lowest_enabled(first_be(b)))};
  endfunction

  function automatic string request_text(beat_t b);
    string name;
    case (tlp_type(b))
      TYPE_MEM: name = "MRd";
      TYPE_MEM_LOCKED: name = "MRdLk";
      TYPE_IO: name = tlp_has_data(b) ? "IOWr" : "IORd";
      TYPE_CFG0: name = tlp_has_data(b) ? "CfgWr0" : "CfgRd0";
      TYPE_CFG1: name = tlp_has_data(b) ? "CfgWr1" : "CfgRd1";
      TYPE_FETCH_ADD: name = "FetchAdd";
      TYPE_SWAP: name = "Swap";
      TYPE_CAS: name = "CAS";
      default: name = $sformatf("type %05b", tlp_type(b));
    endcase
    if (tlp_memory_read(b))
      return $sformatf("%s length %0d, BE %04b/%04b, address %0h", name, tlp_length(b), first_be(b), last_be(b),
                       tlp_address(b));
    if (tlp_atomic(b))
      return $sformatf("%s length %0d", name, tlp_length(b));
    if (tlp_type(b) == TYPE_CFG0 || tlp_type(b) == TYPE_CFG1)
      return $sformatf("%s bus %02h device %0d function %0d", name, b[95:88], b[87:83], b[82:80]);
    return name;
  endfunction

  function automatic string class_name(int klass);
    case (klass)
      POSTED: return "P";
      NONPOSTED: return "NP";
      default: return "CPL";
    endcase
  endfunction

  function automatic logic [31:0] dword0(logic [2:0] fmt, logic [4:0] kind, bit ro, int length);
    logic [9:0] field;
    field = length[9:0];
    return {fmt, kind, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, ro, 1'b0, 2'b00, field};
  endfunction

  // Config payload DW as it appears in the stream: register byte 0 (bits 7:0) is payload byte 0,
  // which the stream carries in bits 31:24 of the DW.
  function automatic logic [31:0] config_payload(logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [31:0] payload_word(logic [31:0] signature, int index);
    if (index == 0)
      return signature;
    return signature * 32'h9E3779B1 + index * 32'h85EBCA6B + 32'h1234567;
  endfunction

  // TLP
  class tlp_item;
    beat_t beats[$];
    beat_t masks[$];
    int ingress;
    int egress;
    int seq;
    int rx_cycle;
    int tx_cycle;
    int rx_end_cycle;
    int beats_in;
    bit delivered;
    bit accepted;
    tlp_item source;
    tlp_item response;
    string note;

    function new();
      ingress = -1;
      egress = -1;
      seq = -1;
      rx_cycle = -1;
      tx_cycle = -1;
      rx_end_cycle = -1;
      beats_in = 0;
      delivered = 0;
      accepted = 0;
      source = null;
      response = null;
      note = "";
    endfunction

    function beat_t head();
      return beats[0];
    endfunction

    function int klass();
      return tlp_class(beats[0]);
    endfunction

    function int data_credits();
      return tlp_data_credits(beats[0]);
    endfunction

    function void add_payload(logic [31:0] signature, int length);
      int count;
      beat_t beat;
      count = (length + 3) / 4;
      for (int k = 0; k < count; k++) begin
        beat = '0;
        for (int w = 0; w < 4; w++)
          if (4 * k + w < length)
            beat[32 * w +: 32] = payload_word(signature, 4 * k + w);
        beats.push_back(beat);
      end
    endfunction

    function void exact_masks();
      int length;
      int used;
      masks.delete();
      length = tlp_has_data(beats[0]) ? tlp_length(beats[0]) : 0;
      masks.push_back('1);
      for (int k = 1; k < beats.size(); k++) begin
        used = length - 4 * (k - 1);
        masks.push_back(used >= 4 ? '1 : beat_t'((128'd1 << (32 * used)) - 1));
      end
    endfunction

    function tlp_item copy();
      tlp_item other;
      other = new();
      other.beats = beats;
      other.masks = masks;
      other.ingress = ingress;
      other.egress = egress;
      other.seq = seq;
      other.rx_cycle = rx_cycle;
      other.note = note;
      return other;
    endfunction

    function bit same_as(tlp_item got);
      if (got.beats.size() != beats.size())
        return 0;
      for (int k = 0; k < beats.size(); k++)
        if (((got.beats[k] ^ beats[k]) & masks[k]) != '0)
          return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("%s %0d-beat %032h", class_name(klass()), beats.size(), beats[0]);
    endfunction
  endclass

  // Queues sit in objects and change only through methods. Verilator 5.046 loses all but the last
  // push_back when a function reaches a queue through an array index.
  class tlp_queue;
    tlp_item items[$];

    function void push(tlp_item item);
      items.push_back(item);
    endfunction

    function void push_front(tlp_item item);
      items.push_front(item);
    endfunction

    function tlp_item pop();
      return items.pop_front();
    endfunction

    function tlp_item at(int n);
      return items[n];
    endfunction

    function void remove(int n);
      items.delete(n);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  typedef struct {
    int due;
    int klass;
    int header;
    int data;
  } credit_t;

  class credit_queue;
    credit_t items[$];

    function void push(credit_t beat);
      items.push_back(beat);
    endfunction

    function credit_t pop();
      return items.pop_front();
    endfunction

    function int first_due();
      return items.size() == 0 ? (1 << 30) : items[0].due;
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // TLP BUILDERS
  function automatic tlp_item make_memory(logic [15:0] requester, logic [7:0] tag, bit write,
                                          logic [63:0] address, int length, bit ro,
                                          logic [31:0] signature);
    tlp_item item;
    logic [2:0] fmt;
    logic [3:0] last_be;
    bit wide;
    item = new();
    wide = address[63:32] != 32'h0;
    fmt = {1'b0, write, wide};
    last_be = length > 1 ? 4'hF : 4'h0;
    item.beats.push_back({wide ? {address[31:2], 2'b00} : 32'h0,
                          wide ? address[63:32] : {address[31:2], 2'b00},
                          requester, tag, last_be, 4'hF,
                          dword0(fmt, TYPE_MEM, ro, length)});
    if (write)
      item.add_payload(signature, length);
    item.exact_masks();
    return item;
  endfunction

  function automatic tlp_item make_completion(logic [15:0] completer, logic [15:0] requester,
                                              logic [7:0] tag, int length, bit ro,
                                              logic [31:0] signature);
    tlp_item item;
    logic [11:0] count;
    item = new();
    count = length == 0 ? 12'd4 : 12'(4 * length);
    item.beats.push_back({32'h0, requester, tag, 8'h00, completer, 3'b000, 1'b0, count,
                          dword0(length == 0 ? 3'b000 : 3'b010, TYPE_CPL, ro, length)});
    if (length != 0)
      item.add_payload(signature, length);
    item.exact_masks();
    return item;
  endfunction

  function automatic tlp_item make_config(logic [15:0] requester, logic [7:0] tag, bit type1,
                                          bit write, logic [7:0] bus, logic [4:0] device,
                                          logic [2:0] function_number, logic [11:0] offset,
                                          logic [31:0] value);
    tlp_item item;
    item = new();
    item.beats.push_back({32'h0, bus, device, function_number, 4'h0, offset[11:8], offset[7:2], 2'b00,
                          requester, tag, 4'h0, 4'hF,
                          dword0(write ? 3'b010 : 3'b000, type1 ? TYPE_CFG1 : TYPE_CFG0, 1'b0, 1)});
    if (write)
      item.beats.push_back({96'h0, config_payload(value)});
    item.exact_masks();
    return item;
  endfunction

  function automatic tlp_item make_message(logic [15:0] requester, logic [7:0] tag, logic [4:0] kind,
                                           logic [15:0] target, int length, logic [31:0] signature);
    tlp_item item;
    item = new();
    item.beats.push_back({signature, target, 16'h1AF4, requester, tag, 8'h7F,
                          dword0(length == 0 ? 3'b001 : 3'b011, kind, 1'b0, length)});
    if (length != 0)
      item.add_payload(signature, length);
    item.exact_masks();
    return item;
  endfunction

  function automatic tlp_item make_io(logic [15:0] requester, logic [7:0] tag, bit write,
                                      logic [31:0] address, logic [31:0] value);
    tlp_item item;
    item = new();
    item.beats.push_back({32'h0, address[31:2], 2'b00, requester, tag, 4'h0, 4'hF,
                          dword0(write ? 3'b010 : 3'b000, TYPE_IO, 1'b0, 1)});
    if (write)
      item.beats.push_back({96'h0, value});
    item.exact_masks();
    return item;
  endfunction

  // SWITCH MODEL
  typedef enum int {ROUTE_FORWARD, ROUTE_LOCAL, ROUTE_UNSUPPORTED, ROUTE_DROP} route_kind_t;

  class switch_model;
    logic [7:0] primary_bus[NUM_PORTS];
    logic [7:0] secondary_bus[NUM_PORTS];
    logic [7:0] subordinate_bus[NUM_PORTS];
    logic [11:0] memory_base[NUM_PORTS];
    logic [11:0] memory_limit[NUM_PORTS];
    logic [43:0] prefetch_base[NUM_PORTS];
    logic [43:0] prefetch_limit[NUM_PORTS];
    logic [15:0] command[NUM_PORTS];
    logic [15:0] captured_id[NUM_PORTS];          // bus and device of the last configuration write completed
    logic [3:0] owner;
    logic [2:0] alpha;
    logic [7:0] np_pool[NUM_PORTS];
    logic [7:0] cpl_pool[NUM_PORTS];
    int drops[NUM_PORTS];
    route_kind_t last_kind;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        primary_bus[p] = 0;
        secondary_bus[p] = 0;
        subordinate_bus[p] = 0;
        memory_base[p] = 12'hFFF;
        memory_limit[p] = 12'h000;
        prefetch_base[p] = '1;
        prefetch_limit[p] = '0;
        command[p] = 0;
        captured_id[p] = 0;
        np_pool[p] = 6;
        cpl_pool[p] = 24;
        drops[p] = 0;
      end
      owner = 4'b1100;
      alpha = 3'd2;
      last_kind = ROUTE_DROP;
    endfunction

    static function bit is_drive(int port);
      return port == 1 || port == 2 || port == 4 || port == 5;
    endfunction

    static function int drive_index(int port);
      case (port)
        1: return 0;
        2: return 1;
        4: return 2;
        default: return 3;
      endcase
    endfunction

    function int host_of(int port);
      if (!is_drive(port))
        return port;
      return owner[drive_index(port)] ? 3 : 0;
    endfunction

    function logic [15:0] completer_id(int port);
      return captured_id[port];
    endfunction

    function bit in_windows(int port, logic [63:0] address);
      if (address[63:32] == 0 && memory_base[port] <= address[31:20] && address[31:20] <= memory_limit[port])
        return 1;
      return prefetch_base[port] <= address[63:20] && address[63:20] <= prefetch_limit[port];
    endfunction

    function bit in_buses(int port, logic [7:0] bus);
      return secondary_bus[port] <= bus && bus <= subordinate_bus[port];
    endfunction

    // Drive of the ingress port's virtual switch that claims the TLP, or -1. The lowest port wins.
    function int find_drive(int ingress, beat_t head);
      int host;
      host = host_of(ingress);
      for (int port = 1; port < NUM_PORTS; port++) begin
        if (!is_drive(port) || port == ingress || host_of(port) != host)
          continue;
        if (tlp_address_routed(head) && in_windows(port, tlp_address(head)))
          return port;
        if (!tlp_address_routed(head) && in_buses(port, head[95:88]))
          return port;
      end
      return -1;
    endfunction

    // CONFIG REGISTERS
    function logic [31:0] register_read(int bridge, logic [11:0] offset);
      bit upstream;
      upstream = !is_drive(bridge);
      case (offset)
        12'h004: return {16'h0, command[bridge] & 16'h0006};
        12'h008: return 32'h0604_0000;
        12'h00C: return 32'h0001_0000;
        12'h018: return {8'h0, subordinate_bus[bridge], secondary_bus[bridge], primary_bus[bridge]};
        12'h020: return {memory_limit[bridge], 4'h0, memory_base[bridge], 4'h0};
        12'h024: return {prefetch_limit[bridge][11:0], 4'h1, prefetch_base[bridge][11:0], 4'h1};
        12'h028: return prefetch_base[bridge][43:12];
        12'h02C: return prefetch_limit[bridge][43:12];
        12'h100: return upstream ? {28'h0, owner} : 32'h0;
        12'h104: return upstream ? {29'h0, alpha} : 32'h0;
        default: begin
          if (upstream && offset >= 12'h108 && offset < 12'h120)
            return {16'h0, cpl_pool[(offset - 12'h108) / 4], np_pool[(offset - 12'h108) / 4]};
          if (upstream && offset >= 12'h120 && offset < 12'h138)
            return drops[(offset - 12'h120) / 4] > 32'hFFFF ? 32'hFFFF : drops[(offset - 12'h120) / 4];
          return 32'h0;
        end
      endcase
    endfunction

    function void register_write(int bridge, logic [11:0] offset, logic [31:0] value);
      bit upstream;
      upstream = !is_drive(bridge);
      case (offset)
        12'h004: command[bridge] = value[15:0];
        12'h018: begin
          primary_bus[bridge] = value[7:0];
          secondary_bus[bridge] = value[15:8];
          subordinate_bus[bridge] = value[23:16];
        end
        12'h020: begin
          memory_base[bridge] = value[15:4];
          memory_limit[bridge] = value[31:20];
        end
        12'h024: begin
          prefetch_base[bridge][11:0] = value[15:4];
          prefetch_limit[bridge][11:0] = value[31:20];
        end
        12'h028: prefetch_base[bridge][43:12] = value;
        12'h02C: prefetch_limit[bridge][43:12] = value;
        12'h100: if (upstream) owner = value[3:0];
        12'h104: if (upstream && value[2:0] <= 3'd4) alpha = value[2:0];
        default: begin
          if (upstream && offset >= 12'h108 && offset < 12'h120) begin
            np_pool[(offset - 12'h108) / 4] = value[7:0];
            cpl_pool[(offset - 12'h108) / 4] = value[15:8];
          end
        end
      endcase
    endfunction

    // Generated completions copy TC, T9, T8 and the attributes, and zero every unused DW.
    static function tlp_item generated(logic [15:0] completer, beat_t head, logic [2:0] status,
                                       bit with_data, logic [31:0] value);
      tlp_item item;
      logic [31:0] first;
      item = make_completion(completer, head[63:48], head[47:40], with_data ? 1 : 0, 0, 0);
      first = item.beats[0][31:0];
      first[23:19] = head[23:19];
      first[18] = head[18];
      first[13:12] = head[13:12];
      item.beats[0][31:0] = first;
      item.beats[0][47:45] = status;
      if (with_data)
        item.beats[1] = {96'h0, config_payload(value)};
      item.masks.delete();
      foreach (item.beats[k])
        item.masks.push_back('1);
      return item;
    endfunction

    function tlp_item local_completion(int bridge, beat_t head, beat_t payload);
      tlp_item item;
      logic [11:0] offset;
      logic [31:0] enables;
      logic [31:0] value;
      bit write;
      enables = 0;
      offset = {head[75:72], head[71:66], 2'b00};
      write = tlp_has_data(head);
      if (write) begin
        // A write's own completion already carries the bus and device that it supplies.
        captured_id[bridge] = {head[95:88], head[87:83], 3'b000};
        item = generated(completer_id(bridge), head, 3'b000, 0, 0);
        for (int k = 0; k < 4; k++)
          if (head[32 + k])
            enables[8 * k +: 8] = 8'hFF;
        value = (register_read(bridge, offset) & ~enables) | (config_payload(payload[31:0]) & enables);
        register_write(bridge, offset, value);
      end else begin
        item = generated(completer_id(bridge), head, 3'b000, 1, register_read(bridge, offset));
      end
      return item;
    endfunction

    // The byte count and lower address are those of a Successful Completion, and a locked read
    // gets CplLk.
    function tlp_item unsupported(int bridge, beat_t head);
      tlp_item item;
      item = generated(completer_id(bridge), head, 3'b001, 0, 0);
      item.beats[0][43:32] = request_byte_count(head);
      item.beats[0][70:64] = request_lower_address(head);
      if (tlp_type(head) == TYPE_MEM_LOCKED)
        item.beats[0][28:24] = TYPE_CPL_LOCKED;
      return item;
    endfunction

    // ROUTING
    // Returns the expected TLP at its egress, or null for a drop.
    function tlp_item route(int ingress, tlp_item sent);
      tlp_item expected;
      beat_t head;
      beat_t payload;
      logic [4:0] kind;
      logic [7:0] bus;
      int host;
      int drive;
      head = sent.beats[0];
      payload = sent.beats.size() > 1 ? sent.beats[1] : '0;
      kind = tlp_type(head);
      host = host_of(ingress);
      bus = head[95:88];
      expected = null;
      drive = -1;
      if (tlp_address_routed(head) || tlp_id_routed(head) || kind == TYPE_CFG1)
        drive = find_drive(ingress, head);

      if (is_drive(ingress)) begin
        if (kind == TYPE_CFG0 || kind == TYPE_CFG1) begin
          expected = unsupported(ingress, head);
          expected.egress = ingress;
          last_kind = ROUTE_UNSUPPORTED;
        end else begin
          expected = sent.copy();
          expected.egress = drive >= 0 ? drive : host;
          last_kind = ROUTE_FORWARD;
        end
      end else if (kind == TYPE_CFG0) begin
        if (head[82:80] == 3'b000) begin
          expected = local_completion(ingress, head, payload);
          last_kind = ROUTE_LOCAL;
        end else begin
          expected = unsupported(ingress, head);
          last_kind = ROUTE_UNSUPPORTED;
        end
        expected.egress = ingress;
      end else if (kind == TYPE_CFG1 && bus == secondary_bus[ingress]) begin
        // A drive bridge named on the internal bus answers for itself, also with Unsupported Request.
        drive = int'(head[87:83]);
        if (is_drive(drive) && host_of(drive) == ingress && head[82:80] == 3'b000) begin
          expected = local_completion(drive, head, payload);
          last_kind = ROUTE_LOCAL;
        end else begin
          expected = unsupported(is_drive(drive) && host_of(drive) == ingress ? drive : ingress, head);
          last_kind = ROUTE_UNSUPPORTED;
        end
        expected.egress = ingress;
      end else if (drive >= 0 && kind == TYPE_CFG1 && bus == secondary_bus[drive] && head[87:83] != 5'd0) begin
        // Only device 0 sits on a drive's link, so its bridge answers every other device.
        expected = unsupported(drive, head);
        expected.egress = ingress;
        last_kind = ROUTE_UNSUPPORTED;
      end else if (drive >= 0) begin
        expected = sent.copy();
        expected.egress = drive;
        if (kind == TYPE_CFG1 && bus == secondary_bus[drive])
          expected.beats[0][24] = 1'b0;
        last_kind = ROUTE_FORWARD;
      end else if (tlp_class(head) == NONPOSTED) begin
        expected = unsupported(ingress, head);
        expected.egress = ingress;
        last_kind = ROUTE_UNSUPPORTED;
      end else begin
        drops[ingress]++;
        last_kind = ROUTE_DROP;
      end

      if (expected != null) begin
        expected.ingress = ingress;
        expected.seq = sent.seq;
        expected.rx_cycle = sent.rx_cycle;
        expected.source = sent;
        expected.note = sent.note;
      end
      return expected;
    endfunction
  endclass

endpackage
