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
  output logic                  next_valid,
  output logic [OUT_PORT_W-1:0] next_port,
  output logic                  next_phase,
  output logic                  next_valiant,
  output logic [OUT_PORT_W-1:0] next_valiant_port,
  output logic [OUT_PORT_W-1:0] next_fixed_port,
  output logic                  next_fixed_phase,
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

  // history depth of the claim window, width of the signed cost compare
  localparam int ENTRIES = CLAIM_CYCLES - 2;
  localparam int SUM_W = 18;

  // broadcast input register
  logic [OCC_W-1:0] occ;

  always_ff @(posedge clk) begin
    occ <= occ_level;
  end

  // configuration
  logic [INTER_W-1:0] own;
  logic [17:0]        size;
  logic [17:0]        base;
  logic [3:0]         min_weight;
  logic [3:0]         val_weight;
  logic [15:0]        bias;
  logic               seed_write;
  logic [31:0]        seed;
  logic [31:0]        lfsr_state;
  logic [INTER_W-1:0] draw;
  logic               head_read;
  logic               cfg_table_enable;
  logic               cfg_table_write;
  logic [DEST_W-1:0]  cfg_table_addr;
  logic [TABLE_W-1:0] cfg_table_wdata;
  logic [TABLE_W-1:0] table_word;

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

  // stage 1: the head in the receive register reads the table
  logic               new_head;
  logic [STATE_W-1:0] head_state;
  logic [INTER_W-1:0] head_inter;
  logic [LENGTH_W:0]  head_claim;

  assign head_read = rcv_valid & rcv_flit[FLIT_HEAD];
  assign head_state = rcv_flit[STATE_LSB +: STATE_W];
  assign head_inter = rcv_flit[INTER_LSB +: INTER_W];
  assign head_claim = (LENGTH_W+1)'(rcv_flit[LENGTH_LSB +: LENGTH_W]) + 1'b1;
  assign new_head = head_read & (head_state == STATE_NEW);

  ipg_table_ram u_table (
    .clk    (clk),
    .enable (head_read | cfg_table_enable),
    .write  (cfg_table_enable & cfg_table_write),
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
    .size       (size),
    .state      (lfsr_state),
    .draw       (draw)
  );

  // a new head heads for its drawn intermediate, a phase-0 head for its own
  logic [INTER_W-1:0]    target;
  logic [OUT_PORT_W-1:0] target_port;
  logic [2:0]            target_differs;

  assign target = (head_state == STATE_NEW) ? draw : head_inter;

  ipg_route_toward u_toward (
    .own     (own),
    .base    (base),
    .target  (target),
    .port    (target_port),
    .differs (target_differs)
  );

  // stage 2 registers
  logic                  s2_valid;
  logic                  s2_clk;
  logic [STATE_W-1:0]    s2_state;
  logic [TERM_W-1:0]     s2_term;
  logic [INTER_W-1:0]    s2_inter;
  logic [INTER_W-1:0]    s2_target;
  logic [OUT_PORT_W-1:0] s2_target_port;
  logic [2:0]            s2_target_differs;
  logic [7:0]            s2_min_claim;
  logic [7:0]            s2_val_claim;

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
    s2_target <= target;
    s2_target_port <= target_port;
    s2_target_differs <= target_differs;
    s2_min_claim <= 8'(head_claim) * 8'(min_weight);
    s2_val_claim <= 8'(head_claim) * 8'(val_weight);
  end

  // stage 2: routing steps on the table word
  logic [OUT_PORT_W-1:0] fixed_port;
  logic                  fixed_phase;
  logic [STATE_W-1:0]    fixed_state;
  logic                  decide;
  logic [OUT_PORT_W-1:0] min_port;
  logic [1:0]            hops_min;
  logic [2:0]            hops_val;

  ipg_route_path u_path (
    .own            (own),
    .word           (table_word),
    .state          (s2_state),
    .term           (s2_term),
    .target         (s2_target),
    .target_differs (s2_target_differs),
    .target_port    (s2_target_port),
    .fixed_port     (fixed_port),
    .fixed_phase    (fixed_phase),
    .fixed_state    (fixed_state),
    .decide         (decide),
    .min_port       (min_port),
    .hops_min       (hops_min),
    .hops_val       (hops_val)
  );

  // hops x weight, picked from multiples of the weights once the hop counts are known
  logic [5:0] min_multiple [4];
  logic [6:0] val_multiple [7];
  logic [5:0] min_factor;
  logic [6:0] val_factor;
  logic [9:0] min_claim_triple;

  for (genvar k = 0; k < 4; k++) begin : g_min_multiple
    assign min_multiple[k] = 6'(k) * 6'(min_weight);
  end

  for (genvar k = 0; k < 7; k++) begin : g_val_multiple
    assign val_multiple[k] = 7'(k) * 7'(val_weight);
  end

  // The Valiant hop count is the known hops to the intermediate plus the
  // dimensions in which the table word differs from it, so the multiples are
  // shifted by the first count ahead of the table read and picked by the
  // second. This keeps the hop count adders off the table read path.
  logic [1:0]            target_hops;
  logic [2:0]            leg_differs;
  logic [2:0]            dest_differs;
  logic [3:0]            leg_count;
  logic [3:0]            dest_count;
  logic [6:0]            val_shifted [4];

  assign target_hops = 2'(s2_target_differs[0]) + 2'(s2_target_differs[1]) + 2'(s2_target_differs[2]);

  for (genvar d = 0; d < 3; d++) begin : g_leg
    assign leg_differs[d] = s2_target[(2-d)*COORD_W +: COORD_W]
                            != table_word[TABLE_COORD_LSB + (2-d)*COORD_W +: COORD_W];
    assign dest_differs[d] = own[(2-d)*COORD_W +: COORD_W]
                             != table_word[TABLE_COORD_LSB + (2-d)*COORD_W +: COORD_W];
  end

  // one-hot counts of differing dimensions
  function automatic logic [3:0] count_of(input logic [2:0] bits);
    count_of[0] = bits == 3'b000;
    count_of[1] = bits == 3'b001 || bits == 3'b010 || bits == 3'b100;
    count_of[2] = bits == 3'b011 || bits == 3'b101 || bits == 3'b110;
    count_of[3] = bits == 3'b111;
  endfunction

  assign leg_count = count_of(leg_differs);
  assign dest_count = count_of(dest_differs);

  for (genvar b = 0; b < 4; b++) begin : g_val_shifted
    assign val_shifted[b] = val_multiple[3'(target_hops) + 3'(b)];
  end

  always_comb begin
    min_factor = '0;
    val_factor = '0;
    for (int b = 0; b < 4; b++) begin
      min_factor = min_factor | ({6{dest_count[b]}} & min_multiple[b]);
      val_factor = val_factor | ({7{leg_count[b]}} & val_shifted[b]);
    end
  end
  assign min_claim_triple = 10'(s2_min_claim) + {1'b0, s2_min_claim, 1'b0};

  // claim window as seen from stage 2, the route register first
  logic                  rt_valiant;
  logic [7:0]            rt_claim;
  logic [9:0]            rt_claim_triple;
  logic [ENTRIES-2:0]    history_valid;
  logic [OUT_PORT_W-1:0] history_port [ENTRIES-1];
  logic [ENTRIES-2:0]    history_phase;
  logic [7:0]            history_claim [ENTRIES];
  logic [9:0]            history_claim_triple [ENTRIES];
  logic [ENTRIES-1:0]    window_valid;
  logic [OUT_PORT_W-1:0] window_port [ENTRIES];
  logic [ENTRIES-1:0]    window_phase;
  logic [7:0]            window_claim [ENTRIES];

  assign window_valid = {history_valid, rt_valid};
  assign window_phase = {history_phase, rt_phase};
  assign window_port[0] = rt_port;
  assign window_claim[0] = rt_claim;

  for (genvar k = 1; k < ENTRIES; k++) begin : g_window
    assign window_port[k] = history_port[k-1];
    assign window_claim[k] = history_claim[k-1];
  end

  // minimal candidate: matches only, summed in stage 3 once the hop count is known
  logic [ENTRIES-1:0] min_match;
  logic [ENTRIES-1:0] val_match;
  logic [11:0]        val_rows [ENTRIES];
  logic [11:0]        val_claims [3];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_match
    assign min_match[k] = window_valid[k] & window_phase[k] & (window_port[k] == min_port);
    assign val_match[k] = window_valid[k] & ~window_phase[k] & (window_port[k] == s2_target_port);
    assign val_rows[k] = val_match[k] ? 12'(window_claim[k]) : 12'd0;
  end

  // Valiant candidate: its port is known from stage 1, so its claims are reduced here to three rows
  ipg_route_sum #(
    .ROWS  (ENTRIES),
    .KEEP  (3),
    .WIDTH (12)
  ) u_val_claims (
    .rows    (val_rows),
    .reduced (val_claims)
  );

  // one-hot halves of both ports for the level look-up in stage 3
  logic [7:0] min_port_high;
  logic [7:0] min_port_low;
  logic [7:0] val_port_high;
  logic [7:0] val_port_low;

  assign min_port_high = 8'd1 << min_port[5:3];
  assign min_port_low = 8'd1 << min_port[2:0];
  assign val_port_high = 8'd1 << s2_target_port[5:3];
  assign val_port_low = 8'd1 << s2_target_port[2:0];

  // both outcomes of the head two cycles older, now in stage 4
  logic                  s4_valid;
  logic                  s4_decide;
  logic [OUT_PORT_W-1:0] s4_fixed_port;
  logic                  s4_fixed_phase;
  logic [OUT_PORT_W-1:0] s4_val_port;
  logic                  older_min_fixed;
  logic                  older_val_fixed;
  logic                  older_val_valiant;

  assign older_min_fixed = s4_valid & s4_fixed_phase & (s4_fixed_port == min_port);
  assign older_val_fixed = s4_valid & ~s4_fixed_phase & (s4_fixed_port == s2_target_port);
  assign older_val_valiant = s4_valid & s4_decide & (s4_val_port == s2_target_port);

  // stage 3 registers
  logic                  s3_valid;
  logic                  s3_clk;
  logic                  s3_decide;
  logic [OUT_PORT_W-1:0] s3_fixed_port;
  logic                  s3_fixed_phase;
  logic [STATE_W-1:0]    s3_fixed_state;
  logic [OUT_PORT_W-1:0] s3_min_port;
  logic [OUT_PORT_W-1:0] s3_val_port;
  logic [7:0]            s3_min_port_high;
  logic [7:0]            s3_min_port_low;
  logic [7:0]            s3_val_port_high;
  logic [7:0]            s3_val_port_low;
  logic [INTER_W-1:0]    s3_inter;
  logic [INTER_W-1:0]    s3_target;
  logic [1:0]            s3_hops_min;
  logic [2:0]            s3_hops_val;
  logic [5:0]            s3_min_factor;
  logic [6:0]            s3_val_factor;
  logic [7:0]            s3_min_claim;
  logic [9:0]            s3_min_claim_triple;
  logic [7:0]            s3_val_claim;
  logic [ENTRIES-1:0]    s3_min_match;
  logic [11:0]           s3_val_claims [3];
  logic                  s3_older_min_fixed;
  logic                  s3_older_val_fixed;
  logic                  s3_older_val_valiant;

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
    s3_val_port <= s2_target_port;
    s3_min_port_high <= min_port_high;
    s3_min_port_low <= min_port_low;
    s3_val_port_high <= val_port_high;
    s3_val_port_low <= val_port_low;
    s3_inter <= s2_inter;
    s3_target <= s2_target;
    s3_hops_min <= hops_min;
    s3_hops_val <= hops_val;
    s3_min_factor <= min_factor;
    s3_val_factor <= val_factor;
    s3_min_claim <= s2_min_claim;
    s3_min_claim_triple <= min_claim_triple;
    s3_val_claim <= s2_val_claim;
    s3_min_match <= min_match;
    s3_val_claims[0] <= val_claims[0];
    s3_val_claims[1] <= val_claims[1];
    s3_val_claims[2] <= val_claims[2];
    s3_older_min_fixed <= older_min_fixed;
    s3_older_val_fixed <= older_val_fixed;
    s3_older_val_valiant <= older_val_valiant;
  end

  // stage 3: levels, claims and costs in carry-save form
  logic [STATE_W-1:0]    s4_fixed_state;
  logic [INTER_W-1:0]    s4_inter;
  logic [INTER_W-1:0]    s4_target;
  logic [7:0]            s4_min_claim;
  logic [9:0]            s4_min_claim_triple;
  logic [7:0]            s4_val_claim;
  logic [13:0]           min_cost [2];
  logic [16:0]           val_cost [2];
  logic [SUM_W-1:0]      level_row;
  logic [SUM_W-1:0]      correction_fixed;
  logic [SUM_W-1:0]      correction_valiant;

  ipg_route_cost #(
    .ENTRIES (ENTRIES),
    .SUM_W   (SUM_W)
  ) u_cost (
    .occ                       (occ),
    .min_port                  (s3_min_port),
    .val_port                  (s3_val_port),
    .min_port_high             (s3_min_port_high),
    .min_port_low              (s3_min_port_low),
    .val_port_high             (s3_val_port_high),
    .val_port_low              (s3_val_port_low),
    .hops_min                  (s3_hops_min),
    .hops_val                  (s3_hops_val),
    .min_factor                (s3_min_factor),
    .val_factor                (s3_val_factor),
    .bias                      (bias),
    .min_match                 (s3_min_match),
    .val_claims                (s3_val_claims),
    .entry_claim               (history_claim),
    .entry_claim_triple        (history_claim_triple),
    .latest_valiant            (rt_valiant),
    .latest_min_fixed          (s3_older_min_fixed),
    .latest_val_fixed          (s3_older_val_fixed),
    .latest_val_valiant        (s3_older_val_valiant),
    .latest_claim              (rt_claim),
    .latest_claim_triple       (rt_claim_triple),
    .previous_valid            (s4_valid),
    .previous_decide           (s4_decide),
    .previous_port             (s4_fixed_port),
    .previous_phase            (s4_fixed_phase),
    .previous_val_port         (s4_val_port),
    .previous_min_claim        (s4_min_claim),
    .previous_min_claim_triple (s4_min_claim_triple),
    .previous_val_claim        (s4_val_claim),
    .min_cost                  (min_cost),
    .val_cost                  (val_cost),
    .level_row                 (level_row),
    .correction_fixed          (correction_fixed),
    .correction_valiant        (correction_valiant)
  );

  // stage 4 registers
  logic        s4_clk;
  logic [13:0] s4_min_cost [2];
  logic [16:0] s4_val_cost [2];
  logic [SUM_W-1:0] s4_level_row;
  logic [SUM_W-1:0] s4_correction_fixed;
  logic [SUM_W-1:0] s4_correction_valiant;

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
    s4_min_claim <= s3_min_claim;
    s4_min_claim_triple <= s3_min_claim_triple;
    s4_val_claim <= s3_val_claim;
    s4_min_cost[0] <= min_cost[0];
    s4_min_cost[1] <= min_cost[1];
    s4_val_cost[0] <= val_cost[0];
    s4_val_cost[1] <= val_cost[1];
    s4_level_row <= level_row;
    s4_correction_fixed <= correction_fixed;
    s4_correction_valiant <= correction_valiant;
  end

  // stage 4: decision, route register and claim window
  assign next_valid = s4_valid;
  assign next_valiant_port = s4_val_port;
  assign next_fixed_port = s4_fixed_port;
  assign next_fixed_phase = s4_fixed_phase;

  ipg_route_decide #(
    .ENTRIES (ENTRIES),
    .SUM_W   (SUM_W)
  ) u_decide (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .head_valid             (s4_valid),
    .head_decide            (s4_decide),
    .fixed_port             (s4_fixed_port),
    .fixed_phase            (s4_fixed_phase),
    .fixed_state            (s4_fixed_state),
    .val_port               (s4_val_port),
    .inter                  (s4_inter),
    .draw                   (s4_target),
    .min_claim              (s4_min_claim),
    .min_claim_triple       (s4_min_claim_triple),
    .val_claim              (s4_val_claim),
    .min_cost               (s4_min_cost),
    .val_cost               (s4_val_cost),
    .level_row              (s4_level_row),
    .correction_fixed       (s4_correction_fixed),
    .correction_valiant     (s4_correction_valiant),
    .next_port              (next_port),
    .next_phase             (next_phase),
    .next_valiant           (next_valiant),
    .rt_valid               (rt_valid),
    .rt_port                (rt_port),
    .rt_phase               (rt_phase),
    .rt_state               (rt_state),
    .rt_inter               (rt_inter),
    .rt_valiant             (rt_valiant),
    .rt_claim               (rt_claim),
    .rt_claim_triple        (rt_claim_triple),
    .history_valid          (history_valid),
    .history_port           (history_port),
    .history_phase          (history_phase),
    .history_claim          (history_claim),
    .history_claim_triple   (history_claim_triple)
  );

endmodule
