module ipg_route_decide
  import ipg_pkg::*;
#(
  parameter int ENTRIES = CLAIM_CYCLES - 2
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
  input  logic [10:0]           min_level_cost,
  input  logic [10:0]           val_level_cost,
  input  logic [9:0]            min_correction,
  input  logic [10:0]           val_correction_fixed,
  input  logic [10:0]           val_correction_valiant,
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

  // both outcomes of the previous head are compared here, its decision only selects
  // min - val - 1 is negative exactly when the head stays minimal. Each of the four subtracted
  // rows is inverted and owes a one, so together with the -1 the constant row is 3.
  localparam int W = 18;

  logic [W-1:0] fixed_rows [9];
  logic [W-1:0] valiant_rows [9];
  logic [W-1:0] fixed_reduced [2];
  logic [W-1:0] valiant_reduced [2];
  logic [W-1:0] after_fixed;
  logic [W-1:0] after_valiant;
  logic         valiant_after_fixed;
  logic         valiant_after_valiant;
  logic         valiant;

  assign fixed_rows[0] = W'(min_cost[0]);
  assign fixed_rows[1] = W'(min_cost[1]);
  assign fixed_rows[2] = W'({min_level_cost, 3'b000});
  assign fixed_rows[3] = ~W'(val_cost[0]);
  assign fixed_rows[4] = ~W'(val_cost[1]);
  assign fixed_rows[5] = ~W'({val_level_cost, 3'b000});
  assign fixed_rows[6] = W'(3);
  assign fixed_rows[7] = W'(min_correction);
  assign fixed_rows[8] = ~W'(val_correction_fixed);

  for (genvar r = 0; r < 7; r++) begin : g_common
    assign valiant_rows[r] = fixed_rows[r];
  end

  assign valiant_rows[7] = '0;
  assign valiant_rows[8] = ~W'(val_correction_valiant);

  ipg_route_sum #(
    .ROWS  (9),
    .KEEP  (2),
    .WIDTH (W)
  ) u_fixed (
    .rows    (fixed_rows),
    .reduced (fixed_reduced)
  );

  ipg_route_sum #(
    .ROWS  (9),
    .KEEP  (2),
    .WIDTH (W)
  ) u_valiant (
    .rows    (valiant_rows),
    .reduced (valiant_reduced)
  );

  assign after_fixed = fixed_reduced[0] + fixed_reduced[1];
  assign after_valiant = valiant_reduced[0] + valiant_reduced[1];
  assign valiant_after_fixed = ~after_fixed[W-1];
  assign valiant_after_valiant = ~after_valiant[W-1];
  assign valiant = head_decide & (rt_valiant ? valiant_after_valiant : valiant_after_fixed);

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
      rt_port <= valiant ? val_port : fixed_port;
      rt_phase <= ~valiant & fixed_phase;
      rt_state <= valiant ? STATE_PHASE0 : fixed_state;
      rt_inter <= valiant ? draw : inter;
      rt_claim <= (~valiant & fixed_phase) ? min_claim : val_claim;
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
