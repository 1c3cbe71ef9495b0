// Madtom-PTS shared constants and record layouts
package pts_pkg;

  // sizes
  localparam int JOIN_WAYS = 2;
  localparam int QUEUE_DEPTH = 24;
  localparam int SLICES = 8;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int OUT_FIFO_DEPTH = 64;

  // scan
  localparam int HUB_SCAN_CHAINS = 6;
  localparam int SLICE_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = HUB_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // input record header
  localparam logic [3:0] TYPE_INGRESS = 4'd1;
  localparam logic [3:0] TYPE_TM = 4'd2;
  localparam logic [3:0] TYPE_EGRESS = 4'd3;

  // emit reasons in the status word
  localparam logic [2:0] REASON_STITCHED = 3'd0;
  localparam logic [2:0] REASON_ORPHAN = 3'd1;
  localparam logic [2:0] REASON_EVICTED = 3'd2;
  localparam logic [2:0] REASON_TIMEOUT = 3'd3;
  localparam logic [2:0] REASON_NO_TM = 3'd4;

  // age stamps and configuration
  localparam int STAMP_BITS = 17;
  localparam int TIMEOUT_CAP = 65536;
  localparam int TIMEOUT_RESET = 65536;
  localparam int PRESCALER_RESET = 1023;
  localparam int SWEEP_FORCE_CYCLES = 16;

  // register ring frame
  localparam int RING_NODE_BITS = 4;
  localparam int RING_ADDR_BITS = 4;
  localparam int RING_DATA_BITS = 32;
  localparam logic [31:0] BLOCK_ID = 32'h4D50_5453;

endpackage
