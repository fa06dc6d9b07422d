module ipg_route_decide
  import ipg_pkg::*;
#(
  parameter int ENTRIES = CLAIM_CYCLES - 1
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
  input  logic [LENGTH_W-1:0]   length,
  input  logic [14:0]           min_cost,
  input  logic [16:0]           val_cost,
  input  logic [9:0]            min_correction,
  input  logic [10:0]           val_correction_min,
  input  logic [10:0]           val_correction_val,
  output logic                  rt_valid,
  output logic [OUT_PORT_W-1:0] rt_port,
  output logic                  rt_phase,
  output logic [STATE_W-1:0]    rt_state,
  output logic [INTER_W-1:0]    rt_inter,
  output logic [ENTRIES-2:0]    entry_valid,
  output logic [OUT_PORT_W-1:0] entry_port [ENTRIES-1],
  output logic [ENTRIES-2:0]    entry_phase,
  output logic [LENGTH_W-1:0]   entry_length [ENTRIES]
);

  // decision loop: the previous head's decision selects the correction
  logic        previous_valiant;
  logic [15:0] min_total;
  logic [16:0] val_total;
  logic        valiant;

  assign min_total = 16'(min_cost) + (previous_valiant ? 16'd0 : 16'(min_correction));
  assign val_total = val_cost + (previous_valiant ? 17'(val_correction_val) : 17'(val_correction_min));
  assign valiant = head_decide & (val_total < 17'(min_total));

  // route register, loaded only by a head
  logic                  route_clk;
  logic [LENGTH_W-1:0]   rt_length;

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
      previous_valiant <= 1'b0;
      rt_port <= '0;
      rt_phase <= 1'b0;
      rt_state <= '0;
      rt_inter <= '0;
      rt_length <= '0;
    end else begin
      previous_valiant <= valiant;
      rt_port <= valiant ? val_port : fixed_port;
      rt_phase <= valiant ? 1'b0 : fixed_phase;
      rt_state <= valiant ? STATE_PHASE0 : fixed_state;
      rt_inter <= valiant ? draw : inter;
      rt_length <= length;
    end
  end

  // claim window, one entry per cycle whether or not it holds a head
  // the oldest entry keeps only its length because its match was taken a cycle earlier
  logic [ENTRIES-3:0]    history_valid;
  logic [OUT_PORT_W-1:0] history_port [ENTRIES-2];
  logic [ENTRIES-3:0]    history_phase;
  logic [LENGTH_W-1:0]   history_length [ENTRIES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[ENTRIES-4:0], rt_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_port[0] <= rt_port;
    history_phase <= {history_phase[ENTRIES-4:0], rt_phase};
    for (int k = 1; k < ENTRIES - 2; k++) begin
      history_port[k] <= history_port[k-1];
    end
    history_length[0] <= rt_length;
    for (int k = 1; k < ENTRIES - 1; k++) begin
      history_length[k] <= history_length[k-1];
    end
  end

  assign entry_valid = {history_valid, rt_valid};
  assign entry_phase = {history_phase, rt_phase};
  assign entry_port[0] = rt_port;
  assign entry_length[0] = rt_length;

  for (genvar k = 1; k < ENTRIES - 1; k++) begin : g_entry
    assign entry_port[k] = history_port[k-1];
  end

  for (genvar k = 1; k < ENTRIES; k++) begin : g_length
    assign entry_length[k] = history_length[k-1];
  end

endmodule
