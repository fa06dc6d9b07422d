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

  // only two and four VCs a phase fill the 64-slot banks exactly
  if (VCS_PER_PHASE != 2 && VCS_PER_PHASE != 4) begin : g_bad_vcs_per_phase
    vcs_per_phase_must_be_2_or_4 u_check ();
  end

  logic [PTR_W:0]   wp [VCS];
  logic [PTR_W:0]   hp [VCS];
  logic [PTR_W:0]   rp [VCS];
  logic             out_open [VCS];
  logic [ROUTE_W-1:0] route [VCS];
  logic             waiting [VCS];
  logic             deferred [VCS];
  logic             retry_due [VCS];
  logic [RETRY_W-1:0] retry_timer;
  logic [VC_W-1:0]  arb_last;

  // same index, other input phase
  function automatic logic [VC_W-1:0] partner(input logic [VC_W-1:0] vc);
    partner = vc ^ VC_W'(1 << PHASE_BIT);
  endfunction

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      wp[v] = write_ptr[v*(PTR_W+1) +: PTR_W+1];
      hp[v] = free_ptr[v*(PTR_W+1) +: PTR_W+1];
    end
  end

  // read in flight, data at the bank mux this cycle
  logic             fetch_valid;
  logic [VC_W-1:0]  fetch_vc;

  // output register
  logic             out_present;
  logic             out_offer;
  logic             out_yield;
  logic [VC_W-1:0]  out_vc;
  logic [ROUTE_W-1:0] out_route;
  logic [FLIT_W-1:0] out_flit;

  // skid entries behind it
  logic             skid_valid [2];
  logic [VC_W-1:0]  skid_vc [2];
  logic [FLIT_W-1:0] skid0_flit;
  logic [FLIT_W-1:0] skid1_flit;

  logic             out_head;
  logic             out_tail;

  assign out_head = out_flit[FLIT_HEAD];
  assign out_tail = out_flit[FLIT_TAIL];

  // candidates behind the output register, in order
  logic             cand_valid [3];
  logic [VC_W-1:0]  cand_vc [3];
  logic             cand_head [3];
  logic [ROUTE_W-1:0] cand_route [3];

  always_comb begin
    cand_valid[0] = skid_valid[0];
    cand_vc[0] = skid_vc[0];
    cand_head[0] = skid0_flit[FLIT_HEAD];
    cand_route[0] = skid0_flit[OUT_PHASE_BIT +: ROUTE_W];
    cand_valid[1] = skid_valid[1];
    cand_vc[1] = skid_vc[1];
    cand_head[1] = skid1_flit[FLIT_HEAD];
    cand_route[1] = skid1_flit[OUT_PHASE_BIT +: ROUTE_W];
    cand_valid[2] = fetch_valid;
    cand_vc[2] = fetch_vc;
    cand_head[2] = rd_data[FLIT_HEAD];
    cand_route[2] = rd_data[OUT_PHASE_BIT +: ROUTE_W];
  end

  // vc arbitration
  logic [VCS-1:0]   eligible;
  logic [VCS-1:0]   active;
  logic [VCS-1:0]   candidates;
  logic [2:0]       queued;
  logic             space;
  logic             pick_any;
  logic [VC_W-1:0]  pick_vc;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      eligible[v] = rp[v] != wp[v] && !waiting[v] && !(out_present && out_yield && out_vc == VC_W'(v));
      active[v] = hp[v] != wp[v] && !waiting[v] && !deferred[v];
    end
  end

  // a VC refused by the crossbar steps back while another VC can send, and
  // then retries with one flit at a time at the retry period
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      candidates[v] = eligible[v]
                      && (!deferred[v]
                          || (active & ~(VCS'(1) << v)) == '0
                          || (retry_due[v] && rp[v] == hp[v]));
    end
  end

  assign queued = 3'(out_present) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(fetch_valid);
  assign space = queued <= 3'd2;

  always_comb begin
    pick_any = 1'b0;
    pick_vc = arb_last;
    for (int i = 1; i <= VCS; i++) begin
      if (!pick_any && candidates[arb_last + VC_W'(i)]) begin
        pick_any = 1'b1;
        pick_vc = arb_last + VC_W'(i);
      end
    end
  end

  assign rd_en = space & pick_any;
  assign rd_vc = pick_vc;
  assign rd_ptr = rp[pick_vc][PTR_W-1:0];

  // refusal handling without a take
  logic             rotate;
  logic             other_work;
  logic             discard;
  logic             discard_now;

  always_comb begin
    other_work = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      if (eligible[v] && out_vc != VC_W'(v)) begin
        other_work = 1'b1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (cand_valid[i] && cand_vc[i] != out_vc) begin
        other_work = 1'b1;
      end
    end
  end

  assign rotate = out_present & skid_valid[0] & (skid_vc[0] != out_vc);
  assign discard = out_present & other_work;

  // route state after a take of the output register
  logic             open_taken [VCS];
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
  logic             conflict_kept [3];
  logic             conflict_taken [3];
  logic [ROUTE_W-1:0] body_route_kept [3];
  logic [ROUTE_W-1:0] body_route_taken [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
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

  // queue compaction for both outcomes of xb_ready
  logic             keep_out_n;
  logic             keep_n [3];
  logic             keep_t [3];
  logic [1:0]       dest_n [3];
  logic [1:0]       dest_t [3];

  always_comb begin
    keep_out_n = out_present & ~rotate;
    for (int i = 0; i < 3; i++) begin
      keep_n[i] = cand_valid[i] && !(discard && cand_vc[i] == out_vc);
      keep_t[i] = cand_valid[i];
    end
    dest_n[0] = 2'(keep_out_n);
    dest_n[1] = dest_n[0] + 2'(keep_n[0]);
    dest_n[2] = dest_n[1] + 2'(keep_n[1]);
    dest_t[0] = 2'd0;
    dest_t[1] = 2'(keep_t[0]);
    dest_t[2] = dest_t[1] + 2'(keep_t[1]);
  end

  // next state without a take
  logic             n_out_load;
  logic             n_out_present;
  logic             n_out_offer;
  logic             n_out_yield;
  logic [VC_W-1:0]  n_out_vc;
  logic [ROUTE_W-1:0] n_out_route;
  logic             n_skid_load [2];
  logic             n_skid_from_skid [2];
  logic             n_skid_valid [2];
  logic [VC_W-1:0]  n_skid_vc [2];

  always_comb begin
    n_out_load = 1'b0;
    n_out_present = keep_out_n;
    n_out_offer = out_offer & keep_out_n;
    n_out_yield = out_yield | discard;
    n_out_vc = out_vc;
    n_out_route = out_route;
    n_skid_load[0] = 1'b0;
    n_skid_load[1] = 1'b0;
    n_skid_from_skid[0] = 1'b0;
    n_skid_from_skid[1] = 1'b0;
    n_skid_valid[0] = 1'b0;
    n_skid_valid[1] = 1'b0;
    n_skid_vc[0] = skid_vc[0];
    n_skid_vc[1] = skid_vc[1];
    for (int i = 2; i >= 0; i--) begin
      if (keep_n[i] && dest_n[i] == 2'd0) begin
        n_out_load = 1'b1;
        n_out_present = 1'b1;
        n_out_offer = ~conflict_kept[i];
        n_out_yield = 1'b0;
        n_out_vc = cand_vc[i];
        n_out_route = body_route_kept[i];
      end
      if (keep_n[i] && dest_n[i] == 2'd1) begin
        n_skid_load[0] = i != 0;
        n_skid_from_skid[0] = i == 1;
        n_skid_valid[0] = 1'b1;
        n_skid_vc[0] = cand_vc[i];
      end
      if (keep_n[i] && dest_n[i] == 2'd2) begin
        n_skid_load[1] = i != 1;
        n_skid_valid[1] = 1'b1;
        n_skid_vc[1] = cand_vc[i];
      end
    end
  end

  // next state with a take
  logic             t_out_load;
  logic             t_out_present;
  logic             t_out_offer;
  logic [VC_W-1:0]  t_out_vc;
  logic [ROUTE_W-1:0] t_out_route;
  logic             t_skid_load [2];
  logic             t_skid_from_skid [2];
  logic             t_skid_valid [2];
  logic [VC_W-1:0]  t_skid_vc [2];

  always_comb begin
    t_out_load = 1'b0;
    t_out_present = 1'b0;
    t_out_offer = 1'b0;
    t_out_vc = out_vc;
    t_out_route = out_route;
    t_skid_load[0] = 1'b0;
    t_skid_load[1] = 1'b0;
    t_skid_from_skid[0] = 1'b0;
    t_skid_from_skid[1] = 1'b0;
    t_skid_valid[0] = 1'b0;
    t_skid_valid[1] = 1'b0;
    t_skid_vc[0] = skid_vc[0];
    t_skid_vc[1] = skid_vc[1];
    for (int i = 2; i >= 0; i--) begin
      if (keep_t[i] && dest_t[i] == 2'd0) begin
        t_out_load = 1'b1;
        t_out_present = 1'b1;
        t_out_offer = ~conflict_taken[i];
        t_out_vc = cand_vc[i];
        t_out_route = body_route_taken[i];
      end
      if (keep_t[i] && dest_t[i] == 2'd1) begin
        t_skid_load[0] = 1'b1;
        t_skid_from_skid[0] = i == 1;
        t_skid_valid[0] = 1'b1;
        t_skid_vc[0] = cand_vc[i];
      end
      if (keep_t[i] && dest_t[i] == 2'd2) begin
        t_skid_load[1] = 1'b1;
        t_skid_valid[1] = 1'b1;
        t_skid_vc[1] = cand_vc[i];
      end
    end
  end

  // late select on xb_ready
  logic             take;
  logic             out_load;
  logic             skid_load [2];
  logic             skid_from_skid [2];

  assign take = out_offer & xb_ready;
  assign out_load = take ? t_out_load : n_out_load;
  assign skid_load[0] = take ? t_skid_load[0] : n_skid_load[0];
  assign skid_load[1] = take ? t_skid_load[1] : n_skid_load[1];
  assign skid_from_skid[0] = take ? t_skid_from_skid[0] : n_skid_from_skid[0];
  assign skid_from_skid[1] = take ? t_skid_from_skid[1] : n_skid_from_skid[1];
  assign discard_now = ~take & discard;

  assign free_valid = take;
  assign free_vc = out_vc;

  // control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      out_present <= 1'b0;
      out_offer <= 1'b0;
      out_yield <= 1'b0;
      out_vc <= '0;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      skid_vc[0] <= '0;
      skid_vc[1] <= '0;
      fetch_valid <= 1'b0;
      fetch_vc <= '0;
      arb_last <= '0;
    end else begin
      out_present <= take ? t_out_present : n_out_present;
      out_offer <= take ? t_out_offer : n_out_offer;
      out_yield <= ~take & n_out_yield;
      out_vc <= take ? t_out_vc : n_out_vc;
      skid_valid[0] <= take ? t_skid_valid[0] : n_skid_valid[0];
      skid_valid[1] <= take ? t_skid_valid[1] : n_skid_valid[1];
      skid_vc[0] <= take ? t_skid_vc[0] : n_skid_vc[0];
      skid_vc[1] <= take ? t_skid_vc[1] : n_skid_vc[1];
      fetch_valid <= rd_en && !(discard_now && rd_vc == out_vc);
      fetch_vc <= rd_vc;
      if (rd_en) begin
        arb_last <= rd_vc;
      end
    end
  end

  // read pointers, rewound on a discard
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        rp[v] <= '0;
      end else if (discard_now && out_vc == VC_W'(v)) begin
        rp[v] <= rotate ? hp[v] : hp[v] + 1'b1;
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

  // per-VC route of the packet being sent
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        out_open[v] <= 1'b0;
        route[v] <= '0;
        waiting[v] <= 1'b0;
      end else begin
        if (take) begin
          out_open[v] <= open_taken[v];
          route[v] <= route_taken[v];
        end
        waiting[v] <= (discard_now && rotate && !out_offer && out_vc == VC_W'(v))
                      || (waiting[v]
                          && out_open[partner(VC_W'(v))]
                          && !(take && out_head && out_vc == partner(VC_W'(v))));
      end
    end
  end

  // wide registers behind clock gates, forced open by reset
  logic out_clk;
  logic skid_clk [2];

  ipg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_skid_gate
    ipg_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[s])
    );
  end

  // the output register only ever loads from the first skid entry or the bank
  // mux, so its data select stays off the xb_ready path
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_flit <= '0;
      out_route <= '0;
    end else begin
      out_flit <= skid_valid[0] ? skid0_flit : rd_data;
      out_route <= take ? t_out_route : n_out_route;
    end
  end

  always_ff @(posedge skid_clk[0]) begin
    skid0_flit <= skid_from_skid[0] ? skid1_flit : rd_data;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid1_flit <= rd_data;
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
