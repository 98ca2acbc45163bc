// Shared widths, field positions and codes of Methone-RRE.
package rre_pkg;

  // SIZES
  localparam int PW_ENTRIES_DEFAULT = 12;   // set at the first synthesis, range 4 to 12
  localparam int ENTRY_BITS = 4;          // up to 12 pending-write entries
  localparam int PAGE_BITS = 32;
  localparam int SPAGE_BITS = 29;         // page[31:3] as seen by a slice
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 21;
  localparam int PEERS = 8;

  // QUEUE DEPTHS ACROSS THE SLICE BOUNDARY
  localparam int SLICE_LINK_QUEUE = 4;    // credits of lreq
  localparam int SLICE_HUB_QUEUE = 4;     // credits of hreq
  localparam int TOP_RSP_QUEUE = 4;       // per slice and link port, credits of rsp0/rsp1
  localparam int TOP_HREL_QUEUE = 2;      // per slice, credits of hrel
  localparam int TOP_COL_QUEUE = 2;       // per slice, credits of col

  // REQUEST HEADER
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_PEER_LSB = 8;
  localparam int REQ_TAG_LSB = 16;
  localparam int REQ_ADDR_LSB = 32;
  localparam int REQ_PAGE_LSB = REQ_ADDR_LSB + 16;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_WRITE_PARTIAL = 4'd3;
  localparam logic [3:0] OP_ATOMIC = 4'd4;

  // request class on the slice interface
  localparam logic [1:0] CLASS_READ = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_ERROR = 2'd2;

  // RESPONSE
  localparam int RSP_CODE_LSB = 0;
  localparam int RSP_PEER_LSB = 8;
  localparam int RSP_TAG_LSB = 16;
  localparam int RSP_PAGE_LSB = 32;

  localparam logic [3:0] RSP_READ_HOME = 4'd1;
  localparam logic [3:0] RSP_REPLICA = 4'd2;
  localparam logic [3:0] RSP_REPLICA_GRANT = 4'd3;
  localparam logic [3:0] RSP_WRITE_DONE = 4'd4;
  localparam logic [3:0] RSP_ERROR = 4'd15;

  // INVALIDATION AND ACKNOWLEDGMENT
  localparam int INV_PAGE_LSB = 0;
  localparam int INV_SLICE_LSB = 32;
  localparam int INV_ENTRY_LSB = 35;
  localparam int INV_PEER_LSB = 39;
  localparam int INV_EPOCH_LSB = 42;

  // HUB NOTICE AND RELEASE
  localparam int HUB_ADDR_LSB = 0;
  localparam int HUB_PAGE_LSB = 16;
  localparam int HUB_TAG_LSB = 48;

  // DIRECTORY STATES
  localparam logic [2:0] DIR_INVALID = 3'd0;
  localparam logic [2:0] DIR_SHARED = 3'd1;
  localparam logic [2:0] DIR_COLLAPSING = 3'd2;

  // RING
  localparam int RING_HOPS_LSB = 12;
  localparam int RING_WRITE_BIT = 11;
  localparam int RING_RSP_BIT = 10;
  localparam int RING_STATUS_LSB = 8;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SENSOR_CFG = 8'h01;
  localparam logic [7:0] REG_SENSOR_CODE = 8'h02;
  localparam logic [7:0] REG_RESET_EPOCH = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h10;
  localparam logic [7:0] REG_AGE_INTERVAL = 8'h11;
  localparam logic [7:0] REG_DROOP_HOLD = 8'h12;
  localparam logic [7:0] REG_STATUS = 8'h13;
  localparam logic [7:0] REG_ERROR = 8'h14;
  localparam logic [7:0] REG_STRAY_ACKS = 8'h15;

  localparam logic [15:0] ID_VALUE = 16'h4D52;
  localparam logic [7:0] THRESHOLD_RESET = 8'd4;
  localparam logic [15:0] AGE_INTERVAL_RESET = 16'd64;
  localparam logic [7:0] DROOP_HOLD_RESET = 8'd16;

endpackage
