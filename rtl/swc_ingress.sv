// Ingress of one switch port: rx edge register, header decode and routing, cell FIFO, credit release.
module swc_ingress
  import swc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         clk_root,             // ungated clock of the cell FIFO gates
  input  logic         cells_enable,         // shift-group enable of the cell FIFO
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  output logic         rx_ready,

  output logic         rel_valid,
  output logic [1:0]   rel_class,
  output logic [3:0]   rel_hdr,
  output logic [7:0]   rel_data,

  output logic         wcell_valid,
  output logic         wcell_first,
  output logic         wcell_last,
  output logic         wcell_two_beats,
  output logic [2:0]   wcell_egress,
  output logic [1:0]   wcell_class,
  output logic [4:0]   wcell_cells,
  output logic         wcell_replaced,
  output logic         wcell_replaced_data,
  output logic [255:0] wcell_data,
  input  logic         wcell_pop,

  output logic         adm_valid,
  output logic [2:0]   adm_egress,
  output logic [1:0]   adm_class,
  output logic [4:0]   adm_cells,
  output logic         adm_replaced,

  output logic         cfg_req_valid,
  output logic [127:0] cfg_req_hdr,
  output logic [31:0]  cfg_req_data,
  output logic [2:0]   cfg_req_bridge,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cfg_req_ready,                 // unused on drive ports
  input  logic         cfg_cpl_valid,
  input  logic [255:0] cfg_cpl_beats,
  input  logic         cfg_cpl_two_beats,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         drop_pulse,

  // Each ingress reads only the slices of its own virtual switch.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [77:0]  br_completer,         // bus and device of each bridge
  input  logic [47:0]  br_sec_bus,
  input  logic [47:0]  br_sub_bus,
  input  logic [71:0]  br_mem_base,
  input  logic [71:0]  br_mem_limit,
  input  logic [263:0] br_pref_base,
  input  logic [263:0] br_pref_limit,
  input  logic [3:0]   drive_owner,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [5:0]   free_valid,
  input  logic [17:0]  free_src,
  input  logic [11:0]  free_class,           // one cycle after free_valid
  input  logic [35:0]  free_data
);

  localparam bit HOST = (PORT == 0) || (PORT == 3);
  localparam bit OWNER_CODE = (PORT == 3);                 // drive_owner value naming this host
  localparam int DRIVE_INDEX = (PORT < 3) ? PORT - 1 : PORT - 2;
  localparam int SLOTS = 6;

  localparam logic [1:0] ACT_FORWARD = 2'd0;
  localparam logic [1:0] ACT_UR = 2'd1;
  localparam logic [1:0] ACT_CFG = 2'd2;
  localparam logic [1:0] ACT_DROP = 2'd3;

  // Lowest set bit of a drive hit vector, as a port number (drive bridges 0 to 3 are ports 1, 2, 4, 5).
  function automatic logic [2:0] lowest_drive(input logic [3:0] hits);
    logic [3:0] first;
    first = hits & ~(hits - 4'd1);
    return {first[2] | first[3], first[1], first[0] | first[3]};
  endfunction

  function automatic logic [3:0] lowest_onehot(input logic [3:0] hits);
    return hits & ~(hits - 4'd1);
  endfunction

  // Slot pointers are one-hot over the cells.
  function automatic logic [SLOTS-1:0] next_slot(input logic [SLOTS-1:0] slot);
    return {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // RX EDGE REGISTER
  logic         ready_q;
  logic         rx_q_valid;
  logic         rx_q_sop;
  logic         rx_q_eop;
  logic [127:0] rx_q_data;

  assign rx_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_q)
      rx_q_valid <= 1'b0;
    else
      rx_q_valid <= rx_valid && ready_q;
  end

  always_ff @(posedge clk) begin
    rx_q_sop <= rx_sop;
    rx_q_eop <= rx_eop;
    rx_q_data <= rx_data;
  end

  // BEAT POSITION
  logic next_odd;                 // next beat fills the second half of a cell
  logic prev_first;               // previous beat was in its TLP's first cell
  logic beat_odd;
  logic beat_first;

  assign beat_odd = !rx_q_sop && next_odd;
  assign beat_first = rx_q_sop || (beat_odd && prev_first);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      next_odd <= 1'b0;
      prev_first <= 1'b1;
    end else if (rx_q_valid) begin
      next_odd <= !rx_q_eop && !beat_odd;
      prev_first <= beat_first;
    end
  end

  // HEADER DECODE
  logic        four_dw;
  logic [4:0]  kind;
  logic [31:0] dw2;
  logic [11:0] dw3_top;
  logic        is_msg;
  logic        is_cpl;
  logic        addr_routed;
  logic        id_routed;
  logic        is_cfg0;
  logic        is_cfg1;
  logic [1:0]  tlp_class;
  logic [8:0]  credits;
  logic [7:0]  bus;
  logic [4:0]  device;
  logic [2:0]  func_number;

  assign four_dw = rx_q_data[29];
  assign kind = hdr_type(rx_q_data);
  assign dw2 = rx_q_data[95:64];
  assign dw3_top = rx_q_data[127:116];
  assign is_msg = kind[4:3] == 2'b10;
  assign is_cpl = kind[4:1] == 4'b0101;
  assign addr_routed = (kind[4:1] == 4'b0000) || (kind[4:2] == 3'b011 && kind[1:0] != 2'b11) || (is_msg && kind[2:0] == 3'b001);
  assign id_routed = is_cpl || (is_msg && kind[2:0] == 3'b010);
  assign is_cfg0 = kind == 5'b00100;
  assign is_cfg1 = kind == 5'b00101;
  assign credits = hdr_data_credits(rx_q_data);
  assign bus = dw2[31:24];
  assign device = dw2[23:19];
  assign func_number = dw2[18:16];

  // Locked completions share the completion queue, which the package function does not cover.
  assign tlp_class = is_cpl ? CLASS_CPL : hdr_class(rx_q_data);

  // VIRTUAL SWITCH MEMBERSHIP
  logic [3:0] in_switch;
  logic [2:0] owner_host;

  if (HOST) begin : g_host_switch
    assign in_switch = ~(drive_owner ^ {4{OWNER_CODE}});
    assign owner_host = 3'(PORT);
  end else begin : g_drive_switch
    logic my_owner;
    assign my_owner = drive_owner[DRIVE_INDEX];
    assign in_switch = ~(drive_owner ^ {4{my_owner}}) & ~(4'd1 << DRIVE_INDEX);
    assign owner_host = my_owner ? 3'd3 : 3'd0;
  end

  // WINDOW AND BUS COMPARES
  // a >= b, from the carry out of a - b, which a parallel prefix finds
  function automatic logic at_least(input logic [43:0] a, input logic [43:0] b);
    logic [43:0] generate_bits;
    logic [43:0] propagate_bits;
    generate_bits = a & ~b;
    propagate_bits = ~(a ^ b);
    for (int span = 1; span < 44; span = span * 2) begin
      for (int bit_index = 43; bit_index >= span; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
    end
    return generate_bits[43] | propagate_bits[43];
  endfunction

  logic [3:0] mem_hit;
  logic [3:0] pref_hit;
  logic [3:0] bus_hit;
  logic [3:0] sec_equal;
  logic [3:0] device_hit;

  // A 4 DW address above 4 GB is in no memory window.
  for (genvar k = 0; k < 4; k++) begin : g_drive
    localparam int P = (k < 2) ? k + 1 : k + 2;
    logic [11:0] mem_base;
    logic [11:0] mem_limit;
    logic [43:0] pref_base;
    logic [43:0] pref_limit;
    logic [7:0]  sec_bus;
    logic [7:0]  sub_bus;

    assign mem_base = br_mem_base[12*P +: 12];
    assign mem_limit = br_mem_limit[12*P +: 12];
    assign pref_base = br_pref_base[44*P +: 44];
    assign pref_limit = br_pref_limit[44*P +: 44];
    assign sec_bus = br_sec_bus[8*P +: 8];
    assign sub_bus = br_sub_bus[8*P +: 8];

    // Both header forms are compared and the form bit selects, which keeps it off the compares.
    logic mem_hit_short;
    logic mem_hit_long;
    logic pref_hit_short;
    logic pref_hit_long;

    assign mem_hit_short = at_least(44'(dw2[31:20]), 44'(mem_base)) && at_least(44'(mem_limit), 44'(dw2[31:20]));
    assign mem_hit_long = dw2 == 32'd0 && at_least(44'(dw3_top), 44'(mem_base)) && at_least(44'(mem_limit), 44'(dw3_top));
    assign pref_hit_short = at_least(44'(dw2[31:20]), pref_base) && at_least(pref_limit, 44'(dw2[31:20]));
    assign pref_hit_long = at_least({dw2, dw3_top}, pref_base) && at_least(pref_limit, {dw2, dw3_top});
    assign mem_hit[k] = four_dw ? mem_hit_long : mem_hit_short;
    assign pref_hit[k] = four_dw ? pref_hit_long : pref_hit_short;
    assign bus_hit[k] = (bus >= sec_bus) && (bus <= sub_bus);
    assign sec_equal[k] = bus == sec_bus;
    assign device_hit[k] = device == 5'(P);
  end

  logic own_sec_bus;

  assign own_sec_bus = bus == br_sec_bus[8*PORT +: 8];

  // ANSWERING BRIDGE
  // A Type 1 request to the internal bus is answered by the drive bridge that it names, and one to
  // a drive's secondary bus by that drive's bridge. Every other request that this port answers
  // carries the numbers of the port's own bridge.
  logic [12:0] answer_completer;

  if (HOST) begin : g_host_answer
    logic [3:0] answer_drive;

    always_comb begin
      answer_drive = 4'd0;
      if (is_cfg1)
        answer_drive = own_sec_bus ? (in_switch & device_hit) : (lowest_onehot(in_switch & bus_hit) & sec_equal);
      answer_completer = (answer_drive == 4'd0) ? br_completer[13*PORT +: 13] : 13'd0;
      for (int k = 0; k < 4; k++)
        answer_completer = answer_completer | ({13{answer_drive[k]}} & br_completer[13*((k < 2) ? k + 1 : k + 2) +: 13]);
    end
  end else begin : g_drive_answer
    assign answer_completer = br_completer[13*PORT +: 13];
  end

  // UNSUPPORTED REQUEST FIELDS
  // A read gets the byte count and lower address of a Successful Completion, an AtomicOp its
  // operand size, any other request 4 and 0. They are registered with the header, so the
  // arithmetic stays off the FIFO write.
  logic        is_read;
  logic        is_locked_read;
  logic        is_fetch_swap;
  logic        is_cas;
  logic [9:0]  length;
  logic        length_one;
  logic [3:0]  first_enables;
  logic [3:0]  end_enables;
  logic [1:0]  first_skip;              // disabled bytes ahead of the first enabled one
  logic [1:0]  end_skip;                // disabled bytes after the last enabled one
  logic [11:0] read_bytes;
  logic [4:0]  address_low;             // address [6:2]
  logic [11:0] ur_byte_count;
  logic [6:0]  ur_lower_address;

  assign is_read = kind[4:1] == 4'b0000 && !hdr_has_data(rx_q_data);
  assign is_locked_read = kind == 5'b00001 && !hdr_has_data(rx_q_data);
  assign is_fetch_swap = kind[4:1] == 4'b0110;
  assign is_cas = kind == 5'b01110;
  assign length = hdr_length(rx_q_data);
  assign length_one = length == 10'd1;
  assign first_enables = rx_q_data[35:32];
  assign end_enables = length_one ? first_enables : rx_q_data[39:36];
  assign address_low = four_dw ? rx_q_data[102:98] : rx_q_data[70:66];

  // A one-DW read without enabled bytes counts one byte: 4 - 0 - 3.
  always_comb begin
    casez (first_enables)
      4'b???1: first_skip = 2'd0;
      4'b??10: first_skip = 2'd1;
      4'b?100: first_skip = 2'd2;
      4'b1000: first_skip = 2'd3;
      default: first_skip = 2'd0;
    endcase
    casez (end_enables)
      4'b1???: end_skip = 2'd0;
      4'b01??: end_skip = 2'd1;
      4'b001?: end_skip = 2'd2;
      default: end_skip = 2'd3;
    endcase
  end

  // Length 0 stands for 1,024 DW, and the 12-bit count wraps 4,096 bytes to 0 as the field requires.
  assign read_bytes = {length, 2'b00} - 12'(3'(first_skip) + 3'(end_skip));

  always_comb begin
    ur_byte_count = 12'd4;
    ur_lower_address = 7'd0;
    if (is_read) begin
      ur_byte_count = read_bytes;
      ur_lower_address = {address_low, first_skip};
    end else if (is_fetch_swap) begin
      ur_byte_count = {length, 2'b00};
    end else if (is_cas) begin
      ur_byte_count = {1'b0, length, 1'b0};
    end
  end

  // DECODE REGISTER
  logic         d_valid;
  logic         d_sop;
  logic         d_eop;
  logic         d_odd;
  logic         d_first;
  logic [127:0] d_data_n;                 // inverted
  logic [3:0]   d_addr_hit;
  logic [3:0]   d_id_hit;
  logic         d_addr_any;
  logic         d_id_any;
  logic         d_device_any;
  logic [3:0]   d_convert_hit;
  logic [3:0]   d_refuse_hit;
  logic [3:0]   d_device_hit;
  logic         d_addr_routed;
  logic         d_id_routed;
  logic         d_cfg0;
  logic         d_cfg1;
  logic         d_own_sec;
  logic         d_func0;
  logic [1:0]   d_class;
  logic [8:0]   d_credits;
  logic [4:0]   d_cells;
  logic [2:0]   d_owner_host;
  logic [12:0]  d_completer;
  logic         d_locked;
  logic [11:0]  d_byte_count;
  logic [6:0]   d_lower_address;

  always_ff @(posedge clk) begin
    if (!rst_q)
      d_valid <= 1'b0;
    else
      d_valid <= rx_q_valid;
  end

  always_ff @(posedge clk) begin
    d_sop <= rx_q_sop;
    d_eop <= rx_q_eop;
    d_odd <= beat_odd;
    d_first <= beat_first;
    d_data_n <= ~rx_q_data;
    d_addr_hit <= in_switch & (mem_hit | pref_hit);
    d_id_hit <= in_switch & bus_hit;
    d_addr_any <= |(in_switch & (mem_hit | pref_hit));
    d_id_any <= |(in_switch & bus_hit);
    d_device_any <= |(in_switch & device_hit);
    d_convert_hit <= sec_equal & {4{device == 5'd0}};
    d_refuse_hit <= sec_equal & {4{device != 5'd0}};
    d_device_hit <= in_switch & device_hit;
    d_addr_routed <= addr_routed;
    d_id_routed <= id_routed;
    d_cfg0 <= is_cfg0;
    d_cfg1 <= is_cfg1;
    d_own_sec <= own_sec_bus;
    d_func0 <= func_number == 3'd0;
    d_class <= tlp_class;
    d_credits <= credits;
    d_cells <= 5'((credits >> 1) + 9'd1);
    d_owner_host <= owner_host;
    d_completer <= answer_completer;
    d_locked <= is_locked_read;
    d_byte_count <= ur_byte_count;
    d_lower_address <= ur_lower_address;
  end

  // The beat and the cell slots are held inverted. The scan flop has only an inverted output, and
  // in this polarity synthesis needs no inverter between the slots and the write crossbar.
  logic [127:0] d_data;

  assign d_data = ~d_data_n;

  // ROUTE
  logic [1:0] route_action;
  logic [2:0] route_egress;
  logic [2:0] route_bridge;
  logic       route_convert;

  always_comb begin
    logic unmatched;
    unmatched = 1'b0;
    route_action = ACT_FORWARD;
    route_egress = d_owner_host;
    route_bridge = 3'(PORT);
    route_convert = 1'b0;

    if (HOST) begin
      if (d_addr_routed) begin
        if (d_addr_any)
          route_egress = lowest_drive(d_addr_hit);
        else
          unmatched = 1'b1;
      end else if (d_id_routed) begin
        if (d_id_any)
          route_egress = lowest_drive(d_id_hit);
        else
          unmatched = 1'b1;
      end else if (d_cfg0) begin
        route_action = d_func0 ? ACT_CFG : ACT_UR;
      end else if (d_cfg1) begin
        if (d_own_sec) begin
          route_action = (d_device_any && d_func0) ? ACT_CFG : ACT_UR;
          route_bridge = lowest_drive(d_device_hit);
        end else if (d_id_any) begin
          route_egress = lowest_drive(d_id_hit);
          route_convert = |(lowest_onehot(d_id_hit) & d_convert_hit);
          if (|(lowest_onehot(d_id_hit) & d_refuse_hit))
            route_action = ACT_UR;
        end else begin
          route_action = ACT_UR;
        end
      end else begin
        unmatched = 1'b1;
      end

      if (unmatched)
        route_action = (d_class == CLASS_NP) ? ACT_UR : ACT_DROP;
    end else begin
      if (d_cfg0 || d_cfg1)
        route_action = ACT_UR;
      else if (d_addr_routed && d_addr_any)
        route_egress = lowest_drive(d_addr_hit);
      else if (d_id_routed && d_id_any)
        route_egress = lowest_drive(d_id_hit);
    end
  end

  // Route of the TLP whose later beats are passing through the decode register.
  logic [1:0] tlp_action;
  logic [2:0] tlp_egress;
  logic [1:0] tlp_class_q;
  logic [4:0] tlp_cells;
  logic [8:0] tlp_credits;
  logic [2:0] tlp_bridge;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tlp_action <= ACT_DROP;
    end else if (d_valid && d_sop) begin
      tlp_action <= route_action;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && d_sop) begin
      tlp_egress <= route_egress;
      tlp_class_q <= d_class;
      tlp_cells <= d_cells;
      tlp_credits <= d_credits;
      tlp_bridge <= route_bridge;
    end
  end

  logic [1:0] cur_action;
  logic [2:0] cur_egress;
  logic [1:0] cur_class;
  logic [4:0] cur_cells;
  logic [8:0] cur_credits;
  logic [2:0] cur_bridge;

  assign cur_action = d_sop ? route_action : tlp_action;
  assign cur_egress = d_sop ? route_egress : tlp_egress;
  assign cur_class = d_sop ? d_class : tlp_class_q;
  assign cur_cells = d_sop ? d_cells : tlp_cells;
  assign cur_credits = d_sop ? d_credits : tlp_credits;
  assign cur_bridge = d_sop ? route_bridge : tlp_bridge;

  // BEAT DISPOSAL
  // Beat 0 is always written to the fill slot, before its route is known, which keeps the route
  // out of the clock gate enables. A dropped TLP leaves that slot free for the next one.
  logic keep_beat;
  logic cell_done;
  logic cell_pending;
  logic discard_claim;
  logic ur_write;

  assign keep_beat = d_valid && (d_sop || tlp_action == ACT_FORWARD || (tlp_action == ACT_CFG && d_first));
  assign ur_write = d_valid && d_sop && route_action == ACT_UR;

  always_comb begin
    cell_done = 1'b0;
    cell_pending = 1'b0;
    case (cur_action)
      ACT_FORWARD: cell_done = d_valid && (d_odd || d_eop);
      ACT_UR: cell_done = d_valid && d_sop;
      ACT_CFG: cell_pending = d_valid && d_first && (d_odd || d_eop);
      default: ;
    endcase
  end

  assign discard_claim = d_valid && !d_odd && (d_sop ? route_action == ACT_DROP : tlp_action != ACT_FORWARD);

  // OWN CREDIT RELEASE
  // Dropped TLPs release everything at their last beat. A replaced request is released through its
  // completion, which carries one data credit at most, so any data credits beyond one go here.
  logic       own_valid;
  logic       own_hdr;
  logic [8:0] own_data;
  logic [1:0] own_class;

  always_comb begin
    own_valid = 1'b0;
    own_hdr = 1'b0;
    own_data = 9'd0;
    own_class = cur_class;
    if (d_valid && d_eop && cur_action != ACT_FORWARD) begin
      if (cur_action == ACT_DROP) begin
        own_valid = 1'b1;
        own_hdr = 1'b1;
        own_data = cur_credits;
      end else begin
        own_valid = cur_credits > 9'd1;
        own_class = CLASS_NP;
        own_data = cur_credits - 9'd1;
      end
    end
  end

  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_q)
      drop_q <= 1'b0;
    else
      drop_q <= d_valid && d_sop && route_action == ACT_DROP;
  end

  assign drop_pulse = drop_q;

  // CELL FIFO STATE
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] fill;
  logic [SLOTS-1:0] head;
  logic [2:0]       used;            // slots claimed by beats past the rx pins

  logic             slot_first [SLOTS];
  logic             slot_last [SLOTS];
  logic             slot_two_beats [SLOTS];
  logic [2:0]       slot_egress [SLOTS];
  logic [1:0]       slot_class [SLOTS];
  logic [4:0]       slot_cells [SLOTS];
  logic             slot_replaced [SLOTS];
  logic             slot_replaced_data [SLOTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       slot_bridge [SLOTS];       // host ports only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]     slot_low [SLOTS];
  logic [127:0]     slot_high [SLOTS];

  logic             pop;
  logic             cpl_write;
  logic [SLOTS-1:0] pend_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             any_pending;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pop = wcell_pop;
  assign any_pending = |slot_pending;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill <= SLOTS'(1);
      head <= SLOTS'(1);
    end else begin
      if (cell_done || cell_pending)
        fill <= next_slot(fill);
      if (pop)
        head <= next_slot(head);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_state
    logic fill_here;
    logic cpl_here;

    assign fill_here = fill[i];
    assign cpl_here = cpl_write && pend_slot[i];

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        slot_valid[i] <= 1'b0;
        slot_pending[i] <= 1'b0;
      end else begin
        if ((cell_done && fill_here) || cpl_here)
          slot_valid[i] <= 1'b1;
        else if (pop && head[i])
          slot_valid[i] <= 1'b0;
        if (cell_pending && fill_here)
          slot_pending[i] <= 1'b1;
        else if (cpl_here)
          slot_pending[i] <= 1'b0;
      end
    end

    // Control fields load with the slot data, on every kept beat, and the beat that finishes the
    // cell leaves its values. A discarded beat must not load them: a replaced request has moved the
    // fill pointer at its header, onto the FIFO head when the FIFO is full.
    always_ff @(posedge clk) begin
      if (keep_beat && fill_here) begin
        slot_first[i] <= d_first;
        slot_last[i] <= d_eop || cur_action != ACT_FORWARD;
        slot_two_beats[i] <= d_odd && cur_action == ACT_FORWARD;
        slot_egress[i] <= (cur_action == ACT_FORWARD) ? cur_egress : 3'(PORT);
        slot_class[i] <= (cur_action == ACT_FORWARD) ? cur_class : CLASS_CPL;
        slot_cells[i] <= (cur_action == ACT_FORWARD) ? cur_cells : 5'd1;
        slot_replaced[i] <= cur_action != ACT_FORWARD;
        slot_replaced_data[i] <= cur_action != ACT_FORWARD && cur_credits != 9'd0;
        slot_bridge[i] <= cur_bridge;
      end else if (cpl_here) begin
        slot_two_beats[i] <= cfg_cpl_two_beats;
      end
    end
  end

  // ADMISSION REQUEST
  // A first cell asks for admission in its first cycle in the FIFO, with the fields its slot takes.
  // A configuration request's slot asks while it waits for its completion.
  always_ff @(posedge clk) begin
    if (!rst_q)
      adm_valid <= 1'b0;
    else
      adm_valid <= (cell_done || cell_pending) && d_first;
  end

  always_ff @(posedge clk) begin
    adm_egress <= (cur_action == ACT_FORWARD) ? cur_egress : 3'(PORT);
    adm_class <= (cur_action == ACT_FORWARD) ? cur_class : CLASS_CPL;
    adm_cells <= (cur_action == ACT_FORWARD) ? cur_cells : 5'd1;
    adm_replaced <= cur_action != ACT_FORWARD;
  end

  // CELL DATA
  logic [127:0] ur_header;
  logic [127:0] low_in;
  logic [127:0] high_in;
  logic [127:0] beat_in;

  always_comb begin
    beat_in = d_data;
    if (d_sop && route_convert)
      beat_in[24] = 1'b0;
  end

  // Unsupported Request completion, CplLk for a locked read
  always_comb begin
    ur_header = 128'd0;
    ur_header[28:24] = d_locked ? 5'b01011 : 5'b01010;
    ur_header[23:18] = d_data[23:18];
    ur_header[13:12] = d_data[13:12];
    ur_header[63:48] = {d_completer, 3'd0};
    ur_header[47:45] = 3'b001;
    ur_header[43:32] = d_byte_count;
    ur_header[95:72] = d_data[63:40];
    ur_header[70:64] = d_lower_address;
  end

  always_comb begin
    if (cpl_write)
      low_in = cfg_cpl_beats[127:0];
    else if (ur_write)
      low_in = ur_header;
    else
      low_in = beat_in;
  end

  assign high_in = cpl_write ? cfg_cpl_beats[255:128] : d_data;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_data
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;

    assign low_enable = (keep_beat && !d_odd && fill[i]) || (cpl_write && pend_slot[i]);
    assign high_enable = (keep_beat && d_odd && fill[i]) || (cpl_write && pend_slot[i]);

    swc_clock_gate u_low_gate (
      .clk        (clk_root),
      .enable     (low_enable && cells_enable),
      .test_enable(test_mode && cells_enable),
      .gated_clk  (low_clk)
    );

    swc_clock_gate u_high_gate (
      .clk        (clk_root),
      .enable     (high_enable && cells_enable),
      .test_enable(test_mode && cells_enable),
      .gated_clk  (high_clk)
    );

    logic [127:0] low_n;
    logic [127:0] high_n;

    always_ff @(posedge low_clk) begin
      low_n <= ~low_in;
    end

    always_ff @(posedge high_clk) begin
      high_n <= ~high_in;
    end

    assign slot_low[i] = ~low_n;
    assign slot_high[i] = ~high_n;
  end

  // FIFO HEAD
  always_comb begin
    wcell_valid = |(slot_valid & head);
    wcell_first = 1'b0;
    wcell_last = 1'b0;
    wcell_two_beats = 1'b0;
    wcell_egress = 3'd0;
    wcell_class = 2'd0;
    wcell_cells = 5'd0;
    wcell_replaced = 1'b0;
    wcell_replaced_data = 1'b0;
    wcell_data = 256'd0;
    for (int i = 0; i < SLOTS; i++) begin
      wcell_first = wcell_first | (head[i] & slot_first[i]);
      wcell_last = wcell_last | (head[i] & slot_last[i]);
      wcell_two_beats = wcell_two_beats | (head[i] & slot_two_beats[i]);
      wcell_egress = wcell_egress | ({3{head[i]}} & slot_egress[i]);
      wcell_class = wcell_class | ({2{head[i]}} & slot_class[i]);
      wcell_cells = wcell_cells | ({5{head[i]}} & slot_cells[i]);
      wcell_replaced = wcell_replaced | (head[i] & slot_replaced[i]);
      wcell_replaced_data = wcell_replaced_data | (head[i] & slot_replaced_data[i]);
      wcell_data = wcell_data | ({256{head[i]}} & {slot_high[i], slot_low[i]});
    end
  end

  // CONFIGURATION REQUESTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic hold_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic hold_next;

  if (HOST) begin : g_config
    logic cfg_tlp_q;
    logic rx_is_cfg;
    logic hold_set;
    logic pin_cfg_tlp_q;
    logic pin_is_cfg;
    logic pin_hold;
    logic sent_q;

    // Oldest pending slot, counted from the head.
    always_comb begin
      logic [SLOTS-1:0] probe;
      logic             found;
      probe = head;
      found = 1'b0;
      pend_slot = head;
      for (int k = 0; k < SLOTS; k++) begin
        if (!found && |(slot_pending & probe)) begin
          pend_slot = probe;
          found = 1'b1;
        end
        probe = next_slot(probe);
      end
    end

    always_comb begin
      cfg_req_hdr = 128'd0;
      cfg_req_data = 32'd0;
      cfg_req_bridge = 3'd0;
      for (int i = 0; i < SLOTS; i++) begin
        cfg_req_hdr = cfg_req_hdr | ({128{pend_slot[i]}} & slot_low[i]);
        cfg_req_data = cfg_req_data | ({32{pend_slot[i]}} & slot_high[i][31:0]);
        cfg_req_bridge = cfg_req_bridge | ({3{pend_slot[i]}} & slot_bridge[i]);
      end
    end

    assign cfg_req_valid = any_pending && !sent_q;
    assign cpl_write = cfg_cpl_valid;

    always_ff @(posedge clk) begin
      if (!rst_q)
        sent_q <= 1'b0;
      else if (cfg_cpl_valid)
        sent_q <= 1'b0;
      else if (cfg_req_valid && cfg_req_ready)
        sent_q <= 1'b1;
    end

    // A configuration request closes rx after its last beat until its completion is in the FIFO,
    // so the completion never meets a beat write in the same cycle, and the next TLP is decoded
    // with the bridge registers that the request wrote. rx_ready is registered, so the request's
    // last beat must close it while still at the pins: judged from the edge register, rx would
    // take one more beat.
    assign pin_is_cfg = rx_sop ? (hdr_type(rx_data) inside {5'b00100, 5'b00101}) : pin_cfg_tlp_q;
    assign pin_hold = rx_valid && ready_q && rx_eop && pin_is_cfg;
    assign rx_is_cfg = rx_q_sop ? (is_cfg0 || is_cfg1) : cfg_tlp_q;
    assign hold_set = pin_hold || (rx_q_valid && rx_q_eop && rx_is_cfg);
    assign hold_next = hold_set || (hold_q && !(!rx_q_valid && !d_valid && !any_pending));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        cfg_tlp_q <= 1'b0;
        pin_cfg_tlp_q <= 1'b0;
        hold_q <= 1'b0;
      end else begin
        if (rx_q_valid && rx_q_sop)
          cfg_tlp_q <= is_cfg0 || is_cfg1;
        if (rx_valid && ready_q && rx_sop)
          pin_cfg_tlp_q <= pin_is_cfg;
        hold_q <= hold_next;
      end
    end
  end else begin : g_no_config
    assign pend_slot = '0;
    assign cfg_req_valid = 1'b0;
    assign cfg_req_hdr = 128'd0;
    assign cfg_req_data = 32'd0;
    assign cfg_req_bridge = 3'd0;
    assign cpl_write = 1'b0;
    assign hold_next = 1'b0;
    assign hold_q = 1'b0;
  end

  // RX READY
  // Room is counted in cells claimed by beats, one claim for each beat that starts a cell. Since
  // rx_ready is registered, the beat at the pins now and the one that may follow it are both
  // counted. The pins only select between two room flags, which keeps the rx inputs short.
  logic       claim;
  logic [2:0] used_next;
  logic       next_even;
  logic       room_one;
  logic       room_two;
  logic       pin_take;
  logic       pin_even;
  logic       pin_claim;
  logic       after_claim;
  logic       room;
  logic       ready_next;

  assign claim = rx_q_valid && !beat_odd;
  assign used_next = used + 3'(claim) - 3'(pop) - 3'(discard_claim);
  assign next_even = rx_q_valid ? (rx_q_eop || beat_odd) : !next_odd;
  assign room_one = used_next <= 3'(SLOTS - 1);
  assign room_two = used_next <= 3'(SLOTS - 2);

  assign pin_take = rx_valid && ready_q;
  assign pin_even = rx_sop || next_even;
  assign pin_claim = pin_take && pin_even;
  assign after_claim = pin_take ? (rx_eop || !pin_even) : next_even;
  assign room = (pin_claim && after_claim) ? room_two : ((pin_claim || after_claim) ? room_one : 1'b1);
  assign ready_next = rst_n && (!rst_q || (!hold_next && room));

  always_ff @(posedge clk) begin
    if (!rst_q)
      used <= 3'd0;
    else
      used <= used_next;
  end

  // rx_ready follows rst_n one edge early so that the edge register can take a beat in the
  // first cycle after reset.
  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // CREDIT RELEASE
  swc_ig_release #(
    .PORT(PORT)
  ) u_release (
    .clk       (clk),
    .rst_q     (rst_q),
    .own_valid (own_valid),
    .own_class (own_class),
    .own_hdr   (own_hdr),
    .own_data  (own_data),
    .free_valid(free_valid),
    .free_src  (free_src),
    .free_class(free_class),
    .free_data (free_data),
    .rel_valid (rel_valid),
    .rel_class (rel_class),
    .rel_hdr   (rel_hdr),
    .rel_data  (rel_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (!(pop && !wcell_valid));
      assert (used_next <= 3'(SLOTS));
      assert (!(cpl_write && keep_beat));
      assert (!((cell_done || cell_pending) && |((slot_valid | slot_pending) & fill)));
      assert (!(keep_beat && |((slot_valid | slot_pending) & fill)));
    end
  end

endmodule
