module ipg_route_cost
  import ipg_pkg::*;
#(
  parameter int ENTRIES = CLAIM_CYCLES - 1
) (
  input  logic [OCC_W-1:0]      occ,
  input  logic [OUT_PORT_W-1:0] min_port,
  input  logic [OUT_PORT_W-1:0] val_port,
  input  logic [5:0]            min_factor,
  input  logic [6:0]            val_factor,
  input  logic [15:0]           bias,
  input  logic [ENTRIES-2:0]    min_match,
  input  logic [ENTRIES-2:0]    val_match,
  input  logic                  latest_valid,
  input  logic [OUT_PORT_W-1:0] latest_port,
  input  logic                  latest_phase,
  input  logic [LENGTH_W-1:0]   entry_length [ENTRIES],
  input  logic                  previous_valid,
  input  logic                  previous_decide,
  input  logic [OUT_PORT_W-1:0] previous_port,
  input  logic                  previous_phase,
  input  logic [OUT_PORT_W-1:0] previous_val_port,
  input  logic [LENGTH_W-1:0]   previous_length,
  output logic [14:0]           min_cost,
  output logic [16:0]           val_cost,
  output logic [9:0]            min_correction,
  output logic [10:0]           val_correction_min,
  output logic [10:0]           val_correction_val
);

  // occupancy levels, minimal path in phase 1 and Valiant path in phase 0
  logic [LEVEL_W-1:0] min_level;
  logic [LEVEL_W-1:0] val_level;

  assign min_level = occ[{min_port, 1'b1} * LEVEL_W +: LEVEL_W];
  assign val_level = occ[{val_port, 1'b0} * LEVEL_W +: LEVEL_W];

  // claims of heads 2 to 16 cycles older, where stage 2 has compared all but the latest
  logic [ENTRIES-1:0] min_hit;
  logic [ENTRIES-1:0] val_hit;

  assign min_hit[0] = latest_valid & latest_phase & (latest_port == min_port);
  assign val_hit[0] = latest_valid & ~latest_phase & (latest_port == val_port);
  assign min_hit[ENTRIES-1:1] = min_match;
  assign val_hit[ENTRIES-1:1] = val_match;

  logic [7:0] min_claim;
  logic [7:0] val_claim;

  always_comb begin
    min_claim = '0;
    val_claim = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      min_claim = min_claim + (min_hit[k] ? 8'(entry_length[k]) + 8'd1 : 8'd0);
      val_claim = val_claim + (val_hit[k] ? 8'(entry_length[k]) + 8'd1 : 8'd0);
    end
  end

  // path costs
  logic [8:0] min_load;
  logic [8:0] val_load;

  assign min_load = {2'b00, min_level, 3'b000} + 9'(min_claim);
  assign val_load = {2'b00, val_level, 3'b000} + 9'(val_claim);
  assign min_cost = 15'(min_factor) * 15'(min_load);
  assign val_cost = 17'(val_factor) * 17'(val_load) + 17'(bias);

  // corrections for the head one cycle older, whose decision is still open
  logic [4:0] previous_claim;
  logic       min_after_min;
  logic       val_after_min;
  logic       val_after_val;

  assign previous_claim = 5'(previous_length) + 5'd1;
  assign min_after_min = previous_valid & previous_phase & (previous_port == min_port);
  assign val_after_min = previous_valid & ~previous_phase & (previous_port == val_port);
  assign val_after_val = previous_valid & previous_decide & (previous_val_port == val_port);

  assign min_correction = min_after_min ? 10'(min_factor) * 10'(previous_claim) : 10'd0;
  assign val_correction_min = val_after_min ? 11'(val_factor) * 11'(previous_claim) : 11'd0;
  assign val_correction_val = val_after_val ? 11'(val_factor) * 11'(previous_claim) : 11'd0;

endmodule
