// Shared-buffer switching core of the six-port drive-shelf switch.
module swc_core #(
  parameter int NUM_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         p0_rx_valid,
  output logic         p0_rx_ready,
  input  logic         p0_rx_sop,
  input  logic         p0_rx_eop,
  input  logic [127:0] p0_rx_data,
  output logic         p0_tx_valid,
  input  logic         p0_tx_ready,
  output logic         p0_tx_sop,
  output logic         p0_tx_eop,
  output logic [127:0] p0_tx_data,
  input  logic         p0_cr_valid,
  input  logic [1:0]   p0_cr_class,
  input  logic [3:0]   p0_cr_hdr,
  input  logic [7:0]   p0_cr_data,
  output logic         p0_rel_valid,
  output logic [1:0]   p0_rel_class,
  output logic [3:0]   p0_rel_hdr,
  output logic [7:0]   p0_rel_data,

  input  logic         p1_rx_valid,
  output logic         p1_rx_ready,
  input  logic         p1_rx_sop,
  input  logic         p1_rx_eop,
  input  logic [127:0] p1_rx_data,
  output logic         p1_tx_valid,
  input  logic         p1_tx_ready,
  output logic         p1_tx_sop,
  output logic         p1_tx_eop,
  output logic [127:0] p1_tx_data,
  input  logic         p1_cr_valid,
  input  logic [1:0]   p1_cr_class,
  input  logic [3:0]   p1_cr_hdr,
  input  logic [7:0]   p1_cr_data,
  output logic         p1_rel_valid,
  output logic [1:0]   p1_rel_class,
  output logic [3:0]   p1_rel_hdr,
  output logic [7:0]   p1_rel_data,

  input  logic         p2_rx_valid,
  output logic         p2_rx_ready,
  input  logic         p2_rx_sop,
  input  logic         p2_rx_eop,
  input  logic [127:0] p2_rx_data,
  output logic         p2_tx_valid,
  input  logic         p2_tx_ready,
  output logic         p2_tx_sop,
  output logic         p2_tx_eop,
  output logic [127:0] p2_tx_data,
  input  logic         p2_cr_valid,
  input  logic [1:0]   p2_cr_class,
  input  logic [3:0]   p2_cr_hdr,
  input  logic [7:0]   p2_cr_data,
  output logic         p2_rel_valid,
  output logic [1:0]   p2_rel_class,
  output logic [3:0]   p2_rel_hdr,
  output logic [7:0]   p2_rel_data,

  input  logic         p3_rx_valid,
  output logic         p3_rx_ready,
  input  logic         p3_rx_sop,
  input  logic         p3_rx_eop,
  input  logic [127:0] p3_rx_data,
  output logic         p3_tx_valid,
  input  logic         p3_tx_ready,
  output logic         p3_tx_sop,
  output logic         p3_tx_eop,
  output logic [127:0] p3_tx_data,
  input  logic         p3_cr_valid,
  input  logic [1:0]   p3_cr_class,
  input  logic [3:0]   p3_cr_hdr,
  input  logic [7:0]   p3_cr_data,
  output logic         p3_rel_valid,
  output logic [1:0]   p3_rel_class,
  output logic [3:0]   p3_rel_hdr,
  output logic [7:0]   p3_rel_data,

  input  logic         p4_rx_valid,
  output logic         p4_rx_ready,
  input  logic         p4_rx_sop,
  input  logic         p4_rx_eop,
  input  logic [127:0] p4_rx_data,
  output logic         p4_tx_valid,
  input  logic         p4_tx_ready,
  output logic         p4_tx_sop,
  output logic         p4_tx_eop,
  output logic [127:0] p4_tx_data,
  input  logic         p4_cr_valid,
  input  logic [1:0]   p4_cr_class,
  input  logic [3:0]   p4_cr_hdr,
  input  logic [7:0]   p4_cr_data,
  output logic         p4_rel_valid,
  output logic [1:0]   p4_rel_class,
  output logic [3:0]   p4_rel_hdr,
  output logic [7:0]   p4_rel_data,

  input  logic         p5_rx_valid,
  output logic         p5_rx_ready,
  input  logic         p5_rx_sop,
  input  logic         p5_rx_eop,
  input  logic [127:0] p5_rx_data,
  output logic         p5_tx_valid,
  input  logic         p5_tx_ready,
  output logic         p5_tx_sop,
  output logic         p5_tx_eop,
  output logic [127:0] p5_tx_data,
  input  logic         p5_cr_valid,
  input  logic [1:0]   p5_cr_class,
  input  logic [3:0]   p5_cr_hdr,
  input  logic [7:0]   p5_cr_data,
  output logic         p5_rel_valid,
  output logic [1:0]   p5_rel_class,
  output logic [3:0]   p5_rel_hdr,
  output logic [7:0]   p5_rel_data,

  input  logic [255:0] pt_w_in,
  output logic [255:0] pt_e_out,
  input  logic [255:0] pt_e_in,
  output logic [255:0] pt_w_out
);

  import swc_pkg::*;

  localparam int PAIRS = (NUM_BANKS + 1) / 2;

  // SCAN GROUPS
  // Control registers take a group clock. Cell-wide registers sit behind their own clock gates,
  // which run from the root clock with the group enable folded in, so that no register is behind
  // two gates in series (simulation and the clock tree both see one gate level). The assignment
  // evens out the register count per shift group (10,538 to 10,547 registers in the synthesized
  // netlist) and keeps each unit's two parts together where it can. Lists run from port 5 down to
  // port 0.
  localparam logic [11:0] INGRESS_GROUP = {2'd3, 2'd3, 2'd1, 2'd2, 2'd2, 2'd0};
  localparam logic [11:0] INGRESS_CELLS_GROUP = {2'd3, 2'd3, 2'd1, 2'd2, 2'd2, 2'd0};
  localparam logic [11:0] EGRESS_GROUP = {2'd0, 2'd0, 2'd3, 2'd2, 2'd1, 2'd1};
  localparam logic [11:0] EGRESS_CELLS_GROUP = {2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd1};
  localparam logic [1:0] BRIDGE_GROUP = 2'd1;
  localparam logic [1:0] BUFFER_GROUP = 2'd0;
  // 64-bit pass-through pieces, one per slice and stage
  localparam logic [7:0] PT_EAST_ENTRY_GROUPS = {2'd2, 2'd1, 2'd3, 2'd2};
  localparam logic [7:0] PT_EAST_EXIT_GROUPS = {2'd3, 2'd2, 2'd1, 2'd3};
  localparam logic [7:0] PT_WEST_ENTRY_GROUPS = {2'd1, 2'd3, 2'd2, 2'd1};
  localparam logic [7:0] PT_WEST_EXIT_GROUPS = {2'd0, 2'd1, 2'd3, 2'd2};

  // CLOCKS AND RESET
  logic [3:0] clk_group;
  logic root_clk;
  logic [3:0] group_enable;
  logic rst_n;

  swc_clock_ctrl u_clock_ctrl (
    .core_clk   (core_clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .clk_group  (clk_group),
    .root_clk   (root_clk),
    .group_enable (group_enable),
    .rst_n      (rst_n)
  );

  // Chains are stitched after placement, so the RTL only reserves the pins.
  assign scan_out = 16'd0;

  // PORT PINS
  logic [5:0] port_rx_valid;
  logic [5:0] port_rx_ready;
  logic [5:0] port_rx_sop;
  logic [5:0] port_rx_eop;
  logic [6*128-1:0] port_rx_data;
  logic [5:0] port_tx_valid;
  logic [5:0] port_tx_ready;
  logic [5:0] port_tx_sop;
  logic [5:0] port_tx_eop;
  logic [6*128-1:0] port_tx_data;
  logic [5:0] port_cr_valid;
  logic [6*2-1:0] port_cr_class;
  logic [6*4-1:0] port_cr_hdr;
  logic [6*8-1:0] port_cr_data;
  logic [5:0] port_rel_valid;
  logic [6*2-1:0] port_rel_class;
  logic [6*4-1:0] port_rel_hdr;
  logic [6*8-1:0] port_rel_data;

  assign port_rx_valid[0] = p0_rx_valid;
  assign p0_rx_ready = port_rx_ready[0];
  assign port_rx_sop[0] = p0_rx_sop;
  assign port_rx_eop[0] = p0_rx_eop;
  assign port_rx_data[0*128 +: 128] = p0_rx_data;
  assign p0_tx_valid = port_tx_valid[0];
  assign port_tx_ready[0] = p0_tx_ready;
  assign p0_tx_sop = port_tx_sop[0];
  assign p0_tx_eop = port_tx_eop[0];
  assign p0_tx_data = port_tx_data[0*128 +: 128];
  assign port_cr_valid[0] = p0_cr_valid;
  assign port_cr_class[0*2 +: 2] = p0_cr_class;
  assign port_cr_hdr[0*4 +: 4] = p0_cr_hdr;
  assign port_cr_data[0*8 +: 8] = p0_cr_data;
  assign p0_rel_valid = port_rel_valid[0];
  assign p0_rel_class = port_rel_class[0*2 +: 2];
  assign p0_rel_hdr = port_rel_hdr[0*4 +: 4];
  assign p0_rel_data = port_rel_data[0*8 +: 8];

  assign port_rx_valid[1] = p1_rx_valid;
  assign p1_rx_ready = port_rx_ready[1];
  assign port_rx_sop[1] = p1_rx_sop;
  assign port_rx_eop[1] = p1_rx_eop;
  assign port_rx_data[1*128 +: 128] = p1_rx_data;
  assign p1_tx_valid = port_tx_valid[1];
  assign port_tx_ready[1] = p1_tx_ready;
  assign p1_tx_sop = port_tx_sop[1];
  assign p1_tx_eop = port_tx_eop[1];
  assign p1_tx_data = port_tx_data[1*128 +: 128];
  assign port_cr_valid[1] = p1_cr_valid;
  assign port_cr_class[1*2 +: 2] = p1_cr_class;
  assign port_cr_hdr[1*4 +: 4] = p1_cr_hdr;
  assign port_cr_data[1*8 +: 8] = p1_cr_data;
  assign p1_rel_valid = port_rel_valid[1];
  assign p1_rel_class = port_rel_class[1*2 +: 2];
  assign p1_rel_hdr = port_rel_hdr[1*4 +: 4];
  assign p1_rel_data = port_rel_data[1*8 +: 8];

  assign port_rx_valid[2] = p2_rx_valid;
  assign p2_rx_ready = port_rx_ready[2];
  assign port_rx_sop[2] = p2_rx_sop;
  assign port_rx_eop[2] = p2_rx_eop;
  assign port_rx_data[2*128 +: 128] = p2_rx_data;
  assign p2_tx_valid = port_tx_valid[2];
  assign port_tx_ready[2] = p2_tx_ready;
  assign p2_tx_sop = port_tx_sop[2];
  assign p2_tx_eop = port_tx_eop[2];
  assign p2_tx_data = port_tx_data[2*128 +: 128];
  assign port_cr_valid[2] = p2_cr_valid;
  assign port_cr_class[2*2 +: 2] = p2_cr_class;
  assign port_cr_hdr[2*4 +: 4] = p2_cr_hdr;
  assign port_cr_data[2*8 +: 8] = p2_cr_data;
  assign p2_rel_valid = port_rel_valid[2];
  assign p2_rel_class = port_rel_class[2*2 +: 2];
  assign p2_rel_hdr = port_rel_hdr[2*4 +: 4];
  assign p2_rel_data = port_rel_data[2*8 +: 8];

  assign port_rx_valid[3] = p3_rx_valid;
  assign p3_rx_ready = port_rx_ready[3];
  assign port_rx_sop[3] = p3_rx_sop;
  assign port_rx_eop[3] = p3_rx_eop;
  assign port_rx_data[3*128 +: 128] = p3_rx_data;
  assign p3_tx_valid = port_tx_valid[3];
  assign port_tx_ready[3] = p3_tx_ready;
  assign p3_tx_sop = port_tx_sop[3];
  assign p3_tx_eop = port_tx_eop[3];
  assign p3_tx_data = port_tx_data[3*128 +: 128];
  assign port_cr_valid[3] = p3_cr_valid;
  assign port_cr_class[3*2 +: 2] = p3_cr_class;
  assign port_cr_hdr[3*4 +: 4] = p3_cr_hdr;
  assign port_cr_data[3*8 +: 8] = p3_cr_data;
  assign p3_rel_valid = port_rel_valid[3];
  assign p3_rel_class = port_rel_class[3*2 +: 2];
  assign p3_rel_hdr = port_rel_hdr[3*4 +: 4];
  assign p3_rel_data = port_rel_data[3*8 +: 8];

  assign port_rx_valid[4] = p4_rx_valid;
  assign p4_rx_ready = port_rx_ready[4];
  assign port_rx_sop[4] = p4_rx_sop;
  assign port_rx_eop[4] = p4_rx_eop;
  assign port_rx_data[4*128 +: 128] = p4_rx_data;
  assign p4_tx_valid = port_tx_valid[4];
  assign port_tx_ready[4] = p4_tx_ready;
  assign p4_tx_sop = port_tx_sop[4];
  assign p4_tx_eop = port_tx_eop[4];
  assign p4_tx_data = port_tx_data[4*128 +: 128];
  assign port_cr_valid[4] = p4_cr_valid;
  assign port_cr_class[4*2 +: 2] = p4_cr_class;
  assign port_cr_hdr[4*4 +: 4] = p4_cr_hdr;
  assign port_cr_data[4*8 +: 8] = p4_cr_data;
  assign p4_rel_valid = port_rel_valid[4];
  assign p4_rel_class = port_rel_class[4*2 +: 2];
  assign p4_rel_hdr = port_rel_hdr[4*4 +: 4];
  assign p4_rel_data = port_rel_data[4*8 +: 8];

  assign port_rx_valid[5] = p5_rx_valid;
  assign p5_rx_ready = port_rx_ready[5];
  assign port_rx_sop[5] = p5_rx_sop;
  assign port_rx_eop[5] = p5_rx_eop;
  assign port_rx_data[5*128 +: 128] = p5_rx_data;
  assign p5_tx_valid = port_tx_valid[5];
  assign port_tx_ready[5] = p5_tx_ready;
  assign p5_tx_sop = port_tx_sop[5];
  assign p5_tx_eop = port_tx_eop[5];
  assign p5_tx_data = port_tx_data[5*128 +: 128];
  assign port_cr_valid[5] = p5_cr_valid;
  assign port_cr_class[5*2 +: 2] = p5_cr_class;
  assign port_cr_hdr[5*4 +: 4] = p5_cr_hdr;
  assign port_cr_data[5*8 +: 8] = p5_cr_data;
  assign p5_rel_valid = port_rel_valid[5];
  assign p5_rel_class = port_rel_class[5*2 +: 2];
  assign p5_rel_hdr = port_rel_hdr[5*4 +: 4];
  assign p5_rel_data = port_rel_data[5*8 +: 8];

  // INTERNAL BUSES
  logic [5:0] wcell_valid;
  logic [5:0] wcell_first;
  logic [5:0] wcell_last;
  logic [5:0] wcell_two_beats;
  logic [6*3-1:0] wcell_egress;
  logic [6*2-1:0] wcell_class;
  logic [6*CELLS_W-1:0] wcell_cells;
  logic [5:0] wcell_replaced;
  logic [5:0] wcell_replaced_data;
  logic [6*CELL_W-1:0] wcell_data;
  logic [5:0] wcell_pop;
  logic [5:0] adm_valid;
  logic [6*3-1:0] adm_egress;
  logic [6*2-1:0] adm_class;
  logic [6*CELLS_W-1:0] adm_cells;
  logic [5:0] adm_replaced;

  logic [6*3-1:0] tlp_new;
  logic [6*3-1:0] chain_new;
  logic [6*3*ADDR_W-1:0] chain_new_addr;
  logic [6*3*INFO_W-1:0] chain_new_info;
  logic [6*3-1:0] rd_req;
  logic [6*3*ADDR_W-1:0] rd_addr;
  logic [6*3-1:0] rd_link_need;
  logic [6*3*2-1:0] rd_same;
  logic [5:0] rd_urgent;
  logic [5:0] rd_dry;
  logic [6*2-1:0] tail_pairs;
  logic [5:0] rd_refill_gnt;
  logic [5:0] rd_valid;
  logic [6*2-1:0] rd_which;
  logic [5:0] rd_next_valid;
  logic [5:0] free_valid;
  logic [6*ADDR_W-1:0] free_addr;
  logic [5:0] done_valid;
  logic [6*3-1:0] done_src;
  logic [6*2-1:0] done_pool;
  logic [6*CELLS_W-1:0] done_cells;
  logic [6*2-1:0] done_queue_class;

  logic [5:0] rel_event_valid;
  logic [6*3-1:0] rel_event_src;
  logic [6*2-1:0] rel_event_class;
  logic [6*6-1:0] rel_event_data;

  logic [6*CELL_W-1:0] egress_data;
  logic [6*LINK_W-1:0] egress_link;
  logic [6*BANK_W-1:0] rxbar_sel;
  logic [PAIRS*6-1:0] wxbar_sel;
  logic [PAIRS*CELL_W-1:0] pair_wr_data;
  logic [PAIRS*2*CELL_W-1:0] pair_rd_data;
  logic [NUM_BANKS*CELL_W-1:0] bank_rd_data;
  logic [PAIRS*LINK_W-1:0] pair_rd_link;
  logic [NUM_BANKS-1:0] bank_wr_en;
  logic [PAIRS-1:0] pair_wr_deferred;
  logic [NUM_BANKS*ROW_W-1:0] bank_wr_row;
  logic [PAIRS-1:0] pair_lw_en;
  logic [PAIRS-1:0] pair_lw_half;
  logic [PAIRS*ROW_W-1:0] pair_lw_row;
  logic [PAIRS*LINK_W-1:0] pair_lw_data;
  logic [PAIRS-1:0] lw_valid;
  logic [PAIRS*ADDR_W-1:0] lw_cell;
  logic [PAIRS*ADDR_W-1:0] lw_next;
  logic [PAIRS*INFO_W-1:0] lw_info;
  logic [PAIRS-1:0] lw_named_written;
  logic [NUM_BANKS-1:0] bank_rd_en;
  logic [NUM_BANKS*ROW_W-1:0] bank_rd_row;
  logic [PAIRS-1:0] pair_link_rd_en;
  logic [PAIRS-1:0] pair_link_rd_half;
  logic [PAIRS*ROW_W-1:0] pair_link_rd_row;

  logic [1:0] cfg_req_valid;
  logic [2*128-1:0] cfg_req_hdr;
  logic [2*32-1:0] cfg_req_data;
  logic [2*3-1:0] cfg_req_bridge;
  logic [1:0] cfg_req_ready;
  logic [1:0] cfg_cpl_valid;
  logic [2*CELL_W-1:0] cfg_cpl_beats;
  logic [1:0] cfg_cpl_two_beats;
  logic [5:0] drop_pulse;

  logic [77:0] br_completer;
  logic [47:0] br_sec_bus;
  logic [47:0] br_sub_bus;
  logic [71:0] br_mem_base;
  logic [71:0] br_mem_limit;
  logic [263:0] br_pref_base;
  logic [263:0] br_pref_limit;
  logic [3:0] drive_owner;
  logic [2:0] alpha;
  logic [47:0] np_pool;
  logic [47:0] cpl_pool;

  // INGRESS
  for (genvar port = 0; port < 6; port++) begin : g_ingress
    localparam bit HOST = (port == 0) || (port == 3);
    localparam int HOST_INDEX = (port == 3) ? 1 : 0;

    logic cfg_valid;
    logic [127:0] cfg_hdr;
    logic [31:0] cfg_data;
    logic [2:0] cfg_bridge;

    swc_ingress #(
      .PORT (port)
    ) u_ingress (
      .clk                 (clk_group[INGRESS_GROUP[port*2 +: 2]]),
      .clk_root            (root_clk),
      .cells_enable        (group_enable[INGRESS_CELLS_GROUP[port*2 +: 2]]),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .rx_valid            (port_rx_valid[port]),
      .rx_sop              (port_rx_sop[port]),
      .rx_eop              (port_rx_eop[port]),
      .rx_data             (port_rx_data[port*128 +: 128]),
      .rx_ready            (port_rx_ready[port]),
      .rel_valid           (port_rel_valid[port]),
      .rel_class           (port_rel_class[port*2 +: 2]),
      .rel_hdr             (port_rel_hdr[port*4 +: 4]),
      .rel_data            (port_rel_data[port*8 +: 8]),
      .wcell_valid         (wcell_valid[port]),
      .wcell_first         (wcell_first[port]),
      .wcell_last          (wcell_last[port]),
      .wcell_two_beats     (wcell_two_beats[port]),
      .wcell_egress        (wcell_egress[port*3 +: 3]),
      .wcell_class         (wcell_class[port*2 +: 2]),
      .wcell_cells         (wcell_cells[port*CELLS_W +: CELLS_W]),
      .wcell_replaced      (wcell_replaced[port]),
      .wcell_replaced_data (wcell_replaced_data[port]),
      .wcell_data          (wcell_data[port*CELL_W +: CELL_W]),
      .wcell_pop           (wcell_pop[port]),
      .adm_valid           (adm_valid[port]),
      .adm_egress          (adm_egress[port*3 +: 3]),
      .adm_class           (adm_class[port*2 +: 2]),
      .adm_cells           (adm_cells[port*CELLS_W +: CELLS_W]),
      .adm_replaced        (adm_replaced[port]),
      .cfg_req_valid       (cfg_valid),
      .cfg_req_hdr         (cfg_hdr),
      .cfg_req_data        (cfg_data),
      .cfg_req_bridge      (cfg_bridge),
      .cfg_req_ready       (HOST ? cfg_req_ready[HOST_INDEX] : 1'b0),
      .cfg_cpl_valid       (HOST ? cfg_cpl_valid[HOST_INDEX] : 1'b0),
      .cfg_cpl_beats       (HOST ? cfg_cpl_beats[HOST_INDEX*CELL_W +: CELL_W] : '0),
      .cfg_cpl_two_beats   (HOST ? cfg_cpl_two_beats[HOST_INDEX] : 1'b0),
      .drop_pulse          (drop_pulse[port]),
      .br_completer        (br_completer),
      .br_sec_bus          (br_sec_bus),
      .br_sub_bus          (br_sub_bus),
      .br_mem_base         (br_mem_base),
      .br_mem_limit        (br_mem_limit),
      .br_pref_base        (br_pref_base),
      .br_pref_limit       (br_pref_limit),
      .drive_owner         (drive_owner),
      .free_valid          (rel_event_valid),
      .free_src            (rel_event_src),
      .free_class          (rel_event_class),
      .free_data           (rel_event_data)
    );

    if (HOST) begin : g_host
      assign cfg_req_valid[HOST_INDEX] = cfg_valid;
      assign cfg_req_hdr[HOST_INDEX*128 +: 128] = cfg_hdr;
      assign cfg_req_data[HOST_INDEX*32 +: 32] = cfg_data;
      assign cfg_req_bridge[HOST_INDEX*3 +: 3] = cfg_bridge;
    end
  end

  // BRIDGE REGISTERS
  swc_bridge_cfg u_bridge_cfg (
    .clk               (clk_group[BRIDGE_GROUP]),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_hdr       (cfg_req_hdr),
    .cfg_req_data      (cfg_req_data),
    .cfg_req_bridge    (cfg_req_bridge),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_cpl_valid     (cfg_cpl_valid),
    .cfg_cpl_beats     (cfg_cpl_beats),
    .cfg_cpl_two_beats (cfg_cpl_two_beats),
    .drop_pulse        (drop_pulse),
    .br_completer      (br_completer),
    .br_sec_bus        (br_sec_bus),
    .br_sub_bus        (br_sub_bus),
    .br_mem_base       (br_mem_base),
    .br_mem_limit      (br_mem_limit),
    .br_pref_base      (br_pref_base),
    .br_pref_limit     (br_pref_limit),
    .drive_owner       (drive_owner),
    .alpha             (alpha),
    .np_pool           (np_pool),
    .cpl_pool          (cpl_pool)
  );

  // BUFFER MANAGER
  swc_buffer_mgr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_buffer_mgr (
    .clk                 (clk_group[BUFFER_GROUP]),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .wcell_valid         (wcell_valid),
    .wcell_first         (wcell_first),
    .wcell_last          (wcell_last),
    .wcell_two_beats     (wcell_two_beats),
    .wcell_egress        (wcell_egress),
    .wcell_class         (wcell_class),
    .wcell_cells         (wcell_cells),
    .wcell_replaced      (wcell_replaced),
    .wcell_replaced_data (wcell_replaced_data),
    .wcell_pop           (wcell_pop),
    .adm_valid           (adm_valid),
    .adm_egress          (adm_egress),
    .adm_class           (adm_class),
    .adm_cells           (adm_cells),
    .adm_replaced        (adm_replaced),
    .wxbar_sel           (wxbar_sel),
    .bank_wr_en          (bank_wr_en),
    .bank_wr_row         (bank_wr_row),
    .pair_wr_deferred    (pair_wr_deferred),
    .pair_lw_en          (pair_lw_en),
    .pair_lw_half        (pair_lw_half),
    .pair_lw_row         (pair_lw_row),
    .pair_lw_data        (pair_lw_data),
    .bank_rd_en          (bank_rd_en),
    .bank_rd_row         (bank_rd_row),
    .pair_link_rd_en     (pair_link_rd_en),
    .pair_link_rd_half   (pair_link_rd_half),
    .pair_link_rd_row    (pair_link_rd_row),
    .rxbar_sel           (rxbar_sel),
    .lw_valid            (lw_valid),
    .lw_cell             (lw_cell),
    .lw_next             (lw_next),
    .lw_info             (lw_info),
    .lw_named_written    (lw_named_written),
    .tlp_new             (tlp_new),
    .chain_new           (chain_new),
    .chain_new_addr      (chain_new_addr),
    .chain_new_info      (chain_new_info),
    .rd_req              (rd_req),
    .rd_addr             (rd_addr),
    .rd_link_need        (rd_link_need),
    .rd_same             (rd_same),
    .rd_urgent           (rd_urgent),
    .rd_dry              (rd_dry),
    .tail_pairs          (tail_pairs),
    .rd_refill_gnt       (rd_refill_gnt),
    .rd_valid            (rd_valid),
    .rd_which            (rd_which),
    .rd_next_valid       (rd_next_valid),
    .free_valid          (free_valid),
    .free_addr           (free_addr),
    .done_valid          (done_valid),
    .done_src            (done_src),
    .done_pool           (done_pool),
    .done_cells          (done_cells),
    .done_queue_class    (done_queue_class),
    .alpha               (alpha),
    .np_pool             (np_pool),
    .cpl_pool            (cpl_pool)
  );

  // SHARED BUFFER
  swc_write_xbar #(
    .PAIRS (PAIRS)
  ) u_write_xbar (
    .cell_data (wcell_data),
    .select    (wxbar_sel),
    .pair_data (pair_wr_data)
  );

  // Bank b is half b%2 of pair b/2. With an odd bank count the last pair holds one bank.
  logic [1:0] pair_rd_en [PAIRS];
  logic [2*ROW_W-1:0] pair_rd_row [PAIRS];
  logic [1:0] pair_wr_en [PAIRS];
  logic [2*ROW_W-1:0] pair_wr_row [PAIRS];

  for (genvar bank = 0; bank < 2 * PAIRS; bank++) begin : g_bank_port
    if (bank < NUM_BANKS) begin : g_present
      assign pair_rd_en[bank / 2][bank % 2] = bank_rd_en[bank];
      assign pair_rd_row[bank / 2][(bank % 2)*ROW_W +: ROW_W] = bank_rd_row[bank*ROW_W +: ROW_W];
      assign pair_wr_en[bank / 2][bank % 2] = bank_wr_en[bank];
      assign pair_wr_row[bank / 2][(bank % 2)*ROW_W +: ROW_W] = bank_wr_row[bank*ROW_W +: ROW_W];
      assign bank_rd_data[bank*CELL_W +: CELL_W] = pair_rd_data[bank*CELL_W +: CELL_W];
    end else begin : g_absent
      assign pair_rd_en[bank / 2][bank % 2] = 1'b0;
      assign pair_rd_row[bank / 2][(bank % 2)*ROW_W +: ROW_W] = '0;
      assign pair_wr_en[bank / 2][bank % 2] = 1'b0;
      assign pair_wr_row[bank / 2][(bank % 2)*ROW_W +: ROW_W] = '0;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    swc_bank_pair #(
      .BANKS ((2 * pair + 1 < NUM_BANKS) ? 2 : 1)
    ) u_bank_pair (
      .clk          (clk_group[BUFFER_GROUP]),
      .test_mode    (test_mode),
      .wr_en        (pair_wr_en[pair]),
      .wr_row       (pair_wr_row[pair]),
      .wr_data      (pair_wr_data[pair*CELL_W +: CELL_W]),
      .wr_deferred  (pair_wr_deferred[pair]),
      .link_wr_en   (pair_lw_en[pair]),
      .link_wr_half (pair_lw_half[pair]),
      .link_wr_row  (pair_lw_row[pair*ROW_W +: ROW_W]),
      .link_wr_data (pair_lw_data[pair*LINK_W +: LINK_W]),
      .rd_en        (pair_rd_en[pair]),
      .rd_row       (pair_rd_row[pair]),
      .link_rd_en   (pair_link_rd_en[pair]),
      .link_rd_half (pair_link_rd_half[pair]),
      .link_rd_row  (pair_link_rd_row[pair*ROW_W +: ROW_W]),
      .rd_data      (pair_rd_data[pair*2*CELL_W +: 2*CELL_W]),
      .rd_link      (pair_rd_link[pair*LINK_W +: LINK_W])
    );
  end

  swc_read_xbar #(
    .BANKS (NUM_BANKS),
    .PAIRS (PAIRS)
  ) u_read_xbar (
    .bank_data   (bank_rd_data),
    .pair_link   (pair_rd_link),
    .select      (rxbar_sel),
    .egress_data (egress_data),
    .egress_link (egress_link)
  );

  // EGRESS
  for (genvar port = 0; port < 6; port++) begin : g_egress
    swc_egress #(
      .PORT      (port),
      .NUM_BANKS (NUM_BANKS)
    ) u_egress (
      .clk              (clk_group[EGRESS_GROUP[port*2 +: 2]]),
      .clk_root         (root_clk),
      .cells_enable     (group_enable[EGRESS_CELLS_GROUP[port*2 +: 2]]),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .tx_valid         (port_tx_valid[port]),
      .tx_sop           (port_tx_sop[port]),
      .tx_eop           (port_tx_eop[port]),
      .tx_data          (port_tx_data[port*128 +: 128]),
      .tx_ready         (port_tx_ready[port]),
      .cr_valid         (port_cr_valid[port]),
      .cr_class         (port_cr_class[port*2 +: 2]),
      .cr_hdr           (port_cr_hdr[port*4 +: 4]),
      .cr_data          (port_cr_data[port*8 +: 8]),
      .tlp_new          (tlp_new[port*3 +: 3]),
      .chain_new        (chain_new[port*3 +: 3]),
      .chain_new_addr   (chain_new_addr[port*3*ADDR_W +: 3*ADDR_W]),
      .chain_new_info   (chain_new_info[port*3*INFO_W +: 3*INFO_W]),
      .rd_req           (rd_req[port*3 +: 3]),
      .rd_addr          (rd_addr[port*3*ADDR_W +: 3*ADDR_W]),
      .rd_link_need     (rd_link_need[port*3 +: 3]),
      .rd_same          (rd_same[port*6 +: 6]),
      .rd_urgent        (rd_urgent[port]),
      .rd_dry           (rd_dry[port]),
      .tail_pairs       (tail_pairs[port*2 +: 2]),
      .rd_refill_gnt    (rd_refill_gnt[port]),
      .rd_valid         (rd_valid[port]),
      .rd_which         (rd_which[port*2 +: 2]),
      .rd_next_valid    (rd_next_valid[port]),
      .lw_valid         (lw_valid),
      .lw_cell          (lw_cell),
      .lw_next          (lw_next),
      .lw_info          (lw_info),
      .lw_named_written (lw_named_written),
      .rd_data          (egress_data[port*CELL_W +: CELL_W]),
      .rd_link          (egress_link[port*LINK_W +: LINK_W]),
      .free_valid       (free_valid[port]),
      .free_addr        (free_addr[port*ADDR_W +: ADDR_W]),
      .done_valid       (done_valid[port]),
      .done_src         (done_src[port*3 +: 3]),
      .done_pool        (done_pool[port*2 +: 2]),
      .done_cells       (done_cells[port*CELLS_W +: CELLS_W]),
      .done_queue_class (done_queue_class[port*2 +: 2]),
      .rel_valid        (rel_event_valid[port]),
      .rel_src          (rel_event_src[port*3 +: 3]),
      .rel_class        (rel_event_class[port*2 +: 2]),
      .rel_data         (rel_event_data[port*6 +: 6])
    );
  end

  // PASS-THROUGH
  logic [3:0] pt_east_entry_clk;
  logic [3:0] pt_east_exit_clk;
  logic [3:0] pt_west_entry_clk;
  logic [3:0] pt_west_exit_clk;

  for (genvar slice = 0; slice < 4; slice++) begin : g_pt_clock
    assign pt_east_entry_clk[slice] = clk_group[PT_EAST_ENTRY_GROUPS[slice*2 +: 2]];
    assign pt_east_exit_clk[slice] = clk_group[PT_EAST_EXIT_GROUPS[slice*2 +: 2]];
    assign pt_west_entry_clk[slice] = clk_group[PT_WEST_ENTRY_GROUPS[slice*2 +: 2]];
    assign pt_west_exit_clk[slice] = clk_group[PT_WEST_EXIT_GROUPS[slice*2 +: 2]];
  end

  swc_passthru #(
    .SLICES (4)
  ) u_passthru_east (
    .clk_entry (pt_east_entry_clk),
    .clk_exit  (pt_east_exit_clk),
    .data_in   (pt_w_in),
    .data_out  (pt_e_out)
  );

  swc_passthru #(
    .SLICES (4)
  ) u_passthru_west (
    .clk_entry (pt_west_entry_clk),
    .clk_exit  (pt_west_exit_clk),
    .data_in   (pt_e_in),
    .data_out  (pt_w_out)
  );

endmodule
