// Bridge registers of the six ports and the switch registers, with configuration access from the hosts.
module swc_bridge_cfg
  import swc_pkg::*;
#(
  parameter logic [15:0] VENDOR_ID = 16'h0000,
  parameter logic [15:0] DEVICE_ID = 16'h0000,
  parameter logic [7:0]  REVISION_ID = 8'h00
) (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]   cfg_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cfg_req_hdr,                 // only the fields of a configuration request are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  cfg_req_data,
  input  logic [5:0]   cfg_req_bridge,
  output logic [1:0]   cfg_req_ready,
  output logic [1:0]   cfg_cpl_valid,
  output logic [511:0] cfg_cpl_beats,
  output logic [1:0]   cfg_cpl_two_beats,

  input  logic [5:0]   drop_pulse,

  output logic [77:0]  br_completer,          // captured bus and device of each bridge
  output logic [47:0]  br_sec_bus,
  output logic [47:0]  br_sub_bus,
  output logic [71:0]  br_mem_base,
  output logic [71:0]  br_mem_limit,
  output logic [263:0] br_pref_base,
  output logic [263:0] br_pref_limit,
  output logic [3:0]   drive_owner,
  output logic [2:0]   alpha,
  output logic [47:0]  np_pool,
  output logic [47:0]  cpl_pool
);

  // Register index of each implemented doubleword (byte offset / 4).
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_COMMAND = 10'h001;
  localparam logic [9:0] REG_CLASS = 10'h002;
  localparam logic [9:0] REG_HEADER_TYPE = 10'h003;
  localparam logic [9:0] REG_BUS = 10'h006;
  localparam logic [9:0] REG_MEMORY = 10'h008;
  localparam logic [9:0] REG_PREF = 10'h009;
  localparam logic [9:0] REG_PREF_BASE_UPPER = 10'h00a;
  localparam logic [9:0] REG_PREF_LIMIT_UPPER = 10'h00b;
  localparam logic [9:0] REG_OWNER = 10'h040;
  localparam logic [9:0] REG_ALPHA = 10'h041;
  localparam logic [9:0] REG_POOL = 10'h042;
  localparam logic [9:0] REG_DROPS = 10'h048;

  // Payload doublewords carry byte 0 in bits 31:24, registers keep it in bits 7:0.
  function automatic logic [31:0] swap_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // REQUEST ARBITRATION
  logic [1:0] grant;
  logic       turn_q;                 // host ingress served first when both ask

  assign grant[0] = rst_q && cfg_req_valid[0] && (!cfg_req_valid[1] || !turn_q);
  assign grant[1] = rst_q && cfg_req_valid[1] && (!cfg_req_valid[0] || turn_q);
  assign cfg_req_ready = grant;

  always_ff @(posedge clk) begin
    if (!rst_q)
      turn_q <= 1'b0;
    else if (grant[0])
      turn_q <= 1'b1;
    else if (grant[1])
      turn_q <= 1'b0;
  end

  // REQUEST REGISTER
  logic        req_valid;
  logic        req_host;
  logic [7:0]  req_attributes;       // DW0 bits 23:18 and 13:12
  logic [23:0] req_requester;        // requester ID and tag
  logic [3:0]  req_enables;
  logic [9:0]  req_index;            // extended register and register number
  logic        req_write;
  logic [31:0] req_data;
  logic [2:0]  req_bridge;
  logic [12:0] req_bus_device;

  always_ff @(posedge clk) begin
    if (!rst_q)
      req_valid <= 1'b0;
    else
      req_valid <= |grant;
  end

  always_ff @(posedge clk) begin
    req_host <= grant[1];
    req_write <= grant[1] ? cfg_req_hdr[128 + 30] : cfg_req_hdr[30];
    req_attributes <= grant[1] ? {cfg_req_hdr[128 + 18 +: 6], cfg_req_hdr[128 + 12 +: 2]} : {cfg_req_hdr[18 +: 6], cfg_req_hdr[12 +: 2]};
    req_requester <= grant[1] ? cfg_req_hdr[128 + 40 +: 24] : cfg_req_hdr[40 +: 24];
    req_enables <= grant[1] ? cfg_req_hdr[128 + 32 +: 4] : cfg_req_hdr[32 +: 4];
    req_index <= grant[1] ? cfg_req_hdr[128 + 66 +: 10] : cfg_req_hdr[66 +: 10];
    req_data <= grant[1] ? cfg_req_data[32 +: 32] : cfg_req_data[0 +: 32];
    req_bridge <= grant[1] ? cfg_req_bridge[3 +: 3] : cfg_req_bridge[0 +: 3];
    req_bus_device <= grant[1] ? cfg_req_hdr[128 + 83 +: 13] : cfg_req_hdr[83 +: 13];
  end

  logic req_upstream;

  assign req_upstream = req_bridge == 3'd0 || req_bridge == 3'd3;

  // BRIDGE REGISTERS
  logic [1:0]  command_q [NUM_PORTS];   // command bits 2:1
  logic [7:0]  pri_q [NUM_PORTS];
  logic [7:0]  sec_q [NUM_PORTS];
  logic [7:0]  sub_q [NUM_PORTS];
  logic [11:0] mem_base_q [NUM_PORTS];
  logic [11:0] mem_limit_q [NUM_PORTS];
  logic [43:0] pref_base_q [NUM_PORTS];
  logic [43:0] pref_limit_q [NUM_PORTS];
  logic [12:0] completer_q [NUM_PORTS];  // bus and device of the last write completed

  // SWITCH REGISTERS
  logic [3:0]  owner_q;
  logic [2:0]  alpha_q;
  logic [7:0]  np_q [NUM_PORTS];
  logic [7:0]  cpl_q [NUM_PORTS];
  logic [15:0] drops_q [NUM_PORTS];

  // READ
  logic [1:0]  sel_command;
  logic [7:0]  sel_pri;
  logic [7:0]  sel_sec;
  logic [7:0]  sel_sub;
  logic [11:0] sel_mem_base;
  logic [11:0] sel_mem_limit;
  logic [43:0] sel_pref_base;
  logic [43:0] sel_pref_limit;
  logic [12:0] sel_completer;
  logic [31:0] read_value;

  always_comb begin
    sel_command = 2'd0;
    sel_pri = 8'd0;
    sel_sec = 8'd0;
    sel_sub = 8'd0;
    sel_mem_base = 12'd0;
    sel_mem_limit = 12'd0;
    sel_pref_base = 44'd0;
    sel_pref_limit = 44'd0;
    sel_completer = 13'd0;
    for (int b = 0; b < NUM_PORTS; b++) begin
      if (req_bridge == 3'(b)) begin
        sel_command = command_q[b];
        sel_pri = pri_q[b];
        sel_sec = sec_q[b];
        sel_sub = sub_q[b];
        sel_mem_base = mem_base_q[b];
        sel_mem_limit = mem_limit_q[b];
        sel_pref_base = pref_base_q[b];
        sel_pref_limit = pref_limit_q[b];
        sel_completer = completer_q[b];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (req_index)
      REG_ID: read_value = {DEVICE_ID, VENDOR_ID};
      REG_COMMAND: read_value = {29'd0, sel_command, 1'b0};
      REG_CLASS: read_value = {24'h060400, REVISION_ID};
      REG_HEADER_TYPE: read_value = 32'h0001_0000;
      REG_BUS: read_value = {8'd0, sel_sub, sel_sec, sel_pri};
      REG_MEMORY: read_value = {sel_mem_limit, 4'h0, sel_mem_base, 4'h0};
      REG_PREF: read_value = {sel_pref_limit[11:0], 4'h1, sel_pref_base[11:0], 4'h1};
      REG_PREF_BASE_UPPER: read_value = sel_pref_base[43:12];
      REG_PREF_LIMIT_UPPER: read_value = sel_pref_limit[43:12];
      REG_OWNER: read_value = req_upstream ? {28'd0, owner_q} : 32'd0;
      REG_ALPHA: read_value = req_upstream ? {29'd0, alpha_q} : 32'd0;
      default: begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (req_upstream && req_index == REG_POOL + 10'(p))
            read_value = {16'd0, cpl_q[p], np_q[p]};
          if (req_upstream && req_index == REG_DROPS + 10'(p))
            read_value = {16'd0, drops_q[p]};
        end
      end
    endcase
  end

  // WRITE
  // A write merges its enabled bytes into the current value, so every field takes the merged word.
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        write_now;

  assign byte_mask = {{8{req_enables[3]}}, {8{req_enables[2]}}, {8{req_enables[1]}}, {8{req_enables[0]}}};
  assign merged = (read_value & ~byte_mask) | (swap_bytes(req_data) & byte_mask);
  assign write_now = req_valid && req_write;

  for (genvar b = 0; b < NUM_PORTS; b++) begin : g_bridge
    logic here;

    assign here = write_now && req_bridge == 3'(b);

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        command_q[b] <= 2'd0;
        pri_q[b] <= 8'd0;
        sec_q[b] <= 8'd0;
        sub_q[b] <= 8'd0;
        mem_base_q[b] <= 12'hfff;
        mem_limit_q[b] <= 12'h000;
        pref_base_q[b] <= {44{1'b1}};
        pref_limit_q[b] <= 44'd0;
      end else if (here) begin
        case (req_index)
          REG_COMMAND: command_q[b] <= merged[2:1];
          REG_BUS: begin
            pri_q[b] <= merged[7:0];
            sec_q[b] <= merged[15:8];
            sub_q[b] <= merged[23:16];
          end
          REG_MEMORY: begin
            mem_base_q[b] <= merged[15:4];
            mem_limit_q[b] <= merged[31:20];
          end
          REG_PREF: begin
            pref_base_q[b][11:0] <= merged[15:4];
            pref_limit_q[b][11:0] <= merged[31:20];
          end
          REG_PREF_BASE_UPPER: pref_base_q[b][43:12] <= merged;
          REG_PREF_LIMIT_UPPER: pref_limit_q[b][43:12] <= merged;
          default: ;
        endcase
      end
    end

    // Every write that reaches a bridge is a Type 0 write on its bus, also one sent as Type 1 to
    // the internal bus, and the bridge completes it.
    always_ff @(posedge clk) begin
      if (!rst_q)
        completer_q[b] <= 13'd0;
      else if (here)
        completer_q[b] <= req_bus_device;
    end

    assign br_completer[13*b +: 13] = completer_q[b];
    assign br_sec_bus[8*b +: 8] = sec_q[b];
    assign br_sub_bus[8*b +: 8] = sub_q[b];
    assign br_mem_base[12*b +: 12] = mem_base_q[b];
    assign br_mem_limit[12*b +: 12] = mem_limit_q[b];
    assign br_pref_base[44*b +: 44] = pref_base_q[b];
    assign br_pref_limit[44*b +: 44] = pref_limit_q[b];
  end

  logic switch_write;

  assign switch_write = write_now && req_upstream;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      owner_q <= 4'b1100;
      alpha_q <= 3'd2;
    end else if (switch_write) begin
      if (req_index == REG_OWNER)
        owner_q <= merged[3:0];
      // Codes above 4 are reserved and leave alpha unchanged.
      if (req_index == REG_ALPHA && merged[2:0] <= 3'd4)
        alpha_q <= merged[2:0];
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        np_q[p] <= 8'd6;
        cpl_q[p] <= 8'd24;
      end else if (switch_write && req_index == REG_POOL + 10'(p)) begin
        np_q[p] <= merged[7:0];
        cpl_q[p] <= merged[15:8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q)
        drops_q[p] <= 16'd0;
      else if (drop_pulse[p] && drops_q[p] != 16'hffff)
        drops_q[p] <= drops_q[p] + 16'd1;
    end

    assign np_pool[8*p +: 8] = np_q[p];
    assign cpl_pool[8*p +: 8] = cpl_q[p];
  end

  assign drive_owner = owner_q;
  assign alpha = alpha_q;

  // COMPLETION
  logic [1:0]  cpl_valid_q;
  logic        cpl_data_q;            // completion with data (read)
  logic [7:0]  cpl_attributes_q;      // DW0 bits 23:16 and 13:12 of the request
  logic [15:0] cpl_completer_q;
  logic [23:0] cpl_requester_q;       // requester ID and tag
  logic [31:0] cpl_payload_q;
  logic [31:0] cpl_dw0;
  logic [255:0] cpl_cell;

  always_ff @(posedge clk) begin
    if (!rst_q)
      cpl_valid_q <= 2'b00;
    else
      cpl_valid_q <= {req_valid && req_host, req_valid && !req_host};
  end

  always_ff @(posedge clk) begin
    cpl_data_q <= !req_write;
    cpl_attributes_q <= req_attributes;
    cpl_completer_q <= {req_write ? req_bus_device : sel_completer, 3'd0};   // a write answers with its own numbers
    cpl_requester_q <= req_requester;
    cpl_payload_q <= swap_bytes(read_value);
  end

  always_comb begin
    cpl_dw0 = 32'd0;
    cpl_dw0[30] = cpl_data_q;
    cpl_dw0[28:24] = 5'b01010;
    cpl_dw0[23] = cpl_attributes_q[7];
    cpl_dw0[22:20] = cpl_attributes_q[6:4];
    cpl_dw0[19] = cpl_attributes_q[3];
    cpl_dw0[18] = cpl_attributes_q[2];
    cpl_dw0[13:12] = cpl_attributes_q[1:0];
    cpl_dw0[0] = cpl_data_q;
  end

  assign cpl_cell = {96'd0, cpl_payload_q, 32'd0, cpl_requester_q, 8'd0, cpl_completer_q, 4'b0000, 12'd4, cpl_dw0};

  assign cfg_cpl_valid = cpl_valid_q;
  assign cfg_cpl_beats = {cpl_cell, cpl_cell};
  assign cfg_cpl_two_beats = {cpl_data_q, cpl_data_q};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q && req_valid)
      assert (req_bridge < 3'(NUM_PORTS));
  end

endmodule
