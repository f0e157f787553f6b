// =============================================================================
// ferret_pkg.sv -- shared types and constants
// =============================================================================

package ferret_pkg;

  // Slot states
  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_ALLOCATED = 2'd1;
  localparam logic [1:0] SLOT_STARTED   = 2'd2;
  localparam logic [1:0] SLOT_ANSWERED  = 2'd3;

  // Started task, as it waits in the start queue and runs in a segmenter
  typedef struct packed {
    logic [8:0]  slot;
    logic [63:0] handle;
    logic [31:0] stag;
    logic [63:0] address;
    logic [23:0] length;
    logic [11:0] index;
    logic [5:0]  session;
    logic        write;
  } task_entry_t;

  // Event counters
  localparam int EVENT_CMD_ACCEPTED    = 0;
  localparam int EVENT_CMD_MALFORMED   = 1;
  localparam int EVENT_CMD_WINDOW_DROP = 2;
  localparam int EVENT_WR_ISSUED       = 3;
  localparam int EVENT_RESP_SENT       = 4;
  localparam int EVENT_TC_ERROR        = 5;
  localparam int EVENT_TC_DROPPED      = 6;
  localparam int EVENT_CS_DROPPED      = 7;
  localparam int EVENT_NOTICE_SENT     = 8;
  localparam int EVENTS                = 9;

endpackage
