module ipg_route_path
  import ipg_pkg::*;
(
  input  logic [INTER_W-1:0]    own,
  input  logic [TABLE_W-1:0]    word,
  input  logic [STATE_W-1:0]    state,
  input  logic [TERM_W-1:0]     term,
  input  logic [INTER_W-1:0]    target,
  input  logic [2:0]            target_differs,
  input  logic [OUT_PORT_W-1:0] target_port,
  output logic [OUT_PORT_W-1:0] fixed_port,
  output logic                  fixed_phase,
  output logic [STATE_W-1:0]    fixed_state,
  output logic                  decide,
  output logic [OUT_PORT_W-1:0] min_port,
  output logic [1:0]            hops_min,
  output logic [2:0]            hops_val
);

  logic [OUT_PORT_W-1:0] table_port [3];
  logic [2:0]            dest_differs;
  logic [2:0]            leg_differs;

  // dimension 0 is x
  for (genvar d = 0; d < 3; d++) begin : g_dim
    logic [COORD_W-1:0] own_coord;
    logic [COORD_W-1:0] dest_coord;
    logic [COORD_W-1:0] target_coord;

    assign own_coord = own[(2-d)*COORD_W +: COORD_W];
    assign target_coord = target[(2-d)*COORD_W +: COORD_W];
    assign dest_coord = word[TABLE_COORD_LSB + (2-d)*COORD_W +: COORD_W];
    assign table_port[d] = word[TABLE_PORT_Z_LSB + (2-d)*OUT_PORT_W +: OUT_PORT_W];
    assign dest_differs[d] = dest_coord != own_coord;
    assign leg_differs[d] = target_coord != dest_coord;
  end

  // minimal port, first unaligned dimension toward the destination
  assign min_port = dest_differs[0] ? table_port[0] : (dest_differs[1] ? table_port[1] : table_port[2]);

  // hop counts
  assign hops_min = 2'(dest_differs[0]) + 2'(dest_differs[1]) + 2'(dest_differs[2]);
  assign hops_val = 3'(target_differs[0]) + 3'(target_differs[1]) + 3'(target_differs[2]) + 3'(leg_differs[0]) + 3'(leg_differs[1]) + 3'(leg_differs[2]);

  // routing steps
  logic phase0;
  logic at_target;
  logic flip;
  logic at_dest;
  logic eject;

  assign phase0 = state == STATE_PHASE0;
  assign at_target = target_differs == 3'b000;
  assign flip = phase0 & at_target;
  assign at_dest = ~word[TABLE_VALID_BIT] | (dest_differs == 3'b000);
  assign eject = (~phase0 | flip) & at_dest;
  assign decide = (state == STATE_NEW) & ~eject & ~at_target;

  always_comb begin
    if (eject) begin
      fixed_port = term;
      fixed_phase = 1'b1;
      fixed_state = STATE_PHASE1;
    end else if (phase0 & ~flip) begin
      fixed_port = target_port;
      fixed_phase = 1'b0;
      fixed_state = STATE_PHASE0;
    end else begin
      fixed_port = min_port;
      fixed_phase = 1'b1;
      fixed_state = STATE_PHASE1;
    end
  end

endmodule
