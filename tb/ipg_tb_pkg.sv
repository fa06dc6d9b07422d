package ipg_tb_pkg;

  // flit fields
  localparam int HEAD_BIT = 126;
  localparam int TAIL_BIT = 127;

  // transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_TABLE_PORT = 13'h004;
  localparam logic [12:0] ADDR_TRACKER = 13'h008;
  localparam logic [12:0] ADDR_BUSY = 13'h00C;
  localparam logic [12:0] ADDR_OWN = 13'h040;
  localparam logic [12:0] ADDR_SIZE = 13'h044;
  localparam logic [12:0] ADDR_BASE = 13'h048;
  localparam logic [12:0] ADDR_WEIGHT = 13'h04C;
  localparam logic [12:0] ADDR_BIAS = 13'h050;
  localparam logic [31:0] ID_VALUE = 32'h4950_4701;

  // crossbar ready policies
  typedef enum int {
    READY_LOW,
    READY_HIGH,
    READY_DROPS,
    READY_PATTERN,
    READY_REFUSE,
    READY_TARGET,
    READY_WINDOW,
    READY_PHASE,
    READY_PORT,
    READY_PLAN,
    READY_RANDOM
  } ready_mode_t;

  // occupancy stimulus
  typedef enum int {
    CREDIT_QUIET,
    CREDIT_RANDOM,
    CREDIT_PLAN,
    CREDIT_JUNK
  } credit_mode_t;

  // expected crossbar offer
  typedef struct packed {
    logic [127:0] flit;
    logic [5:0] port;
    logic [2:0] vc;
    logic head;
    logic tail;
    logic timed;
    logic alone;
    int sent;
  } expect_t;

  // route of one head
  typedef struct packed {
    logic [5:0] port;
    logic phase;
    logic [1:0] state;
    logic [14:0] inter;
    logic decided;
    logic valiant;
  } route_t;

  // one cycle of the occupancy plan
  typedef struct packed {
    logic [63:0] send;
    logic [63:0] send_phase;
    logic [63:0] ret;
    logic [63:0] return_phase;
  } credit_step_t;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic logic [31:0] lfsr_advance(logic [31:0] state, int steps);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < steps; i++)
      next = lfsr_step(next);
    return next;
  endfunction

  // coordinates are {x, y, z}, x in the top bits
  function automatic logic [4:0] coord(logic [14:0] point, int dim);
    return point[14 - 5 * dim -: 5];
  endfunction

  function automatic int hops(logic [14:0] from_point, logic [14:0] to_point);
    int count;
    count = 0;
    for (int d = 0; d < 3; d++)
      if (coord(from_point, d) != coord(to_point, d))
        count++;
    return count;
  endfunction

  function automatic logic [14:0] own_point(logic [31:0] own_reg);
    return {own_reg[4:0], own_reg[12:8], own_reg[20:16]};
  endfunction

  function automatic logic [5:0] field6(logic [31:0] value, int dim);
    return value[8 * dim +: 6];
  endfunction

  function automatic logic [5:0] port_toward(logic [31:0] own_reg, logic [31:0] base_reg, logic [14:0] target);
    logic [14:0] own;
    int c;
    int a;
    own = own_point(own_reg);
    for (int d = 0; d < 3; d++) begin
      c = coord(target, d);
      a = coord(own, d);
      if (c < a)
        return 6'(int'(field6(base_reg, d)) + c);
      if (c > a)
        return 6'(int'(field6(base_reg, d)) + c - 1);
    end
    return 6'd0;
  endfunction

  function automatic logic [5:0] table_port(logic [31:0] own_reg, logic [33:0] word);
    logic [14:0] own;
    own = own_point(own_reg);
    for (int d = 0; d < 3; d++)
      if (coord(word[32:18], d) != coord(own, d))
        return word[17 - 6 * d -: 6];
    return 6'd0;
  endfunction

  function automatic logic [14:0] draw(logic [31:0] state, logic [31:0] size_reg);
    logic [14:0] point;
    for (int d = 0; d < 3; d++)
      point[14 - 5 * d -: 5] = 5'((int'(state[8 * d +: 5]) * int'(field6(size_reg, d))) >> 5);
    return point;
  endfunction

  // head fields rewritten by the port
  function automatic logic [127:0] rewrite(logic [127:0] flit, route_t route);
    logic [127:0] out;
    out = flit;
    out[111:110] = route.state;
    out[109:95] = route.inter;
    out[90:85] = route.port;
    out[84] = route.phase;
    return out;
  endfunction

  function automatic logic [127:0] make_head(logic [7:0] dest, logic [5:0] term, logic [1:0] state,
                                             logic [14:0] inter, int flits, logic [83:0] payload);
    logic [127:0] flit;
    flit = '0;
    flit[HEAD_BIT] = 1'b1;
    flit[TAIL_BIT] = (flits == 1);
    flit[125:118] = dest;
    flit[117:112] = term;
    flit[111:110] = state;
    flit[109:95] = inter;
    flit[94:91] = 4'(flits - 1);
    flit[90:84] = 7'(payload >> 40);
    flit[83:0] = payload;
    return flit;
  endfunction

endpackage
