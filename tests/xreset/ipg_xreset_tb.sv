`timescale 1ns / 1ps

module ipg_xreset_tb;

  localparam int PORTS = 8;
  localparam int OUTPUTS = 64;
  localparam int FLIT_W = 128;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS*3-1:0] rx_vc = '0;
  logic [PORTS*FLIT_W-1:0] rx_flit = '0;
  wire [PORTS-1:0] rx_credit_valid;
  wire [PORTS*3-1:0] rx_credit_vc;
  wire [PORTS-1:0] rx_link_up;

  wire [PORTS-1:0] xb_valid;
  wire [PORTS*6-1:0] xb_port;
  wire [PORTS*3-1:0] xb_vc;
  wire [PORTS*FLIT_W-1:0] xb_flit;
  wire [PORTS-1:0] xb_link_up;
  logic [PORTS-1:0] xb_ready = '0;

  logic [OUTPUTS-1:0] cr_send = '0;
  logic [OUTPUTS-1:0] cr_send_phase = '0;
  logic [OUTPUTS-1:0] cr_return = '0;
  logic [OUTPUTS-1:0] cr_return_phase = '0;
  logic [OUTPUTS-1:0] cr_link_up = '0;

  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #0.4545 clk = ~clk;

  ipg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_vc(rx_vc),
    .rx_flit(rx_flit),
    .rx_credit_valid(rx_credit_valid),
    .rx_credit_vc(rx_credit_vc),
    .rx_link_up(rx_link_up),
    .xb_valid(xb_valid),
    .xb_port(xb_port),
    .xb_vc(xb_vc),
    .xb_flit(xb_flit),
    .xb_link_up(xb_link_up),
    .xb_ready(xb_ready),
    .cr_send(cr_send),
    .cr_send_phase(cr_send_phase),
    .cr_return(cr_return),
    .cr_return_phase(cr_return_phase),
    .cr_link_up(cr_link_up),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs, and the route fields that reset clears with them
  localparam int CHECKS = 9;
  string names [CHECKS] = '{"rx_credit_valid", "rx_link_up", "xb_valid", "xb_link_up",
                            "ahb_hreadyout", "ahb_hresp", "xb_port", "xb_vc", "rx_credit_vc"};
  logic [63:0] values [CHECKS];
  int first_bad [CHECKS];
  logic [63:0] bad_bits [CHECKS];

  always_comb begin
    values[0] = 64'(rx_credit_valid);
    values[1] = 64'(rx_link_up);
    values[2] = 64'(xb_valid);
    values[3] = 64'(xb_link_up);
    values[4] = 64'(ahb_hreadyout);
    values[5] = 64'(ahb_hresp);
    values[6] = 64'(xb_port);
    values[7] = 64'(xb_vc);
    values[8] = 64'(rx_credit_vc);
  end

  // unknown bits of a value, one for each X or Z
  function automatic logic [63:0] unknown(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      unknown[i] = $isunknown(value[i]);
    end
  endfunction

  // Cycle n ends at rising edge n+1. rst_n is low in cycles 0 to 7 and the
  // outputs are sampled in the middle of every cycle from 8 on.
  int cycle = 0;
  int failures = 0;
  int occ_first_bad = -1;

  initial begin
    for (int i = 0; i < CHECKS; i++) begin
      first_bad[i] = -1;
    end

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    #0.1 rst_n = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < CHECKS; i++) begin
        if (|unknown(values[i])) begin
          failures++;
          if (first_bad[i] < 0) begin
            first_bad[i] = cycle;
            bad_bits[i] = unknown(values[i]);
          end
        end
      end
`ifndef TOP_NETLIST
      if ($isunknown(dut.occ_level)) begin
        failures++;
        if (occ_first_bad < 0) begin
          occ_first_bad = cycle;
        end
      end
`endif
      @(posedge clk);
      cycle++;
    end

    for (int i = 0; i < CHECKS; i++) begin
      if (first_bad[i] >= 0) begin
        $display("xreset: %s unknown from cycle %0d, bits %h", names[i], first_bad[i], bad_bits[i]);
      end
    end
    if (occ_first_bad >= 0) begin
      $display("xreset: occ_level unknown from cycle %0d", occ_first_bad);
    end
    if (failures == 0) begin
      $display("xreset: pass, %0d outputs known in cycles %0d to %0d after %0d reset cycles",
               CHECKS, RESET_CYCLES, cycle - 1, RESET_CYCLES);
    end else begin
      $display("xreset: fail, %0d unknown samples in cycles %0d to %0d", failures, RESET_CYCLES, cycle - 1);
    end
    $finish;
  end

endmodule
