module ipg_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_rst_n
);

  logic rst_n_stage;

  // two stages, no reset on the pipeline itself
  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n;
  end

  // the top logic and the partitions take separate copies of stage two
  always_ff @(posedge clk) begin
    rst <= ~rst_n_stage;
    port_rst_n <= rst_n_stage;
  end

endmodule
