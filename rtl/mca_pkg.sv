// ============================================================================
// mca_pkg.sv : shared sizes, field layouts and unit bus types
// ============================================================================
package mca_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_LANES      = 16;
  localparam int NUM_RSP_LANES  = 4;
  localparam int NUM_DESTS      = 64;
  localparam int TAGS_PER_BANK  = 256;
  localparam int INDEX_BITS     = 8;
  localparam int TAG_BITS       = 12;
  localparam int TXN_BITS       = 18;
  localparam int PORT_BITS      = 5;
  localparam int ACK_BITS       = 22;
  localparam int REQ_BITS       = 88;
  localparam int RSP_BITS       = 48;
  localparam int LANE_CREDITS   = 8;
  localparam int RSP_ENTRIES    = 8;
  localparam int SCAN_CHAINS    = 16;
  localparam int COUNT_BITS     = 16;
  localparam int FREE_BITS      = 13;

  // ---------------------------------------------------------------------------
  // Ack lane fields
  // ---------------------------------------------------------------------------
  localparam int ACK_PARITY     = 21;
  localparam int ACK_STATUS_LSB = 18;
  localparam int ACK_DEST_LSB   = 12;

  localparam logic [2:0] ACK_STATUS_OK    = 3'd0;
  localparam logic [2:0] ACK_STATUS_RETRY = 3'd1;

  // Status class kept in a lane buffer entry
  localparam logic [1:0] CLASS_OK    = 2'd0;
  localparam logic [1:0] CLASS_RETRY = 2'd1;
  localparam logic [1:0] CLASS_ERROR = 2'd2;

  // ---------------------------------------------------------------------------
  // Tag states
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TAG_FREE      = 2'd0;
  localparam logic [1:0] TAG_ALLOC     = 2'd1;
  localparam logic [1:0] TAG_ALLOC_ERR = 2'd2;
  localparam logic [1:0] TAG_RETIRED   = 2'd3;

  // ---------------------------------------------------------------------------
  // Response status
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RSP_OK      = 2'd0;
  localparam logic [1:0] RSP_ERROR   = 2'd1;
  localparam logic [1:0] RSP_TIMEOUT = 2'd2;

  // ---------------------------------------------------------------------------
  // Mask bus operations
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_ALLOC   = 2'd1;
  localparam logic [1:0] OP_RETIRE  = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // Core commands from the register file
  localparam logic [1:0] CMD_RETIRE    = 2'd1;
  localparam logic [1:0] CMD_RELEASE   = 2'd2;
  localparam logic [1:0] CMD_LOG_CLEAR = 2'd3;

  // ---------------------------------------------------------------------------
  // Unit bus types
  // ---------------------------------------------------------------------------
  // Context word, as stored in the context SRAM
  typedef struct packed {
    logic [7:0]           stamp;
    logic                 flush_ordered;
    logic [PORT_BITS-1:0] src_port;
    logic [TXN_BITS-1:0]  txn_id;
  } context_t;

  // Crossbar output register of one bank: one lane buffer entry
  typedef struct packed {
    logic                  valid;
    logic [INDEX_BITS-1:0] index;
    logic [3:0]            lane;
    logic [3:0]            group;
    logic [1:0]            status;
  } bank_ack_t;

  // Allocator to banks, shared by all banks. The index travels one edge
  // ahead on its own bus, reserve_index.
  typedef struct packed {
    logic                  valid;
    logic [3:0]            bank;
    logic [1:0]            op;
    logic [NUM_DESTS-1:0]  mask;
    context_t              ctx;
  } mask_bus_t;

  // Response fields, before parity
  typedef struct packed {
    context_t              ctx;
    logic [1:0]            status;
    logic [TAG_BITS-1:0]   tag;
  } response_t;

  // Core command after the clock-domain crossing
  typedef struct packed {
    logic [1:0]            op;
    logic [TAG_BITS-1:0]   tag;
    logic [TXN_BITS-1:0]   txn_id;
    logic [5:0]            destination;
  } command_t;

  // Timeout log request of one bank
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [TXN_BITS-1:0]   txn_id;
  } expired_t;

  // Bits above the lowest set bit of up to 16 requests. The prefix OR is
  // formed in four levels instead of the ripple that a subtraction maps to.
  function automatic logic [15:0] above_lowest(logic [15:0] requests);
    logic [15:0] above;
    above = requests << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // Lowest set bit of up to 16 requests, one-hot
  function automatic logic [15:0] lowest_one(logic [15:0] requests);
    return requests & ~above_lowest(requests);
  endfunction

  // Response word on a lane, parity added. Its src_port[4:3], bits 4:3,
  // name the response lane.
  localparam int RSP_LANE_LSB = 3;

  function automatic logic [RSP_BITS-1:0] response_word(response_t entry);
    logic [45:0] body;
    body = {entry.ctx.stamp, entry.ctx.flush_ordered, entry.status, entry.tag,
            entry.ctx.txn_id, entry.ctx.src_port};
    return {^body[45:23], ^body[22:0], body};
  endfunction

endpackage
