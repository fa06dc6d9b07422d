module ipg_route_lfsr (
  input  logic        clk,
  input  logic        rst,
  input  logic        seed_write,
  input  logic [31:0] seed,
  input  logic        advance,
  output logic [31:0] state,
  output logic [14:0] draw
);

  localparam logic [31:0] TAPS = 32'h8020_0003;
  localparam int JUMP = 16;

  function automatic logic [31:0] step(input logic [31:0] value);
    step = (value >> 1) ^ (value[0] ? TAPS : 32'h0);
  endfunction

  // row i selects the state bits whose parity gives bit i after the jump
  function automatic logic [31:0][31:0] jump_matrix();
    logic [31:0] column;
    jump_matrix = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = 32'h1 << bit_index;
      for (int count = 0; count < JUMP; count++) begin
        column = step(column);
      end
      for (int row = 0; row < 32; row++) begin
        jump_matrix[row][bit_index] = column[row];
      end
    end
  endfunction

  localparam logic [31:0][31:0] MATRIX = jump_matrix();

  logic [31:0] base;
  logic [31:0] jumped;

  // a seed write lands before the steps of a head in the same cycle
  assign base = seed_write ? ((seed == 32'h0) ? 32'h1 : seed) : state;

  for (genvar row = 0; row < 32; row++) begin : g_jump
    assign jumped[row] = ^(MATRIX[row] & base);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 32'h1;
    end else if (advance) begin
      state <= jumped;
    end else begin
      state <= base;
    end
  end

  // random coordinates {x, y, z} from bits 4:0, 12:8 and 20:16
  assign draw = {jumped[4:0], jumped[12:8], jumped[20:16]};

endmodule
