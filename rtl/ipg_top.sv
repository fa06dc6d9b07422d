module ipg_top
  import ipg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] rx_valid,
  input  logic [PORTS*3-1:0] rx_vc,
  input  logic [PORTS*FLIT_W-1:0] rx_flit,
  output logic [PORTS-1:0] rx_credit_valid,
  output logic [PORTS*3-1:0] rx_credit_vc,
  output logic [PORTS-1:0] rx_link_up,
  output logic [PORTS-1:0] xb_valid,
  output logic [PORTS*6-1:0] xb_port,
  output logic [PORTS*3-1:0] xb_vc,
  output logic [PORTS*FLIT_W-1:0] xb_flit,
  output logic [PORTS-1:0] xb_link_up,
  input  logic [PORTS-1:0] xb_ready,
  input  logic [OUTPUTS-1:0] cr_send,
  input  logic [OUTPUTS-1:0] cr_send_phase,
  input  logic [OUTPUTS-1:0] cr_return,
  input  logic [OUTPUTS-1:0] cr_return_phase,
  input  logic [OUTPUTS-1:0] cr_link_up,
  input  logic ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst;
  logic port_rst_n;
  logic underflow;
  logic underflow_clear;
  logic [OCC_W-1:0] occ_level;
  logic [PORTS-1:0] cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic [PORTS-1:0] cfg_rvalid;
  logic [PORTS*CFG_DATA_W-1:0] cfg_rdata;
  logic [PORTS-1:0] cfg_busy;
  logic [PORTS:0][7:0] scan_chain;

  // reset pipeline
  ipg_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_rst_n(port_rst_n)
  );

  // occupancy tracker
  ipg_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cr_send(cr_send),
    .cr_send_phase(cr_send_phase),
    .cr_return(cr_return),
    .cr_return_phase(cr_return_phase),
    .cr_link_up(cr_link_up),
    .underflow_clear(underflow_clear),
    .underflow(underflow),
    .occ_level(occ_level)
  );

  // register slave
  ipg_ahb u_ahb (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .scan_en(scan_en),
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
    .underflow(underflow),
    .underflow_clear(underflow_clear),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_busy(cfg_busy)
  );

  // scan chains pass through the partitions in order, the top segment is stitched after synthesis
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[PORTS];

  // partitions, west to east
  ipg_port u_port0 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .rx_valid(rx_valid[0]),
    .rx_vc(rx_vc[0*3 +: 3]),
    .rx_flit(rx_flit[0*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[0]),
    .rx_credit_vc(rx_credit_vc[0*3 +: 3]),
    .rx_link_up(rx_link_up[0]),
    .xb_valid(xb_valid[0]),
    .xb_port(xb_port[0*6 +: 6]),
    .xb_vc(xb_vc[0*3 +: 3]),
    .xb_flit(xb_flit[0*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[0]),
    .xb_ready(xb_ready[0]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[0])
  );

  ipg_port u_port1 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .rx_valid(rx_valid[1]),
    .rx_vc(rx_vc[1*3 +: 3]),
    .rx_flit(rx_flit[1*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[1]),
    .rx_credit_vc(rx_credit_vc[1*3 +: 3]),
    .rx_link_up(rx_link_up[1]),
    .xb_valid(xb_valid[1]),
    .xb_port(xb_port[1*6 +: 6]),
    .xb_vc(xb_vc[1*3 +: 3]),
    .xb_flit(xb_flit[1*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[1]),
    .xb_ready(xb_ready[1]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[1])
  );

  ipg_port u_port2 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .rx_valid(rx_valid[2]),
    .rx_vc(rx_vc[2*3 +: 3]),
    .rx_flit(rx_flit[2*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[2]),
    .rx_credit_vc(rx_credit_vc[2*3 +: 3]),
    .rx_link_up(rx_link_up[2]),
    .xb_valid(xb_valid[2]),
    .xb_port(xb_port[2*6 +: 6]),
    .xb_vc(xb_vc[2*3 +: 3]),
    .xb_flit(xb_flit[2*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[2]),
    .xb_ready(xb_ready[2]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[2])
  );

  ipg_port u_port3 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .rx_valid(rx_valid[3]),
    .rx_vc(rx_vc[3*3 +: 3]),
    .rx_flit(rx_flit[3*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[3]),
    .rx_credit_vc(rx_credit_vc[3*3 +: 3]),
    .rx_link_up(rx_link_up[3]),
    .xb_valid(xb_valid[3]),
    .xb_port(xb_port[3*6 +: 6]),
    .xb_vc(xb_vc[3*3 +: 3]),
    .xb_flit(xb_flit[3*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[3]),
    .xb_ready(xb_ready[3]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[3])
  );

  ipg_port u_port4 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .rx_valid(rx_valid[4]),
    .rx_vc(rx_vc[4*3 +: 3]),
    .rx_flit(rx_flit[4*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[4]),
    .rx_credit_vc(rx_credit_vc[4*3 +: 3]),
    .rx_link_up(rx_link_up[4]),
    .xb_valid(xb_valid[4]),
    .xb_port(xb_port[4*6 +: 6]),
    .xb_vc(xb_vc[4*3 +: 3]),
    .xb_flit(xb_flit[4*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[4]),
    .xb_ready(xb_ready[4]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[4]),
    .cfg_rdata(cfg_rdata[4*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[4])
  );

  ipg_port u_port5 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .rx_valid(rx_valid[5]),
    .rx_vc(rx_vc[5*3 +: 3]),
    .rx_flit(rx_flit[5*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[5]),
    .rx_credit_vc(rx_credit_vc[5*3 +: 3]),
    .rx_link_up(rx_link_up[5]),
    .xb_valid(xb_valid[5]),
    .xb_port(xb_port[5*6 +: 6]),
    .xb_vc(xb_vc[5*3 +: 3]),
    .xb_flit(xb_flit[5*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[5]),
    .xb_ready(xb_ready[5]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[5]),
    .cfg_rdata(cfg_rdata[5*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[5])
  );

  ipg_port u_port6 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .rx_valid(rx_valid[6]),
    .rx_vc(rx_vc[6*3 +: 3]),
    .rx_flit(rx_flit[6*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[6]),
    .rx_credit_vc(rx_credit_vc[6*3 +: 3]),
    .rx_link_up(rx_link_up[6]),
    .xb_valid(xb_valid[6]),
    .xb_port(xb_port[6*6 +: 6]),
    .xb_vc(xb_vc[6*3 +: 3]),
    .xb_flit(xb_flit[6*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[6]),
    .xb_ready(xb_ready[6]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[6]),
    .cfg_rdata(cfg_rdata[6*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[6])
  );

  ipg_port u_port7 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .rx_valid(rx_valid[7]),
    .rx_vc(rx_vc[7*3 +: 3]),
    .rx_flit(rx_flit[7*FLIT_W +: FLIT_W]),
    .rx_credit_valid(rx_credit_valid[7]),
    .rx_credit_vc(rx_credit_vc[7*3 +: 3]),
    .rx_link_up(rx_link_up[7]),
    .xb_valid(xb_valid[7]),
    .xb_port(xb_port[7*6 +: 6]),
    .xb_vc(xb_vc[7*3 +: 3]),
    .xb_flit(xb_flit[7*FLIT_W +: FLIT_W]),
    .xb_link_up(xb_link_up[7]),
    .xb_ready(xb_ready[7]),
    .occ_level(occ_level),
    .cfg_valid(cfg_valid[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[7]),
    .cfg_rdata(cfg_rdata[7*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_busy(cfg_busy[7])
  );

endmodule
