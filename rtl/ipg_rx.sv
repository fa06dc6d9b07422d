module ipg_rx
  import ipg_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              rx_valid,
  input  logic [2:0]        rx_vc,
  input  logic [FLIT_W-1:0] rx_flit,
  output logic              rcv_valid,
  output logic [2:0]        rcv_vc,
  output logic [FLIT_W-1:0] rcv_flit,
  output logic              next_valid,
  output logic [2:0]        next_vc,
  output logic [FLIT_W-1:0] next_flit,
  output logic              wr_valid,
  output logic [2:0]        wr_vc,
  output logic [FLIT_W-1:0] wr_flit
);

  // receive register and four delay stages
  localparam int STAGES = 5;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] stage_clk;
  logic [2:0]        vc [STAGES];
  logic [FLIT_W-1:0] flit [STAGES];
  logic [STAGES-1:0] in_valid;
  logic [2:0]        in_vc [STAGES];
  logic [FLIT_W-1:0] in_flit [STAGES];

  assign in_valid[0] = rx_valid;
  assign in_vc[0] = rx_vc;
  assign in_flit[0] = rx_flit;

  for (genvar k = 1; k < STAGES; k++) begin : g_chain
    assign in_valid[k] = valid[k-1];
    assign in_vc[k] = vc[k-1];
    assign in_flit[k] = flit[k-1];
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    assign load[k] = in_valid[k] | rst;

    ipg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[k] <= 1'b0;
      end else begin
        valid[k] <= in_valid[k];
      end
    end

    logic [2:0]        stage_vc;
    logic [FLIT_W-1:0] stage_flit;

    always_ff @(posedge stage_clk[k]) begin
      if (rst) begin
        stage_vc <= '0;
        stage_flit <= '0;
      end else begin
        stage_vc <= in_vc[k];
        stage_flit <= in_flit[k];
      end
    end

    assign vc[k] = stage_vc;
    assign flit[k] = stage_flit;
  end

  assign rcv_valid = valid[0];
  assign rcv_vc = vc[0];
  assign rcv_flit = flit[0];

  assign next_valid = valid[STAGES-2];
  assign next_vc = vc[STAGES-2];
  assign next_flit = flit[STAGES-2];

  assign wr_valid = valid[STAGES-1];
  assign wr_vc = vc[STAGES-1];
  assign wr_flit = flit[STAGES-1];

endmodule
