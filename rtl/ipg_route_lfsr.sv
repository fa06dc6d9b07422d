module ipg_route_lfsr
  import ipg_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               seed_write,
  input  logic [31:0]        seed,
  input  logic               advance,
  input  logic [17:0]        size,
  output logic [31:0]        state,
  output logic [INTER_W-1:0] draw
);

  localparam logic [31:0] TAPS = 32'h8020_0003;
  localparam int JUMP = 16;

  function automatic logic [31:0] step(input logic [31:0] value);
    step = (value >> 1) ^ (value[0] ? TAPS : 32'h0);
  endfunction

  // sixteen steps unrolled into a fixed xor network
  function automatic logic [31:0] jump(input logic [31:0] value);
    jump = value;
    for (int count = 0; count < JUMP; count++) begin
      jump = step(jump);
    end
  endfunction

  // the state one and two jumps ahead is kept so that a head draws from registers
  logic [31:0] loaded;
  logic [31:0] seed_ahead;
  logic [31:0] ahead;
  logic [31:0] ahead_twice;

  assign loaded = (seed == 32'h0) ? 32'h1 : seed;

  always_ff @(posedge clk) begin
    seed_ahead <= jump(loaded);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 32'h1;
      ahead <= jump(32'h1);
      ahead_twice <= jump(jump(32'h1));
    end else if (seed_write) begin
      state <= loaded;
      ahead <= seed_ahead;
      ahead_twice <= jump(seed_ahead);
    end else if (advance) begin
      state <= ahead;
      ahead <= ahead_twice;
      ahead_twice <= jump(ahead_twice);
    end
  end

  // the next draw is scaled from both candidate states and picked late by the advance
  logic [INTER_W-1:0] held_random;
  logic [INTER_W-1:0] advanced_random;
  logic [INTER_W-1:0] held_draw;
  logic [INTER_W-1:0] advanced_draw;

  assign held_random = seed_write ? {seed_ahead[4:0], seed_ahead[12:8], seed_ahead[20:16]} : {ahead[4:0], ahead[12:8], ahead[20:16]};
  assign advanced_random = {ahead_twice[4:0], ahead_twice[12:8], ahead_twice[20:16]};

  ipg_route_scale u_held (
    .random (held_random),
    .size   (size),
    .coord  (held_draw)
  );

  ipg_route_scale u_advanced (
    .random (advanced_random),
    .size   (size),
    .coord  (advanced_draw)
  );

  // a seed write lands after the steps of a head in the same cycle
  always_ff @(posedge clk) begin
    draw <= (advance & ~seed_write) ? advanced_draw : held_draw;
  end

endmodule
