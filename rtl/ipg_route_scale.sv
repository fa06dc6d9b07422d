module ipg_route_scale
  import ipg_pkg::*;
(
  input  logic [INTER_W-1:0] random,
  input  logic [17:0]        size,
  output logic [INTER_W-1:0] coord
);

  // (r * size) >> 5 per dimension, random and coord as {x, y, z}
  for (genvar d = 0; d < 3; d++) begin : g_dim
    logic [10:0] rows [COORD_W];
    logic [10:0] reduced [2];

    for (genvar b = 0; b < COORD_W; b++) begin : g_row
      assign rows[b] = random[(2-d)*COORD_W+b] ? 11'(size[(2-d)*6 +: 6]) << b : 11'd0;
    end

    ipg_route_sum #(
      .ROWS  (COORD_W),
      .KEEP  (2),
      .WIDTH (11)
    ) u_sum (
      .rows    (rows),
      .reduced (reduced)
    );

    assign coord[(2-d)*COORD_W +: COORD_W] = COORD_W'((reduced[0] + reduced[1]) >> 5);
  end

endmodule
