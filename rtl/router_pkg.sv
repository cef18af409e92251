// Router package

package router_pkg;

  // Buffer depth in flits per VC
`ifdef ROUTER_BUFFER_DEPTH
  localparam int BUFFER_DEPTH = `ROUTER_BUFFER_DEPTH;
`else
  localparam int BUFFER_DEPTH = 3;
`endif

  // Sizes
  localparam int PORTS = 16;
  localparam int TILES = 8;
  localparam int VCS = 4;
  localparam int GROUPS = 64;
  localparam int ROW_INPUTS = 8;
  localparam int COLUMN_OUTPUTS = 4;
  localparam int FLIT_WIDTH = 72;
  localparam int PAYLOAD_WIDTH = 64;
  localparam int CONGESTION_WIDTH = 3 * PORTS;
  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // Flit control bits, above the payload
  localparam int CTRL_VC_LSB = 64;
  localparam int CTRL_HEAD = 66;
  localparam int CTRL_TAIL = 67;
  localparam int CTRL_ABORT = 68;

  // Head flit header fields, in the payload
  localparam int HDR_DEST_GROUP_LSB = 0;
  localparam int HDR_DEST_ROUTER_LSB = 6;
  localparam int HDR_DEST_TERMINAL_LSB = 9;
  localparam int HDR_INTER_GROUP_LSB = 11;
  localparam int HDR_PHASE_LSB = 17;
  localparam int HDR_GLOBAL_HOPS_LSB = 19;
  localparam int HDR_LOCAL_HOPS_LSB = 21;

  // Routing phases
  localparam logic [1:0] PHASE_MINIMAL = 2'd0;
  localparam logic [1:0] PHASE_VALIANT = 2'd1;
  localparam logic [1:0] PHASE_FINAL = 2'd2;

  // Route modes
  localparam logic [1:0] MODE_ADAPTIVE = 2'd0;
  localparam logic [1:0] MODE_MINIMAL = 2'd1;
  localparam logic [1:0] MODE_VALIANT = 2'd2;

  // Adaptive routing bias, in congestion levels
  localparam int PAR_THRESHOLD = 2;

  // Port numbers
  localparam logic [3:0] PORT_GLOBAL0 = 4'd0;
  localparam logic [3:0] PORT_GLOBAL1 = 4'd1;
  localparam logic [3:0] PORT_TERMINAL0 = 4'd2;
  localparam logic [3:0] PORT_GLOBAL2 = 4'd6;
  localparam logic [3:0] PORT_GLOBAL3 = 4'd7;
  localparam logic [3:0] PORT_LOCAL0 = 4'd8;
  localparam logic [3:0] PORT_GLOBAL4 = 4'd15;

  function automatic logic port_is_terminal(input logic [3:0] port);
    return port >= 4'd2 && port <= 4'd5;
  endfunction

  function automatic logic port_is_local(input logic [3:0] port);
    return port >= 4'd8 && port <= 4'd14;
  endfunction

  function automatic logic port_is_global(input logic [3:0] port);
    return !port_is_terminal(port) && !port_is_local(port);
  endfunction

  // Ring word fields
  localparam int RING_WIDTH = 48;
  localparam int RING_HOP_LSB = 44;
  localparam int RING_STATUS_LSB = 42;
  localparam int RING_OP_LSB = 40;
  localparam int RING_ADDR_LSB = 32;

  localparam logic [1:0] RING_STATUS_REQUEST = 2'd0;
  localparam logic [1:0] RING_STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] RING_STATUS_BUSY = 2'd2;

  localparam logic [1:0] RING_OP_FETCH = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ = 2'd2;

  // Ring stop spacing, in ring_clk cycles between accepted accesses
  localparam int RING_ACCESS_SPACING = 8;

  // Register map
  localparam logic [7:0] REG_TABLE_LAST = 8'h3f;
  localparam logic [7:0] REG_CONTROL = 8'h40;
  localparam logic [7:0] REG_IDENTITY = 8'h41;
  localparam logic [7:0] REG_TABLE_SELECT = 8'h42;
  localparam logic [7:0] REG_INPUT_COUNT = 8'h80;
  localparam logic [7:0] REG_OUTPUT_COUNT = 8'h90;
  localparam logic [7:0] REG_DISCARD_COUNT = 8'ha0;

endpackage
