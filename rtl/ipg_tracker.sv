module ipg_tracker
  import ipg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [OUTPUTS-1:0] cr_send,
  input  logic [OUTPUTS-1:0] cr_send_phase,
  input  logic [OUTPUTS-1:0] cr_return,
  input  logic [OUTPUTS-1:0] cr_return_phase,
  input  logic [OUTPUTS-1:0] cr_link_up,
  input  logic underflow_clear,
  output logic underflow,
  output logic [OCC_W-1:0] occ_level
);

  localparam int COUNT_W = 8;
  localparam int GROUP = 4;
  localparam int GROUPS = OUTPUTS / GROUP;

  logic [OUTPUTS-1:0] send_q;
  logic [OUTPUTS-1:0] send_phase_q;
  logic [OUTPUTS-1:0] return_q;
  logic [OUTPUTS-1:0] return_phase_q;
  logic [OUTPUTS-1:0] link_q;
  logic [OUTPUTS-1:0] count_enable;
  logic [OUTPUTS-1:0] count_enable_q;
  logic [2*OUTPUTS-1:0] underflow_hit;
  logic [2*OUTPUTS-1:0][COUNT_W-1:0] counts;

  // cr_ input register, events count only behind a link that is up
  always_ff @(posedge clk) begin
    send_q <= cr_send;
    send_phase_q <= cr_send_phase;
    return_q <= cr_return;
    return_phase_q <= cr_return_phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_q <= '0;
    end else begin
      link_q <= cr_link_up;
    end
  end

  // counters, one clock gate each
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [1:0] gate_enable;

    assign count_enable[o] = |gate_enable;

    for (genvar ph = 0; ph < 2; ph++) begin : g_phase
      logic [COUNT_W-1:0] count;
      logic count_clk;
      logic up;
      logic down;
      logic full;
      logic empty;
      logic step;

      assign up = link_q[o] & send_q[o] & (send_phase_q[o] == 1'(ph));
      assign down = link_q[o] & return_q[o] & (return_phase_q[o] == 1'(ph));
      assign full = &count;
      assign empty = ~|count;
      assign step = (up & ~down & ~full) | (down & ~up & ~empty);

      // the gate also opens to clear a counter whose link went down
      assign gate_enable[ph] = rst | step | (~link_q[o] & ~empty);

      ipg_clock_gate u_count_gate (
        .clk(clk),
        .enable(gate_enable[ph]),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      // one adder for both directions, a step down adds all ones
      always_ff @(posedge count_clk) begin
        if (rst | ~link_q[o]) begin
          count <= '0;
        end else begin
          count <= count + {{(COUNT_W-1){down}}, 1'b1};
        end
      end

      assign underflow_hit[2*o+ph] = down & ~up & empty;
      assign counts[2*o+ph] = count;
    end
  end

  // broadcast enables follow the counter enables by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable_q <= '1;
    end else begin
      count_enable_q <= count_enable;
    end
  end

  // broadcast register, one clock gate per group of outputs
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic level_enable;
    logic level_clk;

    assign level_enable = rst | (|count_enable_q[g*GROUP +: GROUP]);

    ipg_clock_gate u_level_gate (
      .clk(clk),
      .enable(level_enable),
      .test_enable(scan_en),
      .gated_clk(level_clk)
    );

    for (genvar i = 0; i < 2 * GROUP; i++) begin : g_level
      localparam int n = 2 * g * GROUP + i;
      logic [LEVEL_W-1:0] level;

      // min(15, count / 8), with no reset of its own because reset clears the
      // counters and holds this gate open, so the zero levels load behind them
      always_ff @(posedge level_clk) begin
        if (counts[n][COUNT_W-1]) begin
          level <= '1;
        end else begin
          level <= counts[n][COUNT_W-2 -: LEVEL_W];
        end
      end

      assign occ_level[n*LEVEL_W +: LEVEL_W] = level;
    end
  end

  // sticky underflow, a new hit wins over a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      underflow <= 1'b0;
    end else begin
      underflow <= (|underflow_hit) | (underflow & ~underflow_clear);
    end
  end

endmodule
