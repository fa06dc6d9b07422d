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
  input  logic [VCS-1:0]           write_vc,
  input  logic                     write_head,
  input  logic                     write_tail,
  input  logic [OUT_PORT_W:0]      write_route,
  output logic [VCS*(PTR_W+1)-1:0] free_ptr,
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
  localparam int SLOT_W = 2;
  localparam int FORCED_REFUSALS = 7;

  // outcomes of a cycle, selected late by discard and rotate, then by xb_ready
  localparam int TAKEN = 0;
  localparam int KEPT = 1;
  localparam int DISCARDED = 2;
  localparam int ROTATED = 3;
  localparam int OUTCOMES = 4;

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
  logic [PTR_W:0]     hp_q [VCS];
  logic [PTR_W:0]     hp [VCS];
  logic [PTR_W:0]     rp [VCS];
  logic               out_open [VCS];
  logic [ROUTE_W-1:0] route [VCS];
  logic               waiting [VCS];
  logic [ROUTE_W-1:0] blocked_route_q [VCS];
  logic [ROUTE_W-1:0] blocked_route [VCS];
  logic               deferred [VCS];
  logic               retry_due [VCS];
  logic [RETRY_W-1:0] retry_timer;
  logic [VC_W-1:0]    arb_last;

  // The head pointers count the takes. A take is registered first and added
  // in the next cycle, which keeps xb_ready off the head pointer adders. The
  // compares for arbitration are formed for both values of the head pointer.
  logic               freed [VCS];
  logic [PTR_W:0]     hp_next [VCS];
  logic               at_head [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      wp[v] = write_ptr[v*(PTR_W+1) +: PTR_W+1];
      freed[v] = free_valid && free_vc == VC_W'(v);
      hp_next[v] = hp_q[v] + 1'b1;
      hp[v] = freed[v] ? hp_next[v] : hp_q[v];
      at_head[v] = freed[v] ? rp[v] == hp_next[v] : rp[v] == hp_q[v];
      free_ptr[v*(PTR_W+1) +: PTR_W+1] = hp[v];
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
  logic [2:0]         out_refused;
  logic [VC_W-1:0]    out_vc;
  logic [ROUTE_W-1:0] out_route;
  logic [FLIT_W-1:0]  out_flit;
  logic               out_head;
  logic               out_tail;

  assign out_head = out_flit[FLIT_HEAD];
  assign out_tail = out_flit[FLIT_TAIL];

  // Skid positions behind the output register, in order. Each names the slot
  // that holds its flit, so a flit is written once, from the bank mux, and
  // never moves between slots.
  logic               skid_valid [SKIDS];
  logic [VC_W-1:0]    skid_vc [SKIDS];
  logic [SLOT_W-1:0]  skid_slot [SKIDS];
  logic [FLIT_W-1:0]  slot_flit [SKIDS];

  // free slot for the landing read
  logic [SKIDS-1:0]   slot_used;
  logic [SLOT_W-1:0]  land_slot;

  always_comb begin
    for (int k = 0; k < SKIDS; k++) begin
      slot_used[k] = 1'b0;
      for (int p = 0; p < SKIDS; p++) begin
        if (skid_valid[p] && skid_slot[p] == SLOT_W'(k)) begin
          slot_used[k] = 1'b1;
        end
      end
    end
    land_slot = '0;
    for (int k = SKIDS - 1; k >= 0; k--) begin
      if (!slot_used[k]) begin
        land_slot = SLOT_W'(k);
      end
    end
  end

  // candidates for the queue: the skid positions, then the landing read
  logic               cand_valid [CANDS];
  logic [VC_W-1:0]    cand_vc [CANDS];
  logic               cand_head [SKIDS];
  logic [ROUTE_W-1:0] cand_route [SKIDS];

  always_comb begin
    for (int p = 0; p < SKIDS; p++) begin
      cand_valid[p] = skid_valid[p];
      cand_vc[p] = skid_vc[p];
      cand_head[p] = slot_flit[skid_slot[p]][FLIT_HEAD];
      cand_route[p] = slot_flit[skid_slot[p]][OUT_PHASE_BIT +: ROUTE_W];
    end
    cand_valid[LAND] = land_valid;
    cand_vc[LAND] = land_vc;
  end

  // Head, tail and route of every stored flit, kept beside the macros so
  // that the arbitration can skip a VC whose front head would be blocked.
  localparam int SLOTS = 1 << PTR_W;

  logic               slot_head [VCS][SLOTS];
  logic               slot_tail [VCS][SLOTS];
  logic [ROUTE_W-1:0] slot_route [VCS][SLOTS];

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (write_vc[v]) begin
        slot_head[v][wp[v][PTR_W-1:0]] <= write_head;
        slot_tail[v][wp[v][PTR_W-1:0]] <= write_tail;
        slot_route[v][wp[v][PTR_W-1:0]] <= write_route;
      end
    end
  end

  // front flit of each VC, or the flit written in this cycle to an empty VC
  logic               front_head [VCS];
  logic               front_tail [VCS];
  logic [ROUTE_W-1:0] front_route [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      if (rp[v] != wp[v]) begin
        front_head[v] = slot_head[v][rp[v][PTR_W-1:0]];
        front_tail[v] = slot_tail[v][rp[v][PTR_W-1:0]];
        front_route[v] = slot_route[v][rp[v][PTR_W-1:0]];
      end else begin
        front_head[v] = write_vc[v] & write_head;
        front_tail[v] = write_vc[v] & write_tail;
        front_route[v] = write_route;
      end
    end
  end

  // Lock of each VC once the flits it has in the queue are taken, from the
  // route state and the flits in the output register, skids and reads in
  // flight, in queue order.
  logic               addr_is_head;
  logic               addr_is_tail;
  logic [ROUTE_W-1:0] addr_flit_route;
  logic               land_is_head;
  logic               land_is_tail;
  logic [ROUTE_W-1:0] land_flit_route;
  logic               lock_open [VCS];
  logic [ROUTE_W-1:0] lock_route [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      lock_open[v] = out_open[v];
      lock_route[v] = route[v];
      if (out_present && out_vc == VC_W'(v)) begin
        if (out_head) begin
          lock_open[v] = ~out_tail;
          lock_route[v] = out_route;
        end else if (out_tail) begin
          lock_open[v] = 1'b0;
        end
      end
      for (int s = 0; s < SKIDS; s++) begin
        if (skid_valid[s] && skid_vc[s] == VC_W'(v)) begin
          if (slot_flit[skid_slot[s]][FLIT_HEAD]) begin
            lock_open[v] = ~slot_flit[skid_slot[s]][FLIT_TAIL];
            lock_route[v] = slot_flit[skid_slot[s]][OUT_PHASE_BIT +: ROUTE_W];
          end else if (slot_flit[skid_slot[s]][FLIT_TAIL]) begin
            lock_open[v] = 1'b0;
          end
        end
      end
      if (land_valid && land_vc == VC_W'(v)) begin
        if (land_is_head) begin
          lock_open[v] = ~land_is_tail;
          lock_route[v] = land_flit_route;
        end else if (land_is_tail) begin
          lock_open[v] = 1'b0;
        end
      end
      if (addr_valid && addr_vc == VC_W'(v)) begin
        if (addr_is_head) begin
          lock_open[v] = ~addr_is_tail;
          lock_route[v] = addr_flit_route;
        end else if (addr_is_tail) begin
          lock_open[v] = 1'b0;
        end
      end
    end
  end

  // lock once this cycle's read is taken as well
  logic [VCS-1:0]     grant;
  logic [VCS-1:0]     read_grant;
  logic               read_lock_open [VCS];
  logic [ROUTE_W-1:0] read_lock_route [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      read_lock_open[v] = lock_open[v];
      read_lock_route[v] = lock_route[v];
      if (read_grant[v]) begin
        if (front_head[v]) begin
          read_lock_open[v] = ~front_tail[v];
          read_lock_route[v] = front_route[v];
        end else if (front_tail[v]) begin
          read_lock_open[v] = 1'b0;
        end
      end
    end
  end

  // The blocked mask is registered with the read pointer it was formed for
  // and applies only while that pointer stands, so a VC is not masked in the
  // cycle after its read or a rewind. A head written to an empty VC is
  // checked in its write cycle against the registered locks.
  logic               hit_q [VCS];
  logic [PTR_W:0]     hit_ptr_q [VCS];
  logic               lock_open_q [VCS];
  logic [ROUTE_W-1:0] lock_route_q [VCS];
  logic               fix_q;
  logic [VC_W-1:0]    fix_vc_q;
  logic               fix_open_q;
  logic [ROUTE_W-1:0] fix_route_q;
  logic               fix_hit_q;
  logic               held_hit [VCS];
  logic               held_lock_open [VCS];
  logic [ROUTE_W-1:0] held_lock_route [VCS];
  logic [VCS-1:0]     blocked;

  // A discard or shed replaces the lock of the refused VC and the hit of its
  // partner. That correction is registered apart and applied here, behind
  // the registers, to keep discard off the lock and hit registers of every
  // VC. The write-side signals compared with the result arrive later.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      held_lock_open[v] = (fix_q && fix_vc_q == VC_W'(v)) ? fix_open_q : lock_open_q[v];
      held_lock_route[v] = (fix_q && fix_vc_q == VC_W'(v)) ? fix_route_q : lock_route_q[v];
      held_hit[v] = (fix_q && partner(fix_vc_q) == VC_W'(v)) ? fix_hit_q : hit_q[v];
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      blocked[v] = (held_hit[v] && hit_ptr_q[v] == rp[v])
                   || (rp[v] == wp[v] && write_vc[v] && write_head
                       && held_lock_open[partner(VC_W'(v))]
                       && held_lock_route[partner(VC_W'(v))] == write_route);
    end
  end

  // head and tail bits of the reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_is_head <= 1'b0;
      addr_is_tail <= 1'b0;
      land_is_head <= 1'b0;
      land_is_tail <= 1'b0;
    end else begin
      addr_is_head <= front_head[rd_vc];
      addr_is_tail <= front_tail[rd_vc];
      land_is_head <= addr_is_head;
      land_is_tail <= addr_is_tail;
    end
    addr_flit_route <= front_route[rd_vc];
    land_flit_route <= addr_flit_route;
  end

  // vc arbitration
  logic [VCS-1:0]     eligible;
  logic [VCS-1:0]     active;
  logic [2:0]         queued;
  logic               space;
  logic               pick_any;
  logic [VCS-1:0]     ahead [VCS];

  // A flit stored in this cycle is counted without adding it to the write
  // pointer, since a read pointer never passes the write pointer.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      eligible[v] = (rp[v] != wp[v] || write_vc[v])
                    && !waiting[v]
                    && !blocked[v];
      active[v] = eligible[v] && !deferred[v];
    end
  end

  // A VC refused by the crossbar steps back while another VC can send, and
  // then retries one flit at a time once per retry period. With no VC
  // active every eligible VC is a candidate.
  logic               active_none;
  logic [VCS-1:0]     retry_candidates;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      retry_candidates[v] = eligible[v] && (!deferred[v] || (retry_due[v] && at_head[v]));
    end
    active_none = active == '0;
  end

  // place of a VC in the round robin, after the last grant
  function automatic logic [VC_W-1:0] order(input logic [VC_W-1:0] vc, input logic [VC_W-1:0] last);
    order = vc - last - 1'b1;
  endfunction

  // Round robin from the VC after the last grant, as a one-hot grant. The
  // order masks come from arb_last alone, so the grant is two gates behind
  // the candidates and each VC's read needs no decode of rd_vc. The grant is
  // formed for both candidate sets and selected by active_none, which keeps
  // the test for an active VC off the path to the discard.
  logic [VCS-1:0]     grant_eligible;
  logic [VCS-1:0]     grant_retry;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int u = 0; u < VCS; u++) begin
        ahead[v][u] = order(VC_W'(u), arb_last) < order(VC_W'(v), arb_last);
      end
      grant_eligible[v] = eligible[v] && (eligible & ahead[v]) == '0;
      grant_retry[v] = retry_candidates[v] && (retry_candidates & ahead[v]) == '0;
    end
    grant = active_none ? grant_eligible : grant_retry;
    pick_any = eligible != '0;
    rd_vc = '0;
    for (int v = 0; v < VCS; v++) begin
      rd_vc = rd_vc | ({VC_W{grant[v]}} & VC_W'(v));
    end
  end

  always_comb begin
    queued = 3'(out_present) + 3'(addr_valid) + 3'(land_valid);
    for (int s = 0; s < SKIDS; s++) begin
      queued = queued + 3'(skid_valid[s]);
    end
  end

  assign space = queued <= 3'(SKIDS);
  assign rd_en = space & pick_any;
  assign read_grant = {VCS{space}} & grant;
  assign rd_ptr = rp[rd_vc][PTR_W-1:0];

  // refusal handling without a take
  logic               other_work;
  logic               exchange;
  logic               hold;
  logic               raise;
  logic               shed;
  logic               discard;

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

  // Flits of other VCs that could follow a refused flit out, and whether
  // more are waiting to be read. A partner flit covers only while the
  // refused VC has no packet open, since a rotation keeps that lock.
  logic [VCS-1:0]     covers;
  logic [2:0]         other_queued;
  logic               read_covers;
  logic               other_cover;
  logic               other_more;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      covers[v] = out_vc != VC_W'(v) && !(partner(out_vc) == VC_W'(v) && out_open[out_vc]);
    end
    other_queued = 3'(addr_valid && covers[addr_vc]);
    for (int i = 0; i < CANDS; i++) begin
      other_queued = other_queued + 3'(cand_valid[i] && covers[cand_vc[i]]);
    end
    read_covers = space && (active_none ? (grant_eligible & covers) != '0
                                        : (grant_retry & covers) != '0);
    other_more = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      if (eligible[v] && covers[v]) begin
        other_more = 1'b1;
      end
    end
  end

  // A refused flit is offered again with the reads behind it kept. Its VC
  // gives way from the second refusal on once three flits of others are
  // queued, which cover the cycles until its own flits are read again, and
  // is forced to give way after eight refusals in a row. This cycle's read
  // joins the count last, since it is known only after the arbitration. A
  // covering flit is other work as well.
  // The discard terms are gated by registers alone, so that the work found
  // this cycle and this cycle's read join them last.
  logic               discard_work;
  logic               discard_cover;

  assign other_cover = other_queued >= 3'd3 || (other_queued == 3'd2 && read_covers);
  assign discard_work = out_present & ~exchange & ~hold & ~raise
                        & (~out_offer | out_refused >= 3'(FORCED_REFUSALS));
  assign discard_cover = out_present & ~exchange & ~hold & ~raise & (out_refused != 3'd0);
  assign discard = (discard_work & other_work)
                   | (discard_cover & other_queued >= 3'd3)
                   | (discard_cover & other_queued == 3'd2 & read_covers);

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
  logic               conflict_kept [SKIDS];
  logic               conflict_taken [SKIDS];
  logic [ROUTE_W-1:0] body_route_kept [SKIDS];
  logic [ROUTE_W-1:0] body_route_taken [SKIDS];

  always_comb begin
    for (int p = 0; p < SKIDS; p++) begin
      conflict_kept[p] = cand_head[p]
                         && out_open[partner(cand_vc[p])]
                         && route[partner(cand_vc[p])] == cand_route[p];
      conflict_taken[p] = cand_head[p]
                          && open_taken[partner(cand_vc[p])]
                          && route_taken[partner(cand_vc[p])] == cand_route[p];
      body_route_kept[p] = cand_head[p] ? cand_route[p] : route[cand_vc[p]];
      body_route_taken[p] = cand_head[p] ? cand_route[p] : route_taken[cand_vc[p]];
    end
  end

  // After eight refusals in a row with fewer than three flits of others
  // queued, the refused flit trades places with the first skid position
  // instead of being discarded. Its VC keeps the reads behind it and follows
  // the other flit without a re-read. The trade is decided from registers
  // alone, since it also opens the clock gate of that skid slot.
  assign exchange = out_present & out_offer & (out_refused >= 3'(FORCED_REFUSALS))
                    & skid_valid[0] & (skid_vc[0] != out_vc) & ~conflict_kept[0]
                    & (other_queued < 3'd3);

  // A refused flit that stays after eight refusals, with no flit of another
  // VC first in the skid positions, keeps the reads behind it, so that they
  // follow without a gap if it is taken next. With the queue full only the
  // youngest flit of its VC is dropped and read again, which makes room for
  // a read of another VC while the flits that would follow a take stay
  // queued.
  logic               shed_addr;
  logic               shed_cand [CANDS];
  logic               younger;

  always_comb begin
    shed_addr = addr_valid && addr_vc == out_vc;
    shed_cand[LAND] = !shed_addr && land_valid && land_vc == out_vc;
    younger = shed_addr || shed_cand[LAND];
    for (int p = SKIDS - 1; p >= 0; p--) begin
      shed_cand[p] = !younger && skid_valid[p] && skid_vc[p] == out_vc;
      younger = younger || shed_cand[p];
    end
  end

  // The landing read's own bits decide only the offer and route of the
  // output register, as the last step before it. Everything else about the
  // landing read comes from registers, to keep the macro read path short.
  logic               land_head;
  logic [ROUTE_W-1:0] land_route;
  logic               land_conflict_kept;
  logic               land_conflict_taken;
  logic [ROUTE_W-1:0] land_body_route_kept;
  logic [ROUTE_W-1:0] land_body_route_taken;

  assign land_head = rd_data[FLIT_HEAD];
  assign land_route = rd_data[OUT_PHASE_BIT +: ROUTE_W];
  assign land_conflict_kept = land_head
                              && out_open[partner(land_vc)]
                              && route[partner(land_vc)] == land_route;
  assign land_conflict_taken = land_head
                               && open_taken[partner(land_vc)]
                               && route_taken[partner(land_vc)] == land_route;
  assign land_body_route_kept = land_head ? land_route : route[land_vc];
  assign land_body_route_taken = land_head ? land_route : route_taken[land_vc];

  // a conflicting head behind is dropped below rather than rotated forward
  logic               rotate;
  logic               keep_out_of [OUTCOMES];

  assign rotate = out_present & skid_valid[0] & (skid_vc[0] != out_vc) & ~conflict_kept[0]
                  & (~out_offer | other_cover | ~other_more);

  // the output register rotates only with a discard
  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      keep_out_of[c] = (c == ROTATED) ? 1'b0 : out_present;
    end
  end

  // A discard leaves the refused VC with no flit behind the output
  // register, so its lock falls back to the route state and a flit kept
  // there. A rotated body or tail leaves its packet open, and a partner head
  // read next must see that. The lock and hit after a discard are formed
  // for both rotate values from registers, and discard, rotate and xb_ready
  // only select them in front of the lock registers.
  logic               stay_lock_open;
  logic [ROUTE_W-1:0] stay_lock_route;
  logic               stay_hit;
  logic               rotate_hit;
  logic [VC_W-1:0]    discard_partner;
  logic               discard_lock_open;
  logic [ROUTE_W-1:0] discard_lock_route;
  logic               discard_hit;

  always_comb begin
    stay_lock_open = out_open[out_vc];
    stay_lock_route = route[out_vc];
    if (out_head) begin
      stay_lock_open = ~out_tail;
      stay_lock_route = out_route;
    end else if (out_tail) begin
      stay_lock_open = 1'b0;
    end
    discard_partner = partner(out_vc);
    stay_hit = front_head[discard_partner]
               && stay_lock_open
               && stay_lock_route == front_route[discard_partner];
    rotate_hit = front_head[discard_partner]
                 && out_open[out_vc]
                 && route[out_vc] == front_route[discard_partner];

    discard_lock_open = rotate ? out_open[out_vc] : stay_lock_open;
    discard_lock_route = rotate ? route[out_vc] : stay_lock_route;
    discard_hit = rotate ? rotate_hit : stay_hit;
  end

  // lock of the refused VC without its shed flit, with no read in the cycle
  logic               shed_lock_open;
  logic [ROUTE_W-1:0] shed_lock_route;

  always_comb begin
    shed_lock_open = stay_lock_open;
    shed_lock_route = stay_lock_route;
    for (int p = 0; p < SKIDS; p++) begin
      if (skid_valid[p] && skid_vc[p] == out_vc && !shed_cand[p]) begin
        if (cand_head[p]) begin
          shed_lock_open = ~slot_flit[skid_slot[p]][FLIT_TAIL];
          shed_lock_route = cand_route[p];
        end else if (slot_flit[skid_slot[p]][FLIT_TAIL]) begin
          shed_lock_open = 1'b0;
        end
      end
    end
    if (land_valid && land_vc == out_vc && !shed_cand[LAND]) begin
      if (land_is_head) begin
        shed_lock_open = ~land_is_tail;
        shed_lock_route = land_flit_route;
      end else if (land_is_tail) begin
        shed_lock_open = 1'b0;
      end
    end
    if (addr_valid && addr_vc == out_vc && !shed_addr) begin
      if (addr_is_head) begin
        shed_lock_open = ~addr_is_tail;
        shed_lock_route = addr_flit_route;
      end else if (addr_is_tail) begin
        shed_lock_open = 1'b0;
      end
    end
  end

  // A take leaves no discard of an offered flit and no shed. The two never
  // meet, since a shed needs the refused flit held.
  logic               shed_hit;

  assign shed_hit = front_head[discard_partner]
                    && shed_lock_open
                    && shed_lock_route == front_route[discard_partner];

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        hit_q[v] <= 1'b0;
        hit_ptr_q[v] <= '0;
        lock_open_q[v] <= 1'b0;
        lock_route_q[v] <= '0;
      end else begin
        lock_open_q[v] <= read_lock_open[v];
        lock_route_q[v] <= read_lock_route[v];
        hit_q[v] <= front_head[v]
                    && read_lock_open[partner(VC_W'(v))]
                    && read_lock_route[partner(VC_W'(v))] == front_route[v];
        hit_ptr_q[v] <= rp[v];
      end
    end
    if (rst) begin
      fix_q <= 1'b0;
    end else begin
      fix_q <= xb_ready ? discard & ~out_offer : discard | shed;
    end
    fix_vc_q <= out_vc;
    fix_open_q <= discard ? discard_lock_open : shed_lock_open;
    fix_route_q <= discard ? discard_lock_route : shed_lock_route;
    fix_hit_q <= discard ? discard_hit : shed_hit;
  end

  // A head in a skid position that conflicts, with no flit of the partner VC
  // ahead of it, is dropped with the flits of its VC behind it and read again
  // when the partner's packet has ended. This costs one read instead of turns
  // in the output register.
  logic               partner_ahead_kept [SKIDS];
  logic               partner_ahead_taken [SKIDS];
  logic [2:0]         own_ahead [SKIDS];

  always_comb begin
    for (int s = 0; s < SKIDS; s++) begin
      partner_ahead_taken[s] = 1'b0;
      own_ahead[s] = 3'(out_present && out_vc == skid_vc[s]);
      for (int j = 0; j < s; j++) begin
        if (skid_valid[j] && skid_vc[j] == partner(skid_vc[s])) begin
          partner_ahead_taken[s] = 1'b1;
        end
        own_ahead[s] = own_ahead[s] + 3'(skid_valid[j] && skid_vc[j] == skid_vc[s]);
      end
      partner_ahead_kept[s] = partner_ahead_taken[s] || (out_present && out_vc == partner(skid_vc[s]));
    end
  end

  // a conflicting head dropped from the queue takes precedence over a shed
  logic               kept_drop;

  always_comb begin
    kept_drop = 1'b0;
    for (int p = 0; p < SKIDS; p++) begin
      if ((p > 0 || out_present) && skid_valid[p] && conflict_kept[p] && !partner_ahead_kept[p]) begin
        kept_drop = 1'b1;
      end
    end
  end

  assign hold = out_present & out_offer & (out_refused >= 3'(FORCED_REFUSALS))
                & (~skid_valid[0] | skid_vc[0] == out_vc) & ~kept_drop;

  // VC matches between queue entries, from registers
  logic               same_vc [CANDS][SKIDS];
  logic               read_same_vc [SKIDS];
  logic               addr_same_vc [SKIDS];

  always_comb begin
    for (int s = 0; s < SKIDS; s++) begin
      for (int i = 0; i < CANDS; i++) begin
        same_vc[i][s] = cand_vc[i] == skid_vc[s];
      end
      read_same_vc[s] = grant[skid_vc[s]];
      addr_same_vc[s] = addr_vc == skid_vc[s];
    end
  end

  // After eight refusals with no flit to trade in the first skid position,
  // the first flit behind it that could be traded, in a skid position or
  // landing, moves up to the first skid position. Only the skid pointers
  // move, so the order within every VC stands, and the trade takes that
  // flit in the next cycle. A flit can be traded when its VC is another,
  // has no flit ahead of it, and a head of it would not wait for its partner.
  logic               land_conflict_q;
  logic               land_behind;
  logic [CANDS-1:0]   tradeable;
  logic [CANDS-1:0]   raise_at;
  logic [SKIDS-1:0]   raise_past;
  logic [VC_W-1:0]    raise_vc;
  logic [SLOT_W-1:0]  raise_slot;

  always_comb begin
    land_conflict_q = land_is_head
                      && out_open[partner(land_vc)]
                      && route[partner(land_vc)] == land_flit_route;
    for (int p = 0; p < SKIDS; p++) begin
      tradeable[p] = skid_valid[p] && skid_vc[p] != out_vc && !conflict_kept[p];
      for (int j = 0; j < p; j++) begin
        if (skid_valid[j] && same_vc[p][j]) begin
          tradeable[p] = 1'b0;
        end
      end
    end
    land_behind = 1'b0;
    for (int j = 0; j < SKIDS; j++) begin
      land_behind = land_behind || (skid_valid[j] && same_vc[LAND][j]);
    end
    tradeable[LAND] = skid_valid[0] && land_valid && land_vc != out_vc && !land_behind && !land_conflict_q;

    raise_at[0] = 1'b0;
    for (int i = 1; i < CANDS; i++) begin
      raise_at[i] = tradeable[i];
      for (int j = 0; j < i; j++) begin
        if (tradeable[j]) begin
          raise_at[i] = 1'b0;
        end
      end
    end

    raise_past[0] = 1'b0;
    for (int s = 1; s < SKIDS; s++) begin
      raise_past[s] = 1'b0;
      for (int i = s; i < CANDS; i++) begin
        raise_past[s] = raise_past[s] || raise_at[i];
      end
    end

    raise_vc = '0;
    raise_slot = raise_at[LAND] ? land_slot : '0;
    for (int i = 1; i < CANDS; i++) begin
      raise_vc = raise_vc | ({VC_W{raise_at[i]}} & cand_vc[i]);
    end
    for (int p = 1; p < SKIDS; p++) begin
      raise_slot = raise_slot | ({SLOT_W{raise_at[p]}} & skid_slot[p]);
    end
  end

  // A shed that drops a skid flit of the refused VC comes first, since the
  // room it makes lets flits of others cover a later move. A shed of a read
  // in flight would only read the same flit again.
  assign raise = out_present & out_offer & (out_refused >= 3'(FORCED_REFUSALS))
                 & (raise_at != '0) & ~kept_drop
                 & ~(hold & ~space & ~shed_addr & ~shed_cand[LAND]);
  assign shed = hold & ~raise & ~space;

  // next state for each outcome
  logic               drop_at [OUTCOMES][SKIDS];
  logic               drop [OUTCOMES];
  logic               drop_of [OUTCOMES][VCS];
  logic               drop_read [OUTCOMES];
  logic               drop_addr [OUTCOMES];
  logic [2:0]         drop_ahead [OUTCOMES];
  logic [ROUTE_W-1:0] drop_route [OUTCOMES];
  logic               rotate_block [OUTCOMES];
  logic               keep [OUTCOMES][CANDS];
  logic [2:0]         dest [OUTCOMES][CANDS];
  logic               next_out_load [OUTCOMES];
  logic               next_out_land [OUTCOMES];
  logic               next_out_present [OUTCOMES];
  logic               next_out_offer [OUTCOMES];
  logic [2:0]         next_out_refused [OUTCOMES];
  logic [VC_W-1:0]    next_out_vc [OUTCOMES];
  logic [ROUTE_W-1:0] next_out_route [OUTCOMES];
  logic               next_skid_valid [OUTCOMES][SKIDS];
  logic [VC_W-1:0]    next_skid_vc [OUTCOMES][SKIDS];
  logic [SLOT_W-1:0]  next_skid_slot [OUTCOMES][SKIDS];
  logic               next_addr_valid [OUTCOMES];
  logic               next_land_valid [OUTCOMES];
  logic               rewind [OUTCOMES][VCS];
  logic [PTR_W:0]     rewind_rp [OUTCOMES][VCS];
  logic               next_deferred [OUTCOMES][VCS];
  logic               next_out_open [OUTCOMES][VCS];
  logic [ROUTE_W-1:0] next_route [OUTCOMES][VCS];
  logic               next_waiting [OUTCOMES][VCS];

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      // drop of the first conflicting head in a skid position, one-hot
      drop[c] = 1'b0;
      for (int s = 0; s < SKIDS; s++) begin
        if (c == TAKEN) begin
          drop_at[c][s] = s > 0 && skid_valid[s] && conflict_taken[s] && !partner_ahead_taken[s];
        end else begin
          drop_at[c][s] = (s > 0 || keep_out_of[c]) && skid_valid[s] && conflict_kept[s] && !partner_ahead_kept[s]
                          && !(c >= DISCARDED && skid_vc[s] == out_vc);
        end
        drop_at[c][s] = drop_at[c][s] && !drop[c];
        drop[c] = drop[c] || drop_at[c][s];
      end
      for (int v = 0; v < VCS; v++) begin
        drop_of[c][v] = 1'b0;
        for (int s = 0; s < SKIDS; s++) begin
          drop_of[c][v] = drop_of[c][v] || (drop_at[c][s] && skid_vc[s] == VC_W'(v));
        end
      end
      drop_read[c] = 1'b0;
      drop_addr[c] = 1'b0;
      drop_ahead[c] = '0;
      drop_route[c] = '0;
      for (int s = 0; s < SKIDS; s++) begin
        drop_read[c] = drop_read[c] || (drop_at[c][s] && read_same_vc[s]);
        drop_addr[c] = drop_addr[c] || (drop_at[c][s] && addr_same_vc[s]);
        drop_ahead[c] = drop_ahead[c] | ({3{drop_at[c][s]}} & own_ahead[s]);
        drop_route[c] = drop_route[c] | ({ROUTE_W{drop_at[c][s]}} & cand_route[s]);
      end
      rotate_block[c] = c == ROTATED && !out_offer;

      // queue compaction
      for (int i = 0; i < CANDS; i++) begin
        keep[c][i] = cand_valid[i] && !(c >= DISCARDED && cand_vc[i] == out_vc)
                     && !(c == KEPT && shed && shed_cand[i]);
        for (int s = 0; s < SKIDS; s++) begin
          if (s <= i && drop_at[c][s] && same_vc[i][s]) begin
            keep[c][i] = 1'b0;
          end
        end
      end
      dest[c][0] = (c == TAKEN) ? 3'd0 : 3'(keep_out_of[c]);
      for (int i = 1; i < CANDS; i++) begin
        dest[c][i] = dest[c][i-1] + 3'(keep[c][i-1]);
      end

      // The output register takes the first skid position or the landing
      // read, and skid position s takes a later position or the landing read.
      next_out_load[c] = 1'b0;
      next_out_land[c] = 1'b0;
      next_out_present[c] = (c == TAKEN) ? 1'b0 : keep_out_of[c];
      next_out_offer[c] = (c == TAKEN) ? 1'b0 : out_offer & keep_out_of[c];
      next_out_refused[c] = (c == TAKEN) ? 3'd0 : out_refused + 3'(out_offer && out_refused != 3'd7);
      next_out_vc[c] = out_vc;
      next_out_route[c] = out_route;
      if (keep[c][0] && dest[c][0] == 3'd0) begin
        next_out_load[c] = 1'b1;
        next_out_present[c] = 1'b1;
        next_out_offer[c] = (c == TAKEN) ? !conflict_taken[0] : !conflict_kept[0];
        next_out_refused[c] = 3'd0;
        next_out_vc[c] = cand_vc[0];
        next_out_route[c] = (c == TAKEN) ? body_route_taken[0] : body_route_kept[0];
      end
      if (c == KEPT && exchange) begin
        next_out_load[c] = 1'b1;
        next_out_refused[c] = 3'd0;
        next_out_vc[c] = cand_vc[0];
        next_out_route[c] = body_route_kept[0];
      end
      if (keep[c][LAND] && dest[c][LAND] == 3'd0) begin
        next_out_load[c] = 1'b1;
        next_out_land[c] = 1'b1;
        next_out_present[c] = 1'b1;
        next_out_refused[c] = 3'd0;
        next_out_vc[c] = cand_vc[LAND];
      end
      for (int s = 0; s < SKIDS; s++) begin
        next_skid_valid[c][s] = 1'b0;
        next_skid_vc[c][s] = skid_vc[s];
        next_skid_slot[c][s] = skid_slot[s];
        for (int i = s; i < CANDS; i++) begin
          if ((c != TAKEN || i > s) && keep[c][i] && dest[c][i] == 3'(s + 1)) begin
            next_skid_valid[c][s] = 1'b1;
            next_skid_vc[c][s] = cand_vc[i];
            next_skid_slot[c][s] = (i == LAND) ? land_slot : skid_slot[i];
          end
        end
      end
      if (c == KEPT && exchange) begin
        next_skid_vc[c][0] = out_vc;
      end
      if (c == KEPT && raise) begin
        next_skid_vc[c][0] = raise_vc;
        next_skid_slot[c][0] = raise_slot;
        for (int s = 1; s < SKIDS; s++) begin
          if (raise_past[s]) begin
            next_skid_vc[c][s] = skid_vc[s-1];
            next_skid_slot[c][s] = skid_slot[s-1];
          end
        end
      end

      // reads in flight of a refused or dropped VC are discarded
      next_addr_valid[c] = rd_en
                           && !(c >= DISCARDED && grant[out_vc])
                           && !drop_read[c];
      next_land_valid[c] = addr_valid
                           && !(c >= DISCARDED && addr_vc == out_vc)
                           && !(c == KEPT && shed && shed_addr)
                           && !drop_addr[c];

      // Per-VC rewinds and route state. The read pointer steps for this
      // cycle's read only after the outcome has picked any rewind.
      for (int v = 0; v < VCS; v++) begin
        rewind[c][v] = 1'b1;
        if (c >= DISCARDED && out_vc == VC_W'(v)) begin
          rewind_rp[c][v] = (c == ROTATED) ? hp[v] : hp[v] + 1'b1;
        end else if (drop_of[c][v]) begin
          rewind_rp[c][v] = hp[v] + (PTR_W+1)'(drop_ahead[c]);
        end else if (c == KEPT && shed && out_vc == VC_W'(v)) begin
          rewind_rp[c][v] = rp[v] - 1'b1;
        end else begin
          rewind[c][v] = 1'b0;
          rewind_rp[c][v] = rp[v];
        end

        if (c != TAKEN && out_offer && out_vc == VC_W'(v)) begin
          next_deferred[c][v] = 1'b1;
        end else if (c == TAKEN && out_vc == VC_W'(v)) begin
          next_deferred[c][v] = 1'b0;
        end else begin
          next_deferred[c][v] = deferred[v];
        end

        next_out_open[c][v] = (c == TAKEN) ? open_taken[v] : out_open[v];
        next_route[c][v] = (c == TAKEN) ? route_taken[v] : route[v];

        if ((rotate_block[c] && out_vc == VC_W'(v)) || drop_of[c][v]) begin
          next_waiting[c][v] = 1'b1;
        end else begin
          next_waiting[c][v] = waiting[v]
                               && held_lock_open[partner(VC_W'(v))]
                               && held_lock_route[partner(VC_W'(v))] == blocked_route[v];
        end
      end
    end
  end

  // The landing read's offer and route join each outcome last.
  logic               outcome_offer [OUTCOMES];
  logic [ROUTE_W-1:0] outcome_route [OUTCOMES];

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      outcome_offer[c] = next_out_offer[c];
      outcome_route[c] = next_out_route[c];
      if (next_out_land[c]) begin
        outcome_offer[c] = (c == TAKEN) ? !land_conflict_taken : !land_conflict_kept;
        outcome_route[c] = (c == TAKEN) ? land_body_route_taken : land_body_route_kept;
      end
    end
  end

  // Next state with xb_ready low (refused or nothing offered) and high
  // (taken when offered). xb_ready arrives late in the cycle, so it only
  // drives the last 2:1 select in front of each register.
  logic               low_out_load;
  logic               low_out_present;
  logic               low_out_offer;
  logic [2:0]         low_out_refused;
  logic [VC_W-1:0]    low_out_vc;
  logic [ROUTE_W-1:0] low_out_route;
  logic               low_skid_valid [SKIDS];
  logic [VC_W-1:0]    low_skid_vc [SKIDS];
  logic [SLOT_W-1:0]  low_skid_slot [SKIDS];
  logic               low_addr_valid;
  logic               low_land_valid;
  logic               low_rewind [VCS];
  logic [PTR_W:0]     low_rewind_rp [VCS];
  logic [PTR_W:0]     stepped_rp [VCS];
  logic [PTR_W:0]     low_rp [VCS];
  logic               low_deferred [VCS];
  logic               low_out_open [VCS];
  logic [ROUTE_W-1:0] low_route [VCS];
  logic               low_waiting [VCS];

  logic               high_out_load;
  logic               high_out_present;
  logic               high_out_offer;
  logic [2:0]         high_out_refused;
  logic [VC_W-1:0]    high_out_vc;
  logic [ROUTE_W-1:0] high_out_route;
  logic               high_skid_valid [SKIDS];
  logic [VC_W-1:0]    high_skid_vc [SKIDS];
  logic [SLOT_W-1:0]  high_skid_slot [SKIDS];
  logic               high_addr_valid;
  logic               high_land_valid;
  logic [PTR_W:0]     high_rp [VCS];
  logic               high_deferred [VCS];
  logic               high_out_open [VCS];
  logic [ROUTE_W-1:0] high_route [VCS];
  logic               high_waiting [VCS];

  logic [1:0]         low_outcome;
  logic               high_outcome;

  always_comb begin
    low_outcome = discard ? (rotate ? 2'(ROTATED) : 2'(DISCARDED)) : 2'(KEPT);
    high_outcome = out_offer;

    low_out_load = next_out_load[low_outcome];
    low_out_present = next_out_present[low_outcome];
    low_out_offer = outcome_offer[low_outcome] & ~stop;
    low_out_refused = next_out_refused[low_outcome];
    low_out_vc = next_out_vc[low_outcome];
    low_out_route = outcome_route[low_outcome];
    low_addr_valid = next_addr_valid[low_outcome];
    low_land_valid = next_land_valid[low_outcome];
    for (int s = 0; s < SKIDS; s++) begin
      low_skid_valid[s] = next_skid_valid[low_outcome][s];
      low_skid_vc[s] = next_skid_vc[low_outcome][s];
      low_skid_slot[s] = next_skid_slot[low_outcome][s];
    end
    for (int v = 0; v < VCS; v++) begin
      low_rewind[v] = rewind[low_outcome][v];
      low_rewind_rp[v] = rewind_rp[low_outcome][v];
      stepped_rp[v] = read_grant[v] ? rp[v] + 1'b1 : rp[v];
      low_rp[v] = low_rewind[v] ? low_rewind_rp[v] : stepped_rp[v];
      low_deferred[v] = next_deferred[low_outcome][v];
      low_out_open[v] = next_out_open[low_outcome][v];
      low_route[v] = next_route[low_outcome][v];
      low_waiting[v] = next_waiting[low_outcome][v];
    end

    high_out_load = high_outcome ? next_out_load[TAKEN] : low_out_load;
    high_out_present = high_outcome ? next_out_present[TAKEN] : low_out_present;
    high_out_offer = high_outcome ? outcome_offer[TAKEN] & ~stop : low_out_offer;
    high_out_refused = high_outcome ? next_out_refused[TAKEN] : low_out_refused;
    high_out_vc = high_outcome ? next_out_vc[TAKEN] : low_out_vc;
    high_out_route = high_outcome ? outcome_route[TAKEN] : low_out_route;
    high_addr_valid = high_outcome ? next_addr_valid[TAKEN] : low_addr_valid;
    high_land_valid = high_outcome ? next_land_valid[TAKEN] : low_land_valid;
    for (int s = 0; s < SKIDS; s++) begin
      high_skid_valid[s] = high_outcome ? next_skid_valid[TAKEN][s] : low_skid_valid[s];
      high_skid_vc[s] = high_outcome ? next_skid_vc[TAKEN][s] : low_skid_vc[s];
      high_skid_slot[s] = high_outcome ? next_skid_slot[TAKEN][s] : low_skid_slot[s];
    end
    for (int v = 0; v < VCS; v++) begin
      high_rp[v] = !high_outcome ? low_rp[v]
                   : rewind[TAKEN][v] ? rewind_rp[TAKEN][v] : stepped_rp[v];
      high_deferred[v] = high_outcome ? next_deferred[TAKEN][v] : low_deferred[v];
      high_out_open[v] = high_outcome ? next_out_open[TAKEN][v] : low_out_open[v];
      high_route[v] = high_outcome ? next_route[TAKEN][v] : low_route[v];
      high_waiting[v] = high_outcome ? next_waiting[TAKEN][v] : low_waiting[v];
    end
  end

  // queue and read pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_present <= 1'b0;
      out_offer <= 1'b0;
      out_refused <= 3'd0;
      out_vc <= '0;
      for (int s = 0; s < SKIDS; s++) begin
        skid_valid[s] <= 1'b0;
        skid_vc[s] <= '0;
        skid_slot[s] <= '0;
      end
      addr_valid <= 1'b0;
      addr_vc <= '0;
      land_valid <= 1'b0;
      land_vc <= '0;
      arb_last <= '0;
    end else begin
      out_present <= xb_ready ? high_out_present : low_out_present;
      out_offer <= xb_ready ? high_out_offer : low_out_offer;
      out_refused <= xb_ready ? high_out_refused : low_out_refused;
      out_vc <= xb_ready ? high_out_vc : low_out_vc;
      for (int s = 0; s < SKIDS; s++) begin
        skid_valid[s] <= xb_ready ? high_skid_valid[s] : low_skid_valid[s];
        skid_vc[s] <= xb_ready ? high_skid_vc[s] : low_skid_vc[s];
        skid_slot[s] <= xb_ready ? high_skid_slot[s] : low_skid_slot[s];
      end
      addr_valid <= xb_ready ? high_addr_valid : low_addr_valid;
      addr_vc <= rd_vc;
      land_valid <= xb_ready ? high_land_valid : low_land_valid;
      land_vc <= addr_vc;
      if (rd_en) begin
        arb_last <= rd_vc;
      end
    end
  end

  // read and head pointers, read pointers rewound when reads are discarded
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        rp[v] <= '0;
        hp_q[v] <= '0;
      end else begin
        rp[v] <= xb_ready ? high_rp[v] : low_rp[v];
        hp_q[v] <= hp[v];
      end
    end
  end

  // The buffer frees the slot and owes the credit one cycle after the take,
  // as the head pointers count it.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_vc <= '0;
    end else begin
      free_valid <= xb_ready & out_offer;
      free_vc <= out_vc;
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
        deferred[v] <= xb_ready ? high_deferred[v] : low_deferred[v];
        if (read_grant[v]) begin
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
      end else begin
        out_open[v] <= xb_ready ? high_out_open[v] : low_out_open[v];
        route[v] <= xb_ready ? high_route[v] : low_route[v];
        waiting[v] <= xb_ready ? high_waiting[v] : low_waiting[v];
      end
    end
  end

  // A head that starts to wait leaves its route in an event register, which
  // the blocked route takes in the next cycle. A rotated head and a dropped
  // head of another VC can start to wait in the same cycle.
  logic               rotate_event;
  logic [VC_W-1:0]    rotate_event_vc;
  logic [ROUTE_W-1:0] rotate_event_route;
  logic               drop_event;
  logic [VC_W-1:0]    drop_event_vc;
  logic [ROUTE_W-1:0] drop_event_route;
  logic [VC_W-1:0]    drop_vc [OUTCOMES];

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      drop_vc[c] = '0;
      for (int s = 0; s < SKIDS; s++) begin
        drop_vc[c] = drop_vc[c] | ({VC_W{drop_at[c][s]}} & skid_vc[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      rotate_event <= discard & rotate & ~out_offer;
      drop_event <= xb_ready ? (out_offer ? drop[TAKEN] : drop[low_outcome]) : drop[low_outcome];
    end
    rotate_event_vc <= out_vc;
    rotate_event_route <= out_route;
    drop_event_vc <= xb_ready ? (out_offer ? drop_vc[TAKEN] : drop_vc[low_outcome]) : drop_vc[low_outcome];
    drop_event_route <= xb_ready ? (out_offer ? drop_route[TAKEN] : drop_route[low_outcome])
                                 : drop_route[low_outcome];
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      if (rotate_event && rotate_event_vc == VC_W'(v)) begin
        blocked_route[v] = rotate_event_route;
      end else if (drop_event && drop_event_vc == VC_W'(v)) begin
        blocked_route[v] = drop_event_route;
      end else begin
        blocked_route[v] = blocked_route_q[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        blocked_route_q[v] <= '0;
      end else begin
        blocked_route_q[v] <= blocked_route[v];
      end
    end
  end

  // Wide registers behind clock gates, forced open by reset. The gate of the
  // output register opens whenever a flit could move into it, from registers
  // alone, because a clock gate's enable must settle well ahead of its early
  // clock and xb_ready arrives too late for it.
  logic              out_clk;
  logic [FLIT_W-1:0] out_source;
  logic [FLIT_W-1:0] low_out_flit;
  logic [FLIT_W-1:0] high_out_flit;

  ipg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_valid[0] | land_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign out_source = skid_valid[0] ? slot_flit[skid_slot[0]] : rd_data;
  assign low_out_flit = low_out_load ? out_source : out_flit;
  assign high_out_flit = high_out_load ? out_source : out_flit;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_flit <= '0;
      out_route <= '0;
    end else begin
      out_flit <= xb_ready ? high_out_flit : low_out_flit;
      out_route <= xb_ready ? high_out_route : low_out_route;
    end
  end

  // Skid slots, written by the landing read and by a trade. A trade writes
  // the slot of the first skid position, which the landing read never takes,
  // and writes it whether or not xb_ready takes the output register, since
  // that position moves on either way.
  for (genvar k = 0; k < SKIDS; k++) begin : g_slot
    logic              slot_clk;
    logic              traded;
    logic [FLIT_W-1:0] flit;

    assign traded = exchange && skid_slot[0] == SLOT_W'(k);

    ipg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((land_valid && land_slot == SLOT_W'(k)) | traded | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flit <= traded ? out_flit : rd_data;
    end

    assign slot_flit[k] = flit;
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
