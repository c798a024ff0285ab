// Shared parameters, field positions and helpers of the switch core.
package swc_pkg;

  // SIZES
  localparam int NUM_PORTS = 6;
  localparam int NUM_CLASSES = 3;
  localparam int NUM_QUEUES = NUM_PORTS * NUM_CLASSES;
  localparam int ROWS = 64;
  localparam int ROW_W = 6;
  localparam int BANK_W = 4;
  localparam int ADDR_W = BANK_W + ROW_W;
  localparam int BEAT_W = 128;
  localparam int CELL_W = 256;
  localparam int LINK_W = 32;
  localparam int CELLS_W = 5;          // TLP length in cells, 1 to 17
  localparam int NUM_CHAINS = 2;       // interleaved chains per queue

  // CLASSES
  localparam logic [1:0] CLASS_P = 2'd0;
  localparam logic [1:0] CLASS_NP = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // LINK ENTRY FIELDS
  // The entry of a cell names the cell two places on in its queue and carries that cell's info.
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_INFO_LSB = 10;
  localparam int LINK_SOURCE_LSB = 10;
  localparam int LINK_REPLACED_BIT = 13;
  localparam int LINK_REPLACED_DATA_BIT = 14;
  localparam int LINK_FIRST_BIT = 15;
  localparam int LINK_ORDER_LSB = 16;
  localparam int ORDER_W = 16;         // posted-order stamp
  localparam int INFO_W = LINK_W - LINK_INFO_LSB;

  // Field positions inside the info, which starts at the source field
  localparam int INFO_SOURCE_LSB = LINK_SOURCE_LSB - LINK_INFO_LSB;
  localparam int INFO_REPLACED_BIT = LINK_REPLACED_BIT - LINK_INFO_LSB;
  localparam int INFO_REPLACED_DATA_BIT = LINK_REPLACED_DATA_BIT - LINK_INFO_LSB;
  localparam int INFO_FIRST_BIT = LINK_FIRST_BIT - LINK_INFO_LSB;
  localparam int INFO_ORDER_LSB = LINK_ORDER_LSB - LINK_INFO_LSB;

  // HEADER FIELDS OF DW0
  function automatic logic [2:0] hdr_fmt(input logic [127:0] beat);
    return beat[31:29];
  endfunction

  function automatic logic [4:0] hdr_type(input logic [127:0] beat);
    return beat[28:24];
  endfunction

  function automatic logic hdr_ro(input logic [127:0] beat);
    return beat[13];
  endfunction

  function automatic logic [9:0] hdr_length(input logic [127:0] beat);
    return beat[9:0];
  endfunction

  function automatic logic hdr_has_data(input logic [127:0] beat);
    return beat[30];
  endfunction

  // Data credits of a TLP: one credit per four DWs of payload, length 0 meaning 1024 DWs.
  function automatic logic [8:0] hdr_data_credits(input logic [127:0] beat);
    logic [10:0] dwords;
    dwords = (beat[9:0] == 10'd0) ? 11'd1024 : {1'b0, beat[9:0]};
    return hdr_has_data(beat) ? 9'((dwords + 11'd3) >> 2) : 9'd0;
  endfunction

  // Queue class of a TLP from fmt and type.
  function automatic logic [1:0] hdr_class(input logic [127:0] beat);
    logic [4:0] kind;
    kind = hdr_type(beat);
    if (kind[4:1] == 4'b0101)
      return CLASS_CPL;
    if (kind[4:3] == 2'b10)
      return CLASS_P;
    if (kind == 5'b00000 && hdr_has_data(beat))
      return CLASS_P;
    return CLASS_NP;
  endfunction

endpackage
