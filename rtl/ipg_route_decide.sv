module ipg_route_decide
  import ipg_pkg::*;
#(
  parameter int ENTRIES = CLAIM_CYCLES - 2,
  parameter int SUM_W = 18
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic                  head_decide,
  input  logic [OUT_PORT_W-1:0] fixed_port,
  input  logic                  fixed_phase,
  input  logic [STATE_W-1:0]    fixed_state,
  input  logic [OUT_PORT_W-1:0] val_port,
  input  logic [INTER_W-1:0]    inter,
  input  logic [INTER_W-1:0]    draw,
  input  logic [7:0]            min_claim,
  input  logic [9:0]            min_claim_triple,
  input  logic [7:0]            val_claim,
  input  logic [13:0]           min_cost [2],
  input  logic [16:0]           val_cost [2],
  input  logic [SUM_W-1:0]      level_row,
  input  logic [SUM_W-1:0]      correction_fixed,
  input  logic [SUM_W-1:0]      correction_valiant,
  output logic [OUT_PORT_W-1:0] next_port,
  output logic                  next_phase,
  output logic                  next_valiant,
  output logic                  rt_valid,
  output logic [OUT_PORT_W-1:0] rt_port,
  output logic                  rt_phase,
  output logic [STATE_W-1:0]    rt_state,
  output logic [INTER_W-1:0]    rt_inter,
  output logic                  rt_valiant,
  output logic [7:0]            rt_claim,
  output logic [9:0]            rt_claim_triple,
  output logic [ENTRIES-2:0]    history_valid,
  output logic [OUT_PORT_W-1:0] history_port [ENTRIES-1],
  output logic [ENTRIES-2:0]    history_phase,
  output logic [7:0]            history_claim [ENTRIES],
  output logic [9:0]            history_claim_triple [ENTRIES]
);

  // Both outcomes of the previous head are compared here, and its decision
  // only selects. min - val - 1 is negative exactly when the head stays
  // minimal. The two inverted Valiant rows owe 2, and the level row carries
  // the constant.
  localparam int W = SUM_W;

  logic [W-1:0] fixed_rows [6];
  logic [W-1:0] valiant_rows [6];
  logic [W-1:0] fixed_reduced [2];
  logic [W-1:0] valiant_reduced [2];
  logic         valiant_after_fixed;
  logic         valiant_after_valiant;
  logic         valiant;

  assign fixed_rows[0] = W'(min_cost[0]);
  assign fixed_rows[1] = W'(min_cost[1]);
  assign fixed_rows[2] = ~W'(val_cost[0]);
  assign fixed_rows[3] = ~W'(val_cost[1]);
  assign fixed_rows[4] = level_row;
  assign fixed_rows[5] = correction_fixed;

  for (genvar r = 0; r < 5; r++) begin : g_common
    assign valiant_rows[r] = fixed_rows[r];
  end

  assign valiant_rows[5] = correction_valiant;

  ipg_route_sum #(
    .ROWS  (6),
    .KEEP  (2),
    .WIDTH (W)
  ) u_fixed (
    .rows    (fixed_rows),
    .reduced (fixed_reduced)
  );

  ipg_route_sum #(
    .ROWS  (6),
    .KEEP  (2),
    .WIDTH (W)
  ) u_valiant (
    .rows    (valiant_rows),
    .reduced (valiant_reduced)
  );

  // sign of a two-row sum, with a parallel prefix carry into the top bit
  function automatic logic sign_of(input logic [W-1:0] a, input logic [W-1:0] b);
    logic [W-2:0] generate_bits;
    logic [W-2:0] propagate_bits;
    generate_bits = a[W-2:0] & b[W-2:0];
    propagate_bits = a[W-2:0] ^ b[W-2:0];
    for (int distance = 1; distance < W - 1; distance = 2 * distance) begin
      for (int i = W - 2; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    sign_of = a[W-1] ^ b[W-1] ^ generate_bits[W-2];
  endfunction

  assign valiant_after_fixed = ~sign_of(fixed_reduced[0], fixed_reduced[1]);
  assign valiant_after_valiant = ~sign_of(valiant_reduced[0], valiant_reduced[1]);
  assign valiant = head_decide & (rt_valiant ? valiant_after_valiant : valiant_after_fixed);
  assign next_port = valiant ? val_port : fixed_port;
  assign next_phase = ~valiant & fixed_phase;
  assign next_valiant = valiant;

  // route register, loaded only by a head
  logic route_clk;

  ipg_clock_gate u_gate (
    .clk         (clk),
    .enable      (head_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= head_valid;
    end
  end

  always_ff @(posedge route_clk) begin
    if (rst) begin
      rt_valiant <= 1'b0;
      rt_port <= '0;
      rt_phase <= 1'b0;
      rt_state <= '0;
      rt_inter <= '0;
      rt_claim <= '0;
      rt_claim_triple <= '0;
    end else begin
      rt_valiant <= valiant;
      rt_port <= next_port;
      rt_phase <= next_phase;
      rt_state <= valiant ? STATE_PHASE0 : fixed_state;
      rt_inter <= valiant ? draw : inter;
      rt_claim <= next_phase ? min_claim : val_claim;
      rt_claim_triple <= min_claim_triple;
    end
  end

  // claim window, one entry per cycle whether or not it holds a head
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[ENTRIES-3:0], rt_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_phase <= {history_phase[ENTRIES-3:0], rt_phase};
    history_port[0] <= rt_port;
    for (int k = 1; k < ENTRIES - 1; k++) begin
      history_port[k] <= history_port[k-1];
    end
    history_claim[0] <= rt_claim;
    history_claim_triple[0] <= rt_claim_triple;
    for (int k = 1; k < ENTRIES; k++) begin
      history_claim[k] <= history_claim[k-1];
      history_claim_triple[k] <= history_claim_triple[k-1];
    end
  end

endmodule
