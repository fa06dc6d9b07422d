module ipg_route
  import ipg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_cfg,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  rcv_valid,
  input  logic [2:0]            rcv_vc,
  input  logic [FLIT_W-1:0]     rcv_flit,
  input  logic [OCC_W-1:0]      occ_level,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic [15:0]           drops,
  output logic                  rt_valid,
  output logic [OUT_PORT_W-1:0] rt_port,
  output logic                  rt_phase,
  output logic [STATE_W-1:0]    rt_state,
  output logic [INTER_W-1:0]    rt_inter,
  output logic                  enable,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  cfg_busy
);

  localparam int ENTRIES = CLAIM_CYCLES - 1;

  // broadcast input register
  logic [OCC_W-1:0] occ;

  always_ff @(posedge clk) begin
    occ <= occ_level;
  end

  // configuration
  logic [INTER_W-1:0]  own;
  logic [17:0]         size;
  logic [17:0]         base;
  logic [3:0]          min_weight;
  logic [3:0]          val_weight;
  logic [15:0]         bias;
  logic                seed_write;
  logic [31:0]         seed;
  logic [31:0]         lfsr_state;
  logic [INTER_W-1:0]  lfsr_draw;
  logic                head_read;
  logic                cfg_table_enable;
  logic                cfg_table_write;
  logic [DEST_W-1:0]   cfg_table_addr;
  logic [TABLE_W-1:0]  cfg_table_wdata;
  logic [TABLE_W-1:0]  table_word;

  ipg_route_config u_config (
    .clk          (clk),
    .rst          (rst_cfg),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_busy     (cfg_busy),
    .head_read    (head_read),
    .lfsr_state   (lfsr_state),
    .drops        (drops),
    .own          (own),
    .size         (size),
    .base         (base),
    .min_weight   (min_weight),
    .val_weight   (val_weight),
    .bias         (bias),
    .enable       (enable),
    .seed_write   (seed_write),
    .seed         (seed),
    .table_enable (cfg_table_enable),
    .table_write  (cfg_table_write),
    .table_addr   (cfg_table_addr),
    .table_wdata  (cfg_table_wdata),
    .table_rdata  (table_word)
  );

  // stage 1: head in the receive register reads the table
  logic                 new_head;
  logic [STATE_W-1:0]   head_state;
  logic [INTER_W-1:0]   head_inter;

  assign head_read = rcv_valid & rcv_flit[FLIT_HEAD];
  assign head_state = rcv_flit[STATE_LSB +: STATE_W];
  assign head_inter = rcv_flit[INTER_LSB +: INTER_W];
  assign new_head = head_read & (head_state == STATE_NEW);

  ipg_table_ram u_table (
    .clk    (clk),
    .enable (head_read | cfg_table_enable),
    .write  (cfg_table_write & ~head_read),
    .addr   (head_read ? rcv_flit[DEST_LSB +: DEST_W] : cfg_table_addr),
    .wdata  (cfg_table_wdata),
    .rdata  (table_word)
  );

  ipg_route_lfsr u_lfsr (
    .clk        (clk),
    .rst        (rst_cfg),
    .seed_write (seed_write),
    .seed       (seed),
    .advance    (new_head),
    .state      (lfsr_state),
    .draw       (lfsr_draw)
  );

  // intermediate draw, (r * size) >> 5 in each dimension
  logic [INTER_W-1:0] draw;

  // dimension 0 is x, which sits in the top bits of draw and size
  for (genvar d = 0; d < 3; d++) begin : g_draw
    logic [10:0] product;
    assign product = 11'(lfsr_draw[(2-d)*COORD_W +: COORD_W]) * 11'(size[(2-d)*6 +: 6]);
    assign draw[(2-d)*COORD_W +: COORD_W] = COORD_W'(product >> 5);
  end

  // stage 2 registers
  logic                  s2_valid;
  logic                  s2_clk;
  logic [STATE_W-1:0]    s2_state;
  logic [TERM_W-1:0]     s2_term;
  logic [INTER_W-1:0]    s2_inter;
  logic [INTER_W-1:0]    s2_target;
  logic [LENGTH_W-1:0]   s2_length;

  ipg_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (head_read | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= head_read;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_state <= head_state;
    s2_term <= rcv_flit[TERM_LSB +: TERM_W];
    s2_inter <= head_inter;
    s2_target <= new_head ? draw : head_inter;
    s2_length <= rcv_flit[LENGTH_LSB +: LENGTH_W];
  end

  // stage 2: routing steps on the table word
  logic [OUT_PORT_W-1:0] fixed_port;
  logic                  fixed_phase;
  logic [STATE_W-1:0]    fixed_state;
  logic                  decide;
  logic [OUT_PORT_W-1:0] min_port;
  logic [OUT_PORT_W-1:0] val_port;
  logic [1:0]            hops_min;
  logic [2:0]            hops_val;

  ipg_route_path u_path (
    .own         (own),
    .base        (base),
    .word        (table_word),
    .state       (s2_state),
    .term        (s2_term),
    .target      (s2_target),
    .fixed_port  (fixed_port),
    .fixed_phase (fixed_phase),
    .fixed_state (fixed_state),
    .decide      (decide),
    .min_port    (min_port),
    .val_port    (val_port),
    .hops_min    (hops_min),
    .hops_val    (hops_val)
  );

  logic [5:0] min_factor;
  logic [6:0] val_factor;

  assign min_factor = 6'(hops_min) * 6'(min_weight);
  assign val_factor = 7'(hops_val) * 7'(val_weight);

  // claim window entries; stage 2 compares the heads 3 to 16 cycles older
  logic [ENTRIES-2:0]    entry_valid;
  logic [OUT_PORT_W-1:0] entry_port [ENTRIES-1];
  logic [ENTRIES-2:0]    entry_phase;
  logic [LENGTH_W-1:0]   entry_length [ENTRIES];
  logic [ENTRIES-2:0]    min_match;
  logic [ENTRIES-2:0]    val_match;

  for (genvar k = 0; k < ENTRIES - 1; k++) begin : g_match
    assign min_match[k] = entry_valid[k] & entry_phase[k] & (entry_port[k] == min_port);
    assign val_match[k] = entry_valid[k] & ~entry_phase[k] & (entry_port[k] == val_port);
  end

  // stage 3 registers
  logic                  s3_valid;
  logic                  s3_clk;
  logic                  s3_decide;
  logic [OUT_PORT_W-1:0] s3_fixed_port;
  logic                  s3_fixed_phase;
  logic [STATE_W-1:0]    s3_fixed_state;
  logic [OUT_PORT_W-1:0] s3_min_port;
  logic [OUT_PORT_W-1:0] s3_val_port;
  logic [INTER_W-1:0]    s3_inter;
  logic [INTER_W-1:0]    s3_target;
  logic [LENGTH_W-1:0]   s3_length;
  logic [5:0]            s3_min_factor;
  logic [6:0]            s3_val_factor;
  logic [ENTRIES-2:0]    s3_min_match;
  logic [ENTRIES-2:0]    s3_val_match;

  ipg_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_decide <= decide;
    s3_fixed_port <= fixed_port;
    s3_fixed_phase <= fixed_phase;
    s3_fixed_state <= fixed_state;
    s3_min_port <= min_port;
    s3_val_port <= val_port;
    s3_inter <= s2_inter;
    s3_target <= s2_target;
    s3_length <= s2_length;
    s3_min_factor <= min_factor;
    s3_val_factor <= val_factor;
    s3_min_match <= min_match;
    s3_val_match <= val_match;
  end

  // stage 3: levels, claims and costs
  logic                  s4_valid;
  logic                  s4_decide;
  logic [OUT_PORT_W-1:0] s4_fixed_port;
  logic                  s4_fixed_phase;
  logic [STATE_W-1:0]    s4_fixed_state;
  logic [OUT_PORT_W-1:0] s4_val_port;
  logic [INTER_W-1:0]    s4_inter;
  logic [INTER_W-1:0]    s4_target;
  logic [LENGTH_W-1:0]   s4_length;
  logic [14:0]           min_cost;
  logic [16:0]           val_cost;
  logic [9:0]            min_correction;
  logic [10:0]           val_correction_min;
  logic [10:0]           val_correction_val;

  ipg_route_cost #(
    .ENTRIES (ENTRIES)
  ) u_cost (
    .occ                (occ),
    .min_port           (s3_min_port),
    .val_port           (s3_val_port),
    .min_factor         (s3_min_factor),
    .val_factor         (s3_val_factor),
    .bias               (bias),
    .min_match          (s3_min_match),
    .val_match          (s3_val_match),
    .latest_valid       (entry_valid[0]),
    .latest_port        (entry_port[0]),
    .latest_phase       (entry_phase[0]),
    .entry_length       (entry_length),
    .previous_valid     (s4_valid),
    .previous_decide    (s4_decide),
    .previous_port      (s4_fixed_port),
    .previous_phase     (s4_fixed_phase),
    .previous_val_port  (s4_val_port),
    .previous_length    (s4_length),
    .min_cost           (min_cost),
    .val_cost           (val_cost),
    .min_correction     (min_correction),
    .val_correction_min (val_correction_min),
    .val_correction_val (val_correction_val)
  );

  // stage 4 registers
  logic        s4_clk;
  logic [14:0] s4_min_cost;
  logic [16:0] s4_val_cost;
  logic [9:0]  s4_min_correction;
  logic [10:0] s4_val_correction_min;
  logic [10:0] s4_val_correction_val;

  ipg_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_decide <= s3_decide;
    s4_fixed_port <= s3_fixed_port;
    s4_fixed_phase <= s3_fixed_phase;
    s4_fixed_state <= s3_fixed_state;
    s4_val_port <= s3_val_port;
    s4_inter <= s3_inter;
    s4_target <= s3_target;
    s4_length <= s3_length;
    s4_min_cost <= min_cost;
    s4_val_cost <= val_cost;
    s4_min_correction <= min_correction;
    s4_val_correction_min <= val_correction_min;
    s4_val_correction_val <= val_correction_val;
  end

  // stage 4: decision, route registers and claim window
  ipg_route_decide #(
    .ENTRIES (ENTRIES)
  ) u_decide (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (s4_valid),
    .head_decide        (s4_decide),
    .fixed_port         (s4_fixed_port),
    .fixed_phase        (s4_fixed_phase),
    .fixed_state        (s4_fixed_state),
    .val_port           (s4_val_port),
    .inter              (s4_inter),
    .draw               (s4_target),
    .length             (s4_length),
    .min_cost           (s4_min_cost),
    .val_cost           (s4_val_cost),
    .min_correction     (s4_min_correction),
    .val_correction_min (s4_val_correction_min),
    .val_correction_val (s4_val_correction_val),
    .rt_valid           (rt_valid),
    .rt_port            (rt_port),
    .rt_phase           (rt_phase),
    .rt_state           (rt_state),
    .rt_inter           (rt_inter),
    .entry_valid        (entry_valid),
    .entry_port         (entry_port),
    .entry_phase        (entry_phase),
    .entry_length       (entry_length)
  );

endmodule
