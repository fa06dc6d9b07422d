module ipg_route_toward
  import ipg_pkg::*;
(
  input  logic [INTER_W-1:0]    own,
  input  logic [17:0]           base,
  input  logic [INTER_W-1:0]    target,
  output logic [OUT_PORT_W-1:0] port,
  output logic [2:0]            differs
);

  logic [OUT_PORT_W-1:0] dimension_port [3];

  // dimension 0 is x. Ports toward lower coordinates come first and the own coordinate has none.
  for (genvar d = 0; d < 3; d++) begin : g_dim
    logic [COORD_W-1:0]    own_coord;
    logic [COORD_W-1:0]    target_coord;
    logic [OUT_PORT_W-1:0] offset;

    assign own_coord = own[(2-d)*COORD_W +: COORD_W];
    assign target_coord = target[(2-d)*COORD_W +: COORD_W];
    assign offset = base[(2-d)*6 +: 6] + OUT_PORT_W'(target_coord);
    assign differs[d] = target_coord != own_coord;
    assign dimension_port[d] = (target_coord > own_coord) ? offset - 6'd1 : offset;
  end

  // first unaligned dimension
  assign port = differs[0] ? dimension_port[0] : (differs[1] ? dimension_port[1] : dimension_port[2]);

endmodule
