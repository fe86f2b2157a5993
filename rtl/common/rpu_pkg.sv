// Maladra-RPU shared definitions
package rpu_pkg;

  // Word widths
  localparam int ORDER_W = 128;
  localparam int UPDATE_W = 64;
  localparam int EVENT_W = 128;
  localparam int PRICE_W = 24;
  localparam int LISTING_W = 13;
  localparam int HANDLE_W = 12;
  localparam int SLOT_W = 9;
  localparam int SYMBOL_W = 8;
  localparam int SLICES = 8;

  // Slice port words
  localparam int SLICE_ORDER_W = 107;
  localparam int SLICE_UPDATE_W = 62;
  localparam int SLICE_EVENT_W = 111;

  // Slice sizes shared with the top
  localparam int SCAN_LANES = 2;
  localparam int ORDER_FIFO_DEPTH = 8;

  // Scan chains
  localparam int SLICE_CHAINS = 22;
  localparam int TOP_CHAINS = 18;
  localparam int SCAN_PORTS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Order and event fields
  localparam int F_OPCODE_HI = 127;
  localparam int F_OPCODE_LO = 124;
  localparam int F_SEQ_HI = 123;
  localparam int F_SEQ_LO = 108;
  localparam int F_REASON_HI = 107;
  localparam int F_REASON_LO = 106;
  localparam int F_HANDLE_HI = 105;
  localparam int F_HANDLE_LO = 94;
  localparam int F_LISTING_HI = 93;
  localparam int F_LISTING_LO = 81;
  localparam int F_SIDE = 80;
  localparam int F_PRICE_HI = 79;
  localparam int F_PRICE_LO = 56;
  localparam int F_QTY_HI = 55;
  localparam int F_QTY_LO = 32;
  localparam int F_ID_HI = 31;
  localparam int F_ID_LO = 0;

  // Update fields
  localparam int U_KIND_HI = 63;
  localparam int U_KIND_LO = 62;
  localparam int U_LISTING_HI = 60;
  localparam int U_LISTING_LO = 48;
  localparam int U_FIRST_HI = 47;
  localparam int U_FIRST_LO = 24;
  localparam int U_SECOND_HI = 23;
  localparam int U_SECOND_LO = 0;

  // Codes
  localparam logic [3:0] OP_NEW = 4'd1;
  localparam logic [3:0] OP_CANCEL = 4'd2;

  localparam logic [1:0] KIND_BAND = 2'd1;
  localparam logic [1:0] KIND_QUOTE = 2'd2;

  localparam logic [3:0] EV_ACCEPTED = 4'd1;
  localparam logic [3:0] EV_REPRICED = 4'd2;
  localparam logic [3:0] EV_MOVED = 4'd3;
  localparam logic [3:0] EV_RELEASED = 4'd4;
  localparam logic [3:0] EV_CANCELLED = 4'd5;
  localparam logic [3:0] EV_REJECTED = 4'd6;

  localparam logic [1:0] RJ_MALFORMED = 2'd0;
  localparam logic [1:0] RJ_OUTSIDE = 2'd1;
  localparam logic [1:0] RJ_FULL = 2'd2;
  localparam logic [1:0] RJ_UNKNOWN = 2'd3;

  // Price defaults
  localparam logic [PRICE_W-1:0] NO_BID = 24'h000000;
  localparam logic [PRICE_W-1:0] NO_OFFER = 24'hFFFFFF;
  localparam logic [PRICE_W-1:0] BAND_LOW_DEFAULT = 24'h000000;
  localparam logic [PRICE_W-1:0] BAND_HIGH_DEFAULT = 24'hFFFFFE;

endpackage
