module ipg_port
  import ipg_pkg::*;
#(
  parameter int VCS_PER_PHASE = 4,
  localparam int VCS = 2 * VCS_PER_PHASE,
  localparam int VC_W = (VCS_PER_PHASE == 4) ? 3 : 2,
  localparam int PTR_W = (VCS_PER_PHASE == 4) ? 5 : 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  rx_valid,
  input  logic [2:0]            rx_vc,
  input  logic [FLIT_W-1:0]     rx_flit,
  output logic                  rx_credit_valid,
  output logic [2:0]            rx_credit_vc,
  output logic                  rx_link_up,

  output logic                  xb_valid,
  output logic [OUT_PORT_W-1:0] xb_port,
  output logic [2:0]            xb_vc,
  output logic [FLIT_W-1:0]     xb_flit,
  output logic                  xb_link_up,
  input  logic                  xb_ready,

  input  logic [OCC_W-1:0]      occ_level,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  cfg_busy
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset stage, datapath reset and link state
  logic rst_q;
  logic dp_rst;
  logic dp_rst_next;
  logic enable;

  assign dp_rst_next = rst_q | ~enable;

  // The links follow dp_rst in the same cycle. The output stage and the
  // credit return are stopped one cycle ahead, so that no offer or credit
  // is shown while a link is down.
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
    dp_rst <= dp_rst_next;
    rx_link_up <= ~dp_rst_next;
    xb_link_up <= ~dp_rst_next;
  end

  // receive register and delay line
  logic                     rcv_valid;
  logic [2:0]               rcv_vc;
  logic [FLIT_W-1:0]        rcv_flit;
  logic                     rx_next_valid;
  logic [2:0]               rx_next_vc;
  logic [FLIT_W-1:0]        next_flit;
  logic                     wr_valid;
  logic [2:0]               wr_vc;
  logic [FLIT_W-1:0]        wr_flit;

  ipg_rx u_rx (
    .clk       (clk),
    .rst       (dp_rst),
    .scan_en   (scan_en),
    .rx_valid  (rx_valid),
    .rx_vc     (rx_vc),
    .rx_flit   (rx_flit),
    .rcv_valid (rcv_valid),
    .rcv_vc    (rcv_vc),
    .rcv_flit  (rcv_flit),
    .next_valid (rx_next_valid),
    .next_vc   (rx_next_vc),
    .next_flit (next_flit),
    .wr_valid  (wr_valid),
    .wr_vc     (wr_vc),
    .wr_flit   (wr_flit)
  );

  // route compute and configuration
  logic                     next_valid;
  logic [OUT_PORT_W-1:0]    next_port;
  logic                     next_phase;
  logic                     next_valiant;
  logic [OUT_PORT_W-1:0]    next_valiant_port;
  logic [OUT_PORT_W-1:0]    next_fixed_port;
  logic                     next_fixed_phase;
  logic                     rt_valid;
  logic [OUT_PORT_W-1:0]    rt_port;
  logic                     rt_phase;
  logic [STATE_W-1:0]       rt_state;
  logic [INTER_W-1:0]       rt_inter;
  logic [15:0]              drops;

  ipg_route u_route (
    .clk        (clk),
    .rst_cfg    (rst_q),
    .rst        (dp_rst),
    .scan_en    (scan_en),
    .rcv_valid  (rcv_valid),
    .rcv_vc     (rcv_vc),
    .rcv_flit   (rcv_flit),
    .occ_level  (occ_level),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .drops      (drops),
    .next_valid (next_valid),
    .next_port  (next_port),
    .next_phase (next_phase),
    .next_valiant (next_valiant),
    .next_valiant_port (next_valiant_port),
    .next_fixed_port (next_fixed_port),
    .next_fixed_phase (next_fixed_phase),
    .rt_valid   (rt_valid),
    .rt_port    (rt_port),
    .rt_phase   (rt_phase),
    .rt_state   (rt_state),
    .rt_inter   (rt_inter),
    .enable     (enable),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_busy   (cfg_busy)
  );

  // flit buffer and credits
  logic                     rd_en;
  logic [VC_W-1:0]          rd_vc;
  logic [PTR_W-1:0]         rd_ptr;
  logic [FLIT_W-1:0]        rd_data;
  logic                     free_valid;
  logic [VC_W-1:0]          free_vc;
  logic [VCS*(PTR_W+1)-1:0] write_ptr;
  logic [VCS-1:0]           write_vc;
  logic                     write_head;
  logic                     write_tail;
  logic [OUT_PORT_W:0]      write_route;
  logic [VCS*(PTR_W+1)-1:0] free_ptr;

  ipg_vcbuf #(
    .VCS_PER_PHASE (VCS_PER_PHASE)
  ) u_vcbuf (
    .clk             (clk),
    .rst             (dp_rst),
    .stop            (dp_rst_next),
    .wr_valid        (wr_valid),
    .wr_vc           (wr_vc),
    .wr_flit         (wr_flit),
    .next_valid      (rx_next_valid),
    .next_vc         (rx_next_vc),
    .next_head       (next_flit[FLIT_HEAD]),
    .rt_valid        (rt_valid),
    .rt_port         (rt_port),
    .rt_phase        (rt_phase),
    .rt_state        (rt_state),
    .rt_inter        (rt_inter),
    .rd_en           (rd_en),
    .rd_vc           (rd_vc),
    .rd_ptr          (rd_ptr),
    .rd_data         (rd_data),
    .free_valid      (free_valid),
    .free_vc         (free_vc),
    .free_ptr        (free_ptr),
    .write_ptr       (write_ptr),
    .write_vc        (write_vc),
    .drops           (drops),
    .rx_credit_valid (rx_credit_valid),
    .rx_credit_vc    (rx_credit_vc)
  );

  // route of the flit written next, for the output stage
  // The write register also drives the macros' data pins, whose hold buffers
  // would sit on this path, so the route is registered here from the stage
  // before it.
  // The head and tail bits are copied the same way, so that the arbitration
  // sees them without the macros' hold buffers.
  // The two routes that the decision chooses between are also passed on, so
  // that the output stage compares with both and selects with next_valiant
  // last. The decision ends late in the cycle.
  logic [OUT_PORT_W:0]      load_fixed_route;
  logic [OUT_PORT_W:0]      load_valiant_route;

  assign load_fixed_route = next_valid ? {next_fixed_port, next_fixed_phase}
                                       : next_flit[OUT_PHASE_BIT +: OUT_PORT_W + 1];
  assign load_valiant_route = next_valid ? {next_valiant_port, 1'b0}
                                         : next_flit[OUT_PHASE_BIT +: OUT_PORT_W + 1];

  always_ff @(posedge clk) begin
    write_route <= next_valid ? {next_port, next_phase} : next_flit[OUT_PHASE_BIT +: OUT_PORT_W + 1];
    if (dp_rst) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      write_head <= next_flit[FLIT_HEAD];
      write_tail <= next_flit[FLIT_TAIL];
    end
  end

  // crossbar requests
  ipg_out #(
    .VCS_PER_PHASE (VCS_PER_PHASE)
  ) u_out (
    .clk        (clk),
    .rst        (dp_rst),
    .stop       (dp_rst_next),
    .scan_en    (scan_en),
    .write_ptr  (write_ptr),
    .write_vc   (write_vc),
    .write_head (write_head),
    .write_tail (write_tail),
    .store_head (wr_flit[FLIT_HEAD]),
    .store_tail (wr_flit[FLIT_TAIL]),
    .write_route (write_route),
    .load_fixed_route (load_fixed_route),
    .load_valiant_route (load_valiant_route),
    .load_valiant (next_valiant),
    .free_ptr   (free_ptr),
    .rd_en      (rd_en),
    .rd_vc      (rd_vc),
    .rd_ptr     (rd_ptr),
    .rd_data    (rd_data),
    .free_valid (free_valid),
    .free_vc    (free_vc),
    .xb_valid   (xb_valid),
    .xb_port    (xb_port),
    .xb_vc      (xb_vc),
    .xb_flit    (xb_flit),
    .xb_ready   (xb_ready)
  );

endmodule
