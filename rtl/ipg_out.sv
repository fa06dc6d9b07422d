module ipg_out
  import ipg_pkg::*;
#(
  parameter int VCS_PER_PHASE = 4,
  localparam int VCS = 2 * VCS_PER_PHASE,
  localparam int VC_W = (VCS_PER_PHASE == 4) ? 3 : 2,
  localparam int PTR_W = (VCS_PER_PHASE == 4) ? 5 : 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stop,
  input  logic                     scan_en,

  input  logic [VCS*(PTR_W+1)-1:0] write_ptr,
  input  logic [VCS*(PTR_W+1)-1:0] free_ptr,
  output logic                     rd_en,
  output logic [VC_W-1:0]          rd_vc,
  output logic [PTR_W-1:0]         rd_ptr,
  input  logic [FLIT_W-1:0]        rd_data,
  output logic                     free_valid,
  output logic [VC_W-1:0]          free_vc,

  output logic                     xb_valid,
  output logic [OUT_PORT_W-1:0]    xb_port,
  output logic [2:0]               xb_vc,
  output logic [FLIT_W-1:0]        xb_flit,
  input  logic                     xb_ready
);

  localparam int ROUTE_W = OUT_PORT_W + 1;
  localparam int PHASE_BIT = VC_W - 1;
  localparam int RETRY_W = 4;
  localparam int SKIDS = 3;
  localparam int LAND = SKIDS;
  localparam int CANDS = SKIDS + 1;

  // only two and four VCs a phase fill the 64-slot banks exactly
  if (VCS_PER_PHASE != 2 && VCS_PER_PHASE != 4) begin : g_bad_vcs_per_phase
    vcs_per_phase_must_be_2_or_4 u_check ();
  end

  // same index, other input phase
  function automatic logic [VC_W-1:0] partner(input logic [VC_W-1:0] vc);
    partner = vc ^ VC_W'(1 << PHASE_BIT);
  endfunction

  // per-VC state
  logic [PTR_W:0]     wp [VCS];
  logic [PTR_W:0]     hp [VCS];
  logic [PTR_W:0]     rp [VCS];
  logic               out_open [VCS];
  logic [ROUTE_W-1:0] route [VCS];
  logic               waiting [VCS];
  logic [ROUTE_W-1:0] blocked_route [VCS];
  logic               deferred [VCS];
  logic               retry_due [VCS];
  logic [RETRY_W-1:0] retry_timer;
  logic [VC_W-1:0]    arb_last;

  // the write pointers include the flit written in this cycle
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      wp[v] = write_ptr[v*(PTR_W+1) +: PTR_W+1];
      hp[v] = free_ptr[v*(PTR_W+1) +: PTR_W+1];
    end
  end

  // reads in flight: address at the macros, data at the bank mux
  logic               addr_valid;
  logic [VC_W-1:0]    addr_vc;
  logic               land_valid;
  logic [VC_W-1:0]    land_vc;

  // output register
  logic               out_present;
  logic               out_offer;
  logic               out_yield;
  logic [VC_W-1:0]    out_vc;
  logic [ROUTE_W-1:0] out_route;
  logic [FLIT_W-1:0]  out_flit;
  logic               out_head;
  logic               out_tail;

  assign out_head = out_flit[FLIT_HEAD];
  assign out_tail = out_flit[FLIT_TAIL];

  // skid entries behind it, in order
  logic               skid_valid [SKIDS];
  logic [VC_W-1:0]    skid_vc [SKIDS];
  logic [FLIT_W-1:0]  skid_flit [SKIDS];

  // candidates for the queue: the skid entries, then the landing read
  logic               cand_valid [CANDS];
  logic [VC_W-1:0]    cand_vc [CANDS];
  logic               cand_head [CANDS];
  logic [ROUTE_W-1:0] cand_route [CANDS];

  always_comb begin
    for (int i = 0; i < SKIDS; i++) begin
      cand_valid[i] = skid_valid[i];
      cand_vc[i] = skid_vc[i];
      cand_head[i] = skid_flit[i][FLIT_HEAD];
      cand_route[i] = skid_flit[i][OUT_PHASE_BIT +: ROUTE_W];
    end
    cand_valid[LAND] = land_valid;
    cand_vc[LAND] = land_vc;
    cand_head[LAND] = rd_data[FLIT_HEAD];
    cand_route[LAND] = rd_data[OUT_PHASE_BIT +: ROUTE_W];
  end

  // vc arbitration
  logic [VCS-1:0]     eligible;
  logic [VCS-1:0]     active;
  logic [VCS-1:0]     candidates;
  logic [VCS-1:0]     upper;
  logic [2:0]         queued;
  logic               space;
  logic               pick_any;
  logic               pick_upper;
  logic [VC_W-1:0]    pick_low;
  logic [VC_W-1:0]    pick_high;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      eligible[v] = rp[v] != wp[v]
                    && !waiting[v]
                    && !(out_present && out_yield && out_vc == VC_W'(v));
      active[v] = hp[v] != wp[v] && !waiting[v] && !deferred[v];
    end
  end

  // A VC refused by the crossbar steps back while another VC can send, and
  // then retries one flit at a time once per retry period.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      candidates[v] = eligible[v]
                      && (!deferred[v]
                          || (active & ~(VCS'(1) << v)) == '0
                          || (retry_due[v] && rp[v] == hp[v]));
      upper[v] = candidates[v] && VC_W'(v) > arb_last;
    end
  end

  // round robin, VCs above the last grant first
  always_comb begin
    pick_low = '0;
    pick_high = '0;
    for (int v = VCS - 1; v >= 0; v--) begin
      if (candidates[v]) begin
        pick_low = VC_W'(v);
      end
      if (upper[v]) begin
        pick_high = VC_W'(v);
      end
    end
    pick_any = candidates != '0;
    pick_upper = upper != '0;
  end

  always_comb begin
    queued = 3'(out_present) + 3'(addr_valid) + 3'(land_valid);
    for (int s = 0; s < SKIDS; s++) begin
      queued = queued + 3'(skid_valid[s]);
    end
  end

  assign space = queued <= 3'(SKIDS);
  assign rd_en = space & pick_any;
  assign rd_vc = pick_upper ? pick_high : pick_low;
  assign rd_ptr = rp[rd_vc][PTR_W-1:0];

  // refusal handling without a take
  logic               rotate;
  logic               other_work;
  logic               discard;
  logic               keep_out_n;

  always_comb begin
    other_work = addr_valid && addr_vc != out_vc;
    for (int v = 0; v < VCS; v++) begin
      if (eligible[v] && out_vc != VC_W'(v)) begin
        other_work = 1'b1;
      end
    end
    for (int i = 0; i < CANDS; i++) begin
      if (cand_valid[i] && cand_vc[i] != out_vc) begin
        other_work = 1'b1;
      end
    end
  end

  // route state after a take of the output register
  logic               open_taken [VCS];
  logic [ROUTE_W-1:0] route_taken [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      open_taken[v] = out_open[v];
      route_taken[v] = route[v];
      if (out_vc == VC_W'(v) && out_head) begin
        open_taken[v] = ~out_tail;
        route_taken[v] = out_route;
      end else if (out_vc == VC_W'(v) && out_tail) begin
        open_taken[v] = 1'b0;
      end
    end
  end

  // a head may not join an output VC that the partner VC holds open
  logic               conflict_kept [CANDS];
  logic               conflict_taken [CANDS];
  logic [ROUTE_W-1:0] body_route_kept [CANDS];
  logic [ROUTE_W-1:0] body_route_taken [CANDS];

  always_comb begin
    for (int i = 0; i < CANDS; i++) begin
      conflict_kept[i] = cand_head[i]
                         && out_open[partner(cand_vc[i])]
                         && route[partner(cand_vc[i])] == cand_route[i];
      conflict_taken[i] = cand_head[i]
                          && open_taken[partner(cand_vc[i])]
                          && route_taken[partner(cand_vc[i])] == cand_route[i];
      body_route_kept[i] = cand_head[i] ? cand_route[i] : route[cand_vc[i]];
      body_route_taken[i] = cand_head[i] ? cand_route[i] : route_taken[cand_vc[i]];
    end
  end

  // a conflicting head behind is dropped below rather than rotated forward
  assign rotate = out_present & skid_valid[0] & (skid_vc[0] != out_vc) & ~conflict_kept[0];
  assign discard = out_present & other_work;
  assign keep_out_n = out_present & ~rotate;

  // A head in a skid entry that conflicts, with no flit of the partner VC
  // ahead of it, is dropped with the flits of its VC behind it and read again
  // when the partner's packet has ended. This costs one read instead of turns
  // in the output register. The landing read is not checked here, to keep
  // the flit macros' read data off this logic.
  logic               partner_ahead_n [SKIDS];
  logic               partner_ahead_t [SKIDS];
  logic [2:0]         own_ahead [SKIDS];
  logic               drop_n;
  logic               drop_t;
  logic [1:0]         drop_n_slot;
  logic [1:0]         drop_t_slot;

  always_comb begin
    for (int s = 0; s < SKIDS; s++) begin
      partner_ahead_t[s] = 1'b0;
      own_ahead[s] = 3'(out_present && out_vc == skid_vc[s]);
      for (int j = 0; j < s; j++) begin
        if (skid_valid[j] && skid_vc[j] == partner(skid_vc[s])) begin
          partner_ahead_t[s] = 1'b1;
        end
        own_ahead[s] = own_ahead[s] + 3'(skid_valid[j] && skid_vc[j] == skid_vc[s]);
      end
      partner_ahead_n[s] = partner_ahead_t[s] || (out_present && out_vc == partner(skid_vc[s]));
    end
    drop_n = 1'b0;
    drop_t = 1'b0;
    drop_n_slot = '0;
    drop_t_slot = '0;
    for (int s = SKIDS - 1; s >= 0; s--) begin
      if ((s > 0 || keep_out_n) && skid_valid[s] && conflict_kept[s] && !partner_ahead_n[s]
          && !(discard && skid_vc[s] == out_vc)) begin
        drop_n = 1'b1;
        drop_n_slot = 2'(s);
      end
      if (s > 0 && skid_valid[s] && conflict_taken[s] && !partner_ahead_t[s]) begin
        drop_t = 1'b1;
        drop_t_slot = 2'(s);
      end
    end
  end

  // queue compaction for both outcomes of xb_ready
  logic               keep_n [CANDS];
  logic               keep_t [CANDS];
  logic [2:0]         dest_n [CANDS];
  logic [2:0]         dest_t [CANDS];

  always_comb begin
    for (int i = 0; i < CANDS; i++) begin
      keep_n[i] = cand_valid[i]
                  && !(discard && cand_vc[i] == out_vc)
                  && !(drop_n && cand_vc[i] == skid_vc[drop_n_slot] && i >= int'(drop_n_slot));
      keep_t[i] = cand_valid[i]
                  && !(drop_t && cand_vc[i] == skid_vc[drop_t_slot] && i >= int'(drop_t_slot));
    end
    dest_n[0] = 3'(keep_out_n);
    dest_t[0] = 3'd0;
    for (int i = 1; i < CANDS; i++) begin
      dest_n[i] = dest_n[i-1] + 3'(keep_n[i-1]);
      dest_t[i] = dest_t[i-1] + 3'(keep_t[i-1]);
    end
  end

  // The output register takes the first skid entry or the landing read, and
  // skid entry s takes a later skid entry or the landing read.
  logic               n_out_load;
  logic               n_out_present;
  logic               n_out_offer;
  logic               n_out_yield;
  logic [VC_W-1:0]    n_out_vc;
  logic [ROUTE_W-1:0] n_out_route;
  logic               n_skid_load [SKIDS];
  logic               n_skid_valid [SKIDS];
  logic [VC_W-1:0]    n_skid_vc [SKIDS];
  logic [CANDS-1:0]   n_skid_select [SKIDS];

  always_comb begin
    n_out_load = 1'b0;
    n_out_present = keep_out_n;
    n_out_offer = out_offer & keep_out_n;
    n_out_yield = out_yield | discard;
    n_out_vc = out_vc;
    n_out_route = out_route;
    for (int s = 0; s < SKIDS; s++) begin
      n_skid_load[s] = 1'b0;
      n_skid_valid[s] = 1'b0;
      n_skid_vc[s] = skid_vc[s];
      n_skid_select[s] = '0;
    end
    for (int i = 0; i < CANDS; i++) begin
      if ((i == 0 || i == LAND) && keep_n[i] && dest_n[i] == 3'd0) begin
        n_out_load = 1'b1;
        n_out_present = 1'b1;
        n_out_offer = !conflict_kept[i];
        n_out_yield = 1'b0;
        n_out_vc = cand_vc[i];
        n_out_route = body_route_kept[i];
      end
      for (int s = 0; s < SKIDS; s++) begin
        if ((i >= s) && keep_n[i] && dest_n[i] == 3'(s + 1)) begin
          n_skid_load[s] = i != s;
          n_skid_select[s][i] = 1'b1;
          n_skid_valid[s] = 1'b1;
          n_skid_vc[s] = cand_vc[i];
        end
      end
    end
  end

  logic               t_out_load;
  logic               t_out_present;
  logic               t_out_offer;
  logic [VC_W-1:0]    t_out_vc;
  logic [ROUTE_W-1:0] t_out_route;
  logic               t_skid_load [SKIDS];
  logic               t_skid_valid [SKIDS];
  logic [VC_W-1:0]    t_skid_vc [SKIDS];
  logic [CANDS-1:0]   t_skid_select [SKIDS];

  always_comb begin
    t_out_load = 1'b0;
    t_out_present = 1'b0;
    t_out_offer = 1'b0;
    t_out_vc = out_vc;
    t_out_route = out_route;
    for (int s = 0; s < SKIDS; s++) begin
      t_skid_load[s] = 1'b0;
      t_skid_valid[s] = 1'b0;
      t_skid_vc[s] = skid_vc[s];
      t_skid_select[s] = '0;
    end
    for (int i = 0; i < CANDS; i++) begin
      if ((i == 0 || i == LAND) && keep_t[i] && dest_t[i] == 3'd0) begin
        t_out_load = 1'b1;
        t_out_present = 1'b1;
        t_out_offer = !conflict_taken[i];
        t_out_vc = cand_vc[i];
        t_out_route = body_route_taken[i];
      end
      for (int s = 0; s < SKIDS; s++) begin
        if ((i > s) && keep_t[i] && dest_t[i] == 3'(s + 1)) begin
          t_skid_load[s] = 1'b1;
          t_skid_select[s][i] = 1'b1;
          t_skid_valid[s] = 1'b1;
          t_skid_vc[s] = cand_vc[i];
        end
      end
    end
  end

  // late select on xb_ready
  logic               take;
  logic               discard_now;
  logic               drop;
  logic [VC_W-1:0]    drop_vc;
  logic [2:0]         drop_ahead;
  logic [ROUTE_W-1:0] drop_route;
  logic               out_load;
  logic               skid_load [SKIDS];
  logic [CANDS-1:0]   skid_select [SKIDS];

  assign take = out_offer & xb_ready;
  assign discard_now = ~take & discard;
  assign drop = take ? drop_t : drop_n;
  assign drop_vc = take ? skid_vc[drop_t_slot] : skid_vc[drop_n_slot];
  assign drop_ahead = take ? own_ahead[drop_t_slot] : own_ahead[drop_n_slot];
  assign drop_route = take ? cand_route[drop_t_slot] : cand_route[drop_n_slot];
  assign out_load = take ? t_out_load : n_out_load;

  always_comb begin
    for (int s = 0; s < SKIDS; s++) begin
      skid_load[s] = take ? t_skid_load[s] : n_skid_load[s];
      skid_select[s] = take ? t_skid_select[s] : n_skid_select[s];
    end
  end

  assign free_valid = take;
  assign free_vc = out_vc;

  // queue and read pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_present <= 1'b0;
      out_offer <= 1'b0;
      out_yield <= 1'b0;
      out_vc <= '0;
      for (int s = 0; s < SKIDS; s++) begin
        skid_valid[s] <= 1'b0;
        skid_vc[s] <= '0;
      end
      addr_valid <= 1'b0;
      addr_vc <= '0;
      land_valid <= 1'b0;
      land_vc <= '0;
      arb_last <= '0;
    end else begin
      out_present <= take ? t_out_present : n_out_present;
      out_offer <= (take ? t_out_offer : n_out_offer) & ~stop;
      out_yield <= ~take & n_out_yield;
      out_vc <= take ? t_out_vc : n_out_vc;
      for (int s = 0; s < SKIDS; s++) begin
        skid_valid[s] <= take ? t_skid_valid[s] : n_skid_valid[s];
        skid_vc[s] <= take ? t_skid_vc[s] : n_skid_vc[s];
      end
      addr_valid <= rd_en
                    && !(discard_now && rd_vc == out_vc)
                    && !(drop && rd_vc == drop_vc);
      addr_vc <= rd_vc;
      land_valid <= addr_valid
                    && !(discard_now && addr_vc == out_vc)
                    && !(drop && addr_vc == drop_vc);
      land_vc <= addr_vc;
      if (rd_en) begin
        arb_last <= rd_vc;
      end
    end
  end

  // read pointers, rewound when reads are discarded
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        rp[v] <= '0;
      end else if (discard_now && out_vc == VC_W'(v)) begin
        rp[v] <= rotate ? hp[v] : hp[v] + 1'b1;
      end else if (drop && drop_vc == VC_W'(v)) begin
        rp[v] <= hp[v] + (PTR_W+1)'(drop_ahead);
      end else if (rd_en && rd_vc == VC_W'(v)) begin
        rp[v] <= rp[v] + 1'b1;
      end
    end
  end

  // retry pacing of refused VCs
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_timer <= '0;
    end else begin
      retry_timer <= retry_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        deferred[v] <= 1'b0;
        retry_due[v] <= 1'b0;
      end else begin
        if (discard_now && out_offer && out_vc == VC_W'(v)) begin
          deferred[v] <= 1'b1;
        end else if (take && out_vc == VC_W'(v)) begin
          deferred[v] <= 1'b0;
        end
        if (rd_en && rd_vc == VC_W'(v)) begin
          retry_due[v] <= 1'b0;
        end else if (retry_timer == '0) begin
          retry_due[v] <= 1'b1;
        end
      end
    end
  end

  // route of the packet each VC is sending, and heads waiting for a partner
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        out_open[v] <= 1'b0;
        route[v] <= '0;
        waiting[v] <= 1'b0;
        blocked_route[v] <= '0;
      end else begin
        if (take) begin
          out_open[v] <= open_taken[v];
          route[v] <= route_taken[v];
        end
        if (discard_now && rotate && !out_offer && out_vc == VC_W'(v)) begin
          waiting[v] <= 1'b1;
          blocked_route[v] <= out_route;
        end else if (drop && drop_vc == VC_W'(v)) begin
          waiting[v] <= 1'b1;
          blocked_route[v] <= drop_route;
        end else begin
          waiting[v] <= waiting[v]
                        && out_open[partner(VC_W'(v))]
                        && route[partner(VC_W'(v))] == blocked_route[v];
        end
      end
    end
  end

  // wide registers behind clock gates, forced open by reset
  logic out_clk;

  ipg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the output register loads only from the first skid entry or the bank
  // mux, so its data select stays off the xb_ready path
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_flit <= '0;
      out_route <= '0;
    end else begin
      out_flit <= skid_valid[0] ? skid_flit[0] : rd_data;
      out_route <= take ? t_out_route : n_out_route;
    end
  end

  for (genvar s = 0; s < SKIDS; s++) begin : g_skid
    logic              skid_clk;
    logic [FLIT_W-1:0] flit;
    logic [FLIT_W-1:0] flit_next;

    ipg_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_comb begin
      flit_next = rd_data;
      for (int i = s + 1; i < SKIDS; i++) begin
        if (skid_select[s][i]) begin
          flit_next = skid_flit[i];
        end
      end
    end

    always_ff @(posedge skid_clk) begin
      flit <= flit_next;
    end

    assign skid_flit[s] = flit;
  end

  // crossbar request
  assign xb_valid = out_offer;
  assign xb_port = out_route[ROUTE_W-1:1];
  assign xb_flit = out_flit;

  if (VCS_PER_PHASE == 4) begin : g_xb_vc4
    assign xb_vc = {out_route[0], out_vc[1:0]};
  end else begin : g_xb_vc2
    assign xb_vc = {out_route[0], 1'b0, out_vc[0]};
  end

endmodule
