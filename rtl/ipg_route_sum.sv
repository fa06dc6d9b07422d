module ipg_route_sum #(
  parameter int ROWS = 3,
  parameter int KEEP = 2,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [KEEP]
);

  // carry-save reduction, one level of full adders per instance, down to KEEP rows
  if (ROWS <= KEEP) begin : g_done
    for (genvar r = 0; r < KEEP; r++) begin : g_out
      if (r < ROWS) begin : g_row
        assign reduced[r] = rows[r];
      end else begin : g_zero
        assign reduced[r] = '0;
      end
    end
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT = 2 * GROUPS + ROWS % 3;

    logic [WIDTH-1:0] next_rows [NEXT];

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];

      // the carry out of the top bit is dropped, so the rows add up modulo 2^WIDTH
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    // leftover rows skip this level, so late rows belong at the end
    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    ipg_route_sum #(
      .ROWS  (NEXT),
      .KEEP  (KEEP),
      .WIDTH (WIDTH)
    ) u_next (
      .rows    (next_rows),
      .reduced (reduced)
    );
  end

endmodule
