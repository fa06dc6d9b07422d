module ipg_route_cost
  import ipg_pkg::*;
#(
  parameter int ENTRIES = CLAIM_CYCLES - 2,
  parameter int SUM_W = 18
) (
  input  logic [OCC_W-1:0]      occ,
  input  logic [OUT_PORT_W-1:0] min_port,
  input  logic [OUT_PORT_W-1:0] val_port,
  input  logic [7:0]            min_port_high,
  input  logic [7:0]            min_port_low,
  input  logic [7:0]            val_port_high,
  input  logic [7:0]            val_port_low,
  input  logic [1:0]            hops_min,
  input  logic [2:0]            hops_val,
  input  logic [5:0]            min_factor,
  input  logic [6:0]            val_factor,
  input  logic [15:0]           bias,
  input  logic [ENTRIES-1:0]    min_match,
  input  logic [11:0]           val_claims [3],
  input  logic [7:0]            entry_claim [ENTRIES],
  input  logic [9:0]            entry_claim_triple [ENTRIES],
  input  logic                  latest_valiant,
  input  logic                  latest_min_fixed,
  input  logic                  latest_val_fixed,
  input  logic                  latest_val_valiant,
  input  logic [7:0]            latest_claim,
  input  logic [9:0]            latest_claim_triple,
  input  logic                  previous_valid,
  input  logic                  previous_decide,
  input  logic [OUT_PORT_W-1:0] previous_port,
  input  logic                  previous_phase,
  input  logic [OUT_PORT_W-1:0] previous_val_port,
  input  logic [7:0]            previous_min_claim,
  input  logic [9:0]            previous_min_claim_triple,
  input  logic [7:0]            previous_val_claim,
  output logic [13:0]           min_cost [2],
  output logic [16:0]           val_cost [2],
  output logic [SUM_W-1:0]      level_row,
  output logic [SUM_W-1:0]      correction_fixed,
  output logic [SUM_W-1:0]      correction_valiant
);

  // claims are kept weighted by their path weight, so only the hop count multiplies them here
  function automatic logic [9:0] times_hops(input logic [1:0] hops, input logic [7:0] claim, input logic [9:0] claim_triple);
    case (hops)
      2'd1: times_hops = 10'(claim);
      2'd2: times_hops = {1'b0, claim, 1'b0};
      2'd3: times_hops = claim_triple;
      default: times_hops = '0;
    endcase
  endfunction

  // Occupancy levels, minimal path in phase 1 and Valiant path in phase 0.
  // The ports come as one-hot halves from stage 2, so each select bit drives
  // 32 gates instead of a 64-way select tree.
  logic [LEVEL_W-1:0] min_group [8];
  logic [LEVEL_W-1:0] val_group [8];
  logic [LEVEL_W-1:0] min_level;
  logic [LEVEL_W-1:0] val_level;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      min_group[g] = '0;
      val_group[g] = '0;
      for (int l = 0; l < 8; l++) begin
        min_group[g] = min_group[g] | ({LEVEL_W{min_port_low[l]}} & occ[(2*(8*g+l)+1)*LEVEL_W +: LEVEL_W]);
        val_group[g] = val_group[g] | ({LEVEL_W{val_port_low[l]}} & occ[2*(8*g+l)*LEVEL_W +: LEVEL_W]);
      end
    end
    min_level = '0;
    val_level = '0;
    for (int g = 0; g < 8; g++) begin
      min_level = min_level | ({LEVEL_W{min_port_high[g]}} & min_group[g]);
      val_level = val_level | ({LEVEL_W{val_port_high[g]}} & val_group[g]);
    end
  end

  // level terms, a multiple of hops x weight picked by the level
  logic [10:0] min_multiple [16];
  logic [10:0] val_multiple [16];

  for (genvar k = 0; k < 16; k++) begin : g_multiple
    assign min_multiple[k] = 11'(min_factor) * 11'(k);
    assign val_multiple[k] = 11'(val_factor) * 11'(k);
  end

  logic [10:0] min_level_cost;
  logic [10:0] val_level_cost;

  assign min_level_cost = min_multiple[min_level];
  assign val_level_cost = val_multiple[val_level];

  // Both level terms leave as one row, 8 x (min - val). Its three low bits
  // carry the constant 1 of the compare (two inverted Valiant rows owe 2,
  // and the strict compare takes 1 off).
  logic [SUM_W-4:0] level_difference;

  assign level_difference = (SUM_W-3)'(min_level_cost) - (SUM_W-3)'(val_level_cost);
  assign level_row = {level_difference, 3'b001};

  // minimal path: one row per claim window entry, the head two cycles older last
  logic [13:0] min_rows [ENTRIES+1];
  logic        latest_min;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_min_row
    assign min_rows[k] = min_match[k] ? 14'(times_hops(hops_min, entry_claim[k], entry_claim_triple[k])) : 14'd0;
  end

  assign latest_min = latest_min_fixed & ~latest_valiant;
  assign min_rows[ENTRIES] = latest_min ? 14'(times_hops(hops_min, latest_claim, latest_claim_triple)) : 14'd0;

  ipg_route_sum #(
    .ROWS  (ENTRIES + 1),
    .KEEP  (2),
    .WIDTH (14)
  ) u_min_sum (
    .rows    (min_rows),
    .reduced (min_cost)
  );

  // Valiant path: the claim rows from stage 2 and the head two cycles older, times the hops, plus the bias
  logic        latest_val;
  logic [16:0] val_rows [13];

  assign latest_val = latest_valiant ? latest_val_valiant : latest_val_fixed;

  for (genvar b = 0; b < 3; b++) begin : g_val_row
    for (genvar r = 0; r < 3; r++) begin : g_claim
      assign val_rows[4*b+r] = hops_val[b] ? 17'(val_claims[r]) << b : 17'd0;
    end
    assign val_rows[4*b+3] = (hops_val[b] & latest_val) ? 17'(latest_claim) << b : 17'd0;
  end

  assign val_rows[12] = 17'(bias);

  ipg_route_sum #(
    .ROWS  (13),
    .KEEP  (2),
    .WIDTH (17)
  ) u_val_sum (
    .rows    (val_rows),
    .reduced (val_cost)
  );

  // corrections for the head one cycle older, whose decision is still open
  logic        min_after_fixed;
  logic        val_after_fixed;
  logic        val_after_valiant;
  logic [10:0] previous_val_cost;

  assign min_after_fixed = previous_valid & previous_phase & (previous_port == min_port);
  assign val_after_fixed = previous_valid & ~previous_phase & (previous_port == val_port);
  assign val_after_valiant = previous_valid & previous_decide & (previous_val_port == val_port);
  assign previous_val_cost = 11'(hops_val) * 11'(previous_val_claim);

  // each outcome of the previous head leaves as one signed row
  logic [9:0]  min_correction;
  logic [10:0] val_correction_fixed;
  logic [10:0] val_correction_valiant;

  assign min_correction = min_after_fixed ? times_hops(hops_min, previous_min_claim, previous_min_claim_triple) : 10'd0;
  assign val_correction_fixed = val_after_fixed ? previous_val_cost : 11'd0;
  assign val_correction_valiant = val_after_valiant ? previous_val_cost : 11'd0;
  assign correction_fixed = SUM_W'(min_correction) - SUM_W'(val_correction_fixed);
  assign correction_valiant = SUM_W'(0) - SUM_W'(val_correction_valiant);

endmodule
