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
  input  logic                     store_head,
  input  logic                     store_tail,
  input  logic [OUT_PORT_W:0]      write_route,
  input  logic [OUT_PORT_W:0]      load_fixed_route,
  input  logic [OUT_PORT_W:0]      load_valiant_route,
  input  logic                     load_valiant,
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
  localparam int SLOTS = 1 << PTR_W;
  localparam int SKIDS = 3;
  localparam int SLOT_W = 2;
  localparam int LAND = SKIDS;
  localparam int ADDR = SKIDS + 1;
  localparam int ENTRIES = SKIDS + 2;
  localparam int PARK = SKIDS;
  localparam int CANDS = SKIDS + 2;
  localparam logic [2:0] MOVE_REFUSALS = 3'd7;

  // only two and four VCs a phase fill the 64-slot banks exactly
  if (VCS_PER_PHASE != 2 && VCS_PER_PHASE != 4) begin : g_bad_vcs_per_phase
    vcs_per_phase_must_be_2_or_4 u_check ();
  end

  // same index, other input phase
  function automatic logic [VC_W-1:0] partner(input logic [VC_W-1:0] vc);
    partner = vc ^ VC_W'(1 << PHASE_BIT);
  endfunction

  // pointer apart from the write pointer after this cycle's write
  function automatic logic apart(input logic [PTR_W:0] ptr, input logic [PTR_W:0] write,
                                 input logic [PTR_W:0] write_after, input logic writes);
    apart = writes ? ptr != write_after : ptr != write;
  endfunction

  // Pointer selected by a late signal, written as gates so that synthesis
  // keeps the increments ahead of the select instead of sharing one adder
  // behind it.
  function automatic logic [PTR_W:0] choose(input logic select, input logic [PTR_W:0] chosen,
                                            input logic [PTR_W:0] other);
    choose = ({(PTR_W+1){select}} & chosen) | ({(PTR_W+1){!select}} & other);
  endfunction

  // pointers, the head pointers counting the registered takes
  logic [PTR_W:0]     wp [VCS];
  logic [PTR_W:0]     wp_after [VCS];
  logic [PTR_W:0]     rp [VCS];
  logic [PTR_W:0]     hp_q [VCS];
  logic [PTR_W:0]     hp [VCS];
  logic               freed [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      wp[v] = write_ptr[v*(PTR_W+1) +: PTR_W+1];
      wp_after[v] = wp[v] + 1'b1;
      freed[v] = free_valid && free_vc == VC_W'(v);
      hp[v] = freed[v] ? hp_q[v] + 1'b1 : hp_q[v];
      free_ptr[v*(PTR_W+1) +: PTR_W+1] = hp[v];
    end
  end

  // Head, tail and route of every stored flit. A body or tail keeps the
  // route of its packet, so every read carries the route that it leaves on.
  logic               slot_head [VCS][SLOTS];
  logic               slot_tail [VCS][SLOTS];
  logic [ROUTE_W-1:0] slot_route [VCS][SLOTS];
  logic [ROUTE_W-1:0] packet_route [VCS];
  logic [ROUTE_W-1:0] write_packet_route [VCS];
  logic [ROUTE_W-1:0] store_packet_route [VCS];

  // The stored bits come from the write register and the arbitration from
  // its copy, which carries no fanout to the slots.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      write_packet_route[v] = write_head ? write_route : packet_route[v];
      store_packet_route[v] = store_head ? write_route : packet_route[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (write_vc[v]) begin
        slot_head[v][wp[v][PTR_W-1:0]] <= store_head;
        slot_tail[v][wp[v][PTR_W-1:0]] <= store_tail;
        slot_route[v][wp[v][PTR_W-1:0]] <= store_packet_route[v];
        packet_route[v] <= store_packet_route[v];
      end
    end
  end

  // Next flit to read of each VC, or the flit written in this cycle. The
  // stored bits of the flit at the read pointer are kept in a register, set
  // from the slot after it, from a queued flit on a rewind, or from the
  // write, so no slot multiplexer stands in front of the arbitration.
  logic               pending [VCS];
  logic               follows [VCS];
  logic               unread [VCS];
  logic               front_head [VCS];
  logic               front_tail [VCS];
  logic [ROUTE_W-1:0] front_route [VCS];
  logic               kept_head [VCS];
  logic               kept_tail [VCS];
  logic [ROUTE_W-1:0] kept_route [VCS];
  logic               after_head [VCS];
  logic               after_tail [VCS];
  logic [ROUTE_W-1:0] after_route [VCS];
  logic [PTR_W:0]     after_ptr [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      unread[v] = pending[v] || write_vc[v];
      if (pending[v]) begin
        front_head[v] = kept_head[v];
        front_tail[v] = kept_tail[v];
        front_route[v] = kept_route[v];
      end else begin
        front_head[v] = write_vc[v] & write_head;
        front_tail[v] = write_vc[v] & write_tail;
        front_route[v] = write_packet_route[v];
      end
      if (follows[v]) begin
        after_head[v] = slot_head[v][after_ptr[v][PTR_W-1:0]];
        after_tail[v] = slot_tail[v][after_ptr[v][PTR_W-1:0]];
        after_route[v] = slot_route[v][after_ptr[v][PTR_W-1:0]];
      end else begin
        after_head[v] = write_head;
        after_tail[v] = write_tail;
        after_route[v] = write_packet_route[v];
      end
    end
  end

  // output register, offered on the crossbar pins
  logic               out_valid;
  logic               out_offer;
  logic [2:0]         out_refused;
  logic [VC_W-1:0]    out_vc;
  logic [PTR_W:0]     out_ptr;
  logic               out_head;
  logic               out_tail;
  logic [ROUTE_W-1:0] out_route;
  logic [FLIT_W-1:0]  out_flit;

  // pointer increments, formed ahead of their selects
  logic [PTR_W:0]     out_step [1:3];
  logic [PTR_W:0]     after_step [VCS];

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      out_step[k] = out_ptr + (PTR_W+1)'(k);
    end
    for (int v = 0; v < VCS; v++) begin
      after_step[v] = after_ptr[v] + 1'b1;
    end
  end

  // Flits behind the output register, oldest first: three skid entries,
  // then the landing read and the read at the macros. A skid entry names
  // the slot that holds its flit.
  logic               q_valid [ENTRIES];
  logic [VC_W-1:0]    q_vc [ENTRIES];
  logic [PTR_W:0]     q_ptr [ENTRIES];
  logic               q_head [ENTRIES];
  logic               q_tail [ENTRIES];
  logic [ROUTE_W-1:0] q_route [ENTRIES];
  logic [SLOT_W-1:0]  q_slot [SKIDS];
  logic [FLIT_W-1:0]  slot_flit [SKIDS];

  logic [2:0]         count;
  logic [2:0]         unrefused;
  logic [SKIDS-1:0]   slot_used;
  logic [SLOT_W-1:0]  free_slot;

  always_comb begin
    count = 3'(out_valid);
    unrefused = 3'(out_valid);
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + 3'(q_valid[e]);
      unrefused = unrefused + 3'(q_valid[e] && q_vc[e] != out_vc);
    end
    for (int k = 0; k < SKIDS; k++) begin
      slot_used[k] = 1'b0;
      for (int s = 0; s < SKIDS; s++) begin
        if (q_valid[s] && q_slot[s] == SLOT_W'(k)) begin
          slot_used[k] = 1'b1;
        end
      end
    end
    free_slot = '0;
    for (int k = SKIDS - 1; k >= 0; k--) begin
      if (!slot_used[k]) begin
        free_slot = SLOT_W'(k);
      end
    end
  end

  // Locks from the takes. A lock also ends once the oldest untaken flit of
  // its VC is a stored head, which is the oldest queued flit of the VC or,
  // with none queued, the flit at its read pointer. That is registered and
  // so seen a cycle late, and not in a cycle whose registered take moved
  // the head pointer.
  logic               held [VCS];
  logic [ROUTE_W-1:0] held_route [VCS];
  logic               cut_q [VCS];
  logic               cut_now [VCS];
  logic               cut [VCS];
  logic               locked [VCS];
  logic               oldest [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      oldest[v] = out_valid && out_vc == VC_W'(v);
      cut_now[v] = oldest[v] && out_head;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!oldest[v] && q_valid[e] && q_vc[e] == VC_W'(v)) begin
          cut_now[v] = q_head[e];
          oldest[v] = 1'b1;
        end
      end
      if (!oldest[v]) begin
        cut_now[v] = pending[v] && kept_head[v];
      end
      cut[v] = cut_q[v] && !freed[v];
      locked[v] = held[v] && !cut[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        cut_q[v] <= 1'b0;
      end else begin
        cut_q[v] <= cut_now[v];
      end
    end
  end

  // Pointer terms of each entry against its own VC's write pointer. A
  // rewind to an entry always rewinds that entry's VC, so these are
  // selected with the entry instead of compared after the select.
  logic [PTR_W:0]     q_after [ENTRIES];
  logic               q_pending [ENTRIES];
  logic               q_follows [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      q_after[e] = q_ptr[e] + 1'b1;
      q_pending[e] = apart(q_ptr[e], wp[q_vc[e]], wp_after[q_vc[e]], write_vc[q_vc[e]]);
      q_follows[e] = apart(q_after[e], wp[q_vc[e]], wp_after[q_vc[e]], write_vc[q_vc[e]]);
    end
  end

  // Routes compared with a head written in this cycle. The compares are
  // registered, since write_route reached the read pointers through them.
  // Each is formed a cycle early from the register's next route and both
  // routes that write_route can load.
  localparam int FIXED = 0;
  localparam int VALIANT = 1;

  logic [ROUTE_W-1:0] load_route [2];
  logic               out_load [2];
  logic               q_load [2][ENTRIES];
  logic               held_load [2][VCS];
  logic               front_load [2][VCS];
  logic               out_write;
  logic               q_write [ENTRIES];
  logic               held_write [VCS];

  always_comb begin
    load_route[FIXED] = load_fixed_route;
    load_route[VALIANT] = load_valiant_route;
    for (int r = 0; r < 2; r++) begin
      out_load[r] = out_route == load_route[r];
      for (int e = 0; e < ENTRIES; e++) begin
        q_load[r][e] = q_route[e] == load_route[r];
      end
      for (int v = 0; v < VCS; v++) begin
        held_load[r][v] = held_route[v] == load_route[r];
        front_load[r][v] = front_route[v] == load_route[r];
      end
    end
  end

  // A take of a head that is not a tail locks its route for the VC. Any
  // head of the partner VC on that route behind it is then dropped with
  // the partner's younger flits, and read again once the lock ends.
  logic               grab;
  logic [VC_W-1:0]    rival;
  logic               conflict [ENTRIES];
  logic               evict [ENTRIES];
  logic               rival_evict;
  logic [PTR_W:0]     rival_ptr;
  logic [PTR_W:0]     rival_after;
  logic               rival_pending;
  logic               rival_follows;
  logic               rival_tail;
  logic [ROUTE_W-1:0] rival_route;
  logic [2:0]         evicted;
  logic [2:0]         undoubted;
  logic [VCS-1:0]     front_conflict;
  logic               doubt_at;
  logic               doomed;
  logic               shadowed [ENTRIES];
  logic [VCS-1:0]     take_cancel;
  logic [VCS-1:0]     keep_cancel;

  // Heads behind a partner head on their route, and the younger flits of
  // their VCs, are dropped at the take of that head.
  always_comb begin
    grab = out_valid && out_head && !out_tail;
    rival = partner(out_vc);
    undoubted = 3'(out_valid);
    for (int e = 0; e < ENTRIES; e++) begin
      doubt_at = out_valid && q_vc[e] == rival && out_head && !out_tail && q_route[e] == out_route;
      for (int j = 0; j < e; j++) begin
        if (q_valid[j] && q_vc[j] == partner(q_vc[e]) && q_head[j] && !q_tail[j] && q_route[j] == q_route[e]) begin
          doubt_at = 1'b1;
        end
      end
      shadowed[e] = q_valid[e] && q_head[e] && doubt_at;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      doomed = 1'b0;
      for (int j = 0; j <= e; j++) begin
        doomed = doomed || (shadowed[j] && q_vc[j] == q_vc[e]);
      end
      undoubted = undoubted + 3'(q_valid[e] && !doomed);
    end
  end

  // move state, also read by the evictions
  logic [ENTRIES-1:0] move_at;
  logic               move_yields;
  logic               take_moves;
  logic               squeeze;
  int                 squeeze_at;

  always_comb begin
    rival_evict = 1'b0;
    rival_ptr = '0;
    rival_after = '0;
    rival_pending = 1'b0;
    rival_follows = 1'b0;
    evicted = '0;
    rival_tail = 1'b0;
    rival_route = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      conflict[e] = (grab && q_valid[e] && q_vc[e] == rival && q_head[e] && q_route[e] == out_route)
                    || (move_yields && move_at[e]);
      if (conflict[e]) begin
        rival_ptr = q_ptr[e];
        rival_after = q_after[e];
        rival_pending = q_pending[e];
        rival_follows = q_follows[e];
        rival_tail = q_tail[e];
        rival_route = q_route[e];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      rival_evict = rival_evict || conflict[e];
      evict[e] = rival_evict && q_valid[e] && q_vc[e] == rival;
      evicted = evicted + 3'(evict[e]);
    end
    for (int v = 0; v < VCS; v++) begin
      front_conflict[v] = grab && VC_W'(v) == rival && front_head[v]
                          && (pending[v] ? kept_route[v] == out_route : out_write);
    end
  end

  // After eight refusals in a row the first flit of another VC takes the
  // output register, and the refused flit is parked at the back of the skid
  // entries in the slot that the moving flit leaves. The refused VC's
  // younger flits are dropped and read again.
  logic               movable;
  logic               armed;
  logic [VC_W-1:0]    move_vc;
  logic               rival_moves;
  logic [SLOT_W-1:0]  move_slot;
  logic [SLOT_W-1:0]  park_slot;

  always_comb begin
    movable = 1'b0;
    move_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      move_at[e] = e <= LAND && !movable && q_valid[e] && q_vc[e] != out_vc;
      movable = movable || move_at[e];
    end
    for (int s = 0; s < SKIDS; s++) begin
      move_slot = move_slot | ({SLOT_W{move_at[s]}} & q_slot[s]);
    end
    armed = out_offer && out_refused == MOVE_REFUSALS && movable;
    move_vc = '0;
    for (int e = 0; e <= LAND; e++) begin
      move_vc = move_vc | ({VC_W{move_at[e]}} & q_vc[e]);
    end
    rival_moves = armed && move_vc == rival;
    park_slot = move_at[LAND] ? free_slot : move_slot;

    // A take in the cycle of the move drops the moving flit, and keeps queue
    // order, when that is a partner head shadowed by a head of the refused
    // VC on its route. The refused VC's flits then stay.
    move_yields = 1'b0;
    for (int e = 0; e <= LAND; e++) begin
      move_yields = move_yields || (move_at[e] && shadowed[e] && !q_tail[e]);
    end
    move_yields = move_yields && rival_moves && take_moves;
  end

  // The refused flit is dropped instead of parked, and read again later,
  // when the entries would stay full, so that a read of another VC can
  // follow every move, and when it is a head behind a partner head that
  // would lock it out when taken, the moving flit among them, so that its
  // slot leaves no gap at that take. A refused head is also dropped when the
  // partner's next flit waits on its route, so that the partner is read
  // ahead of it. With the skid slots full and a read landing, the refused
  // flit is dropped so that the read can take the moving flit's slot.
  logic               park_drop;
  logic               partner_waits;
  logic [VCS-1:0]     barred;
  logic [VCS-1:0]     waiting;
  logic               crowded;
  logic               stuck;
  logic [1:0]         moves;
  logic               slots_full;
  logic [SLOT_W-1:0]  land_slot;
  logic               move_lock;
  logic [ROUTE_W-1:0] move_route;
  logic               move_blocks;

  always_comb begin
    crowded = armed && unrefused > 3'd3;
    stuck = moves == 2'd3;
    slots_full = &slot_used;
    park_drop = crowded || partner_waits || (armed && slots_full && q_valid[LAND]);
    for (int e = 0; e <= LAND; e++) begin
      if ((e < LAND || move_at[e]) && q_valid[e] && q_vc[e] == rival && q_head[e] && !q_tail[e]
          && q_route[e] == out_route) begin
        park_drop = park_drop || (armed && out_head);
      end
    end

    // A moving partner head whose take would drop the refused VC's queued
    // heads on its route keeps its slot, so that a take keeps queue order
    // and the moving head stays behind those heads.
    move_lock = 1'b0;
    move_route = '0;
    for (int e = 0; e <= LAND; e++) begin
      move_lock = move_lock || (move_at[e] && q_head[e] && !q_tail[e]);
      move_route = move_route | ({ROUTE_W{move_at[e]}} & q_route[e]);
    end
    move_blocks = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      move_blocks = move_blocks || (q_valid[e] && q_vc[e] == out_vc && q_head[e] && q_route[e] == move_route);
    end
    park_drop = park_drop || (rival_moves && move_lock && move_blocks);

    // a read kept at the seventh refusal lands in the slot of the moving flit
    land_slot = (armed && park_drop && slots_full && !move_at[LAND]) ? move_slot : free_slot;

    // A take with a move armed keeps queue order while the moving flit keeps
    // its slot, and otherwise loads the moving flit or drops it.
    take_moves = armed && (!park_drop || (slots_full && q_valid[LAND]));
  end

  // With a move armed the refused VC reads the flit after the refused one
  // again, which follows the parked flit after a move. A take drops that
  // read when the flit is already queued. When the move drops the refused
  // flit, that flit is read instead, so that no read of the move is lost,
  // and a take drops the read.
  logic               reread;
  logic               follower;
  logic               follower_head;
  logic               follower_tail;
  logic [ROUTE_W-1:0] follower_route;
  logic               second;
  logic               second_head;
  logic               second_tail;
  logic [ROUTE_W-1:0] second_route;
  logic [PTR_W:0]     read_ptr [VCS];
  logic               read_head [VCS];
  logic               read_tail [VCS];
  logic [ROUTE_W-1:0] read_route [VCS];
  logic               follower_load [2];
  logic               read_load [2][VCS];

  always_comb begin
    follower = 1'b0;
    follower_load[FIXED] = 1'b0;
    follower_load[VALIANT] = 1'b0;
    follower_head = 1'b0;
    follower_tail = 1'b0;
    follower_route = '0;
    second = 1'b0;
    second_head = 1'b0;
    second_tail = 1'b0;
    second_route = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (q_valid[e] && q_vc[e] == out_vc) begin
        second = follower;
        second_head = follower_head;
        second_tail = follower_tail;
        second_route = follower_route;
        follower = 1'b1;
        follower_head = q_head[e];
        follower_tail = q_tail[e];
        follower_route = q_route[e];
        follower_load[FIXED] = q_load[FIXED][e];
        follower_load[VALIANT] = q_load[VALIANT][e];
      end
    end
    reread = armed && follower;
    for (int v = 0; v < VCS; v++) begin
      read_ptr[v] = rp[v];
      read_head[v] = front_head[v];
      read_tail[v] = front_tail[v];
      read_route[v] = front_route[v];
      read_load[FIXED][v] = front_load[FIXED][v];
      read_load[VALIANT][v] = front_load[VALIANT][v];
      if (armed && out_vc == VC_W'(v)) begin
        read_ptr[v] = park_drop ? out_ptr : out_step[1];
      end
      if (reread && out_vc == VC_W'(v)) begin
        read_head[v] = follower_head;
        read_tail[v] = follower_tail;
        read_route[v] = follower_route;
        read_load[FIXED][v] = follower_load[FIXED];
        read_load[VALIANT][v] = follower_load[VALIANT];
      end
      if (armed && park_drop && out_vc == VC_W'(v)) begin
        read_head[v] = out_head;
        read_tail[v] = out_tail;
        read_route[v] = out_route;
        read_load[FIXED][v] = out_load[FIXED];
        read_load[VALIANT][v] = out_load[VALIANT];
      end
      take_cancel[v] = front_conflict[v] || (VC_W'(v) == rival && rival_evict)
                       || (VC_W'(v) == out_vc && (reread || (armed && park_drop)));
      keep_cancel[v] = squeeze && VC_W'(v) == q_vc[squeeze_at];
    end
  end

  // A VC refused by the crossbar needs a flit of another VC behind it, to
  // be offered in its place after eight refusals. Until one is queued,
  // reads of other VCs go first and its youngest flit makes room for them.
  logic               has_other;
  logic               need_cover;
  logic               exempt;

  always_comb begin
    has_other = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (q_valid[e] && q_vc[e] != out_vc) begin
        has_other = 1'b1;
      end
    end
    need_cover = out_valid && out_refused != 3'd0 && !has_other;
    exempt = need_cover && out_refused >= 3'd2;
  end

  // Heads that the take of a partner head ahead of them will drop. A
  // shadowed partner head is dropped first and locks nothing, and in a move
  // neither the refused flit nor its VC's queued flits stay ahead.
  logic               lost_at;
  logic               lost [ENTRIES];
  logic [VCS-1:0]     doomed_vc;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lost_at = grab && !armed && q_vc[e] == rival && q_route[e] == out_route;
      for (int j = 0; j < e; j++) begin
        if (q_valid[j] && q_vc[j] == partner(q_vc[e]) && q_head[j] && !q_tail[j] && !shadowed[j]
            && !(armed && q_vc[j] == out_vc) && q_route[j] == q_route[e]) begin
          lost_at = 1'b1;
        end
      end
      lost[e] = q_valid[e] && q_head[e] && lost_at;
    end
    for (int v = 0; v < VCS; v++) begin
      doomed_vc[v] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        doomed_vc[v] = doomed_vc[v] || (lost[e] && q_vc[e] == VC_W'(v));
      end
    end
  end

  // A head is not read while its partner holds a lock on its route, or has
  // a head queued that would take that lock, unless a head of its own on
  // that route is queued as well. The refused VC's heads hold back none
  // while it needs cover or moves, so that a head on its own route can be
  // offered in its place. In a move that leaves the entries full after
  // three moves without a take only the partner's lock holds a head back.
  // A VC is not read while the take of a partner head ahead of its queued
  // head would drop that head, since the take drops the read as well, so
  // the read goes to another VC. The refused VC still reads in its move,
  // since that read is of a flit that was queued, the refused one or the
  // one after it, not of the flit at its read pointer that doubt judges.
  logic [VCS-1:0]     doubt;
  logic [VCS-1:0]     eligible;
  logic [VCS-1:0]     other;
  logic [VC_W-1:0]    mate;
  logic               doubt_kept;
  logic               doubt_write;
  logic               ahead_kept;
  logic               ahead_write;
  logic [VCS-1:0]     trailing;
  logic               lock_kept;
  logic               lock_write;
  logic [VCS-1:0]     crowded_eligible;
  logic [VCS-1:0]     crowded_other;
  logic               own_kept;
  logic               own_write;
  logic [VCS-1:0]     waived;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      waived[v] = out_vc == VC_W'(v) && (exempt || armed);
    end
    for (int v = 0; v < VCS; v++) begin
      mate = partner(VC_W'(v));
      ahead_kept = grab && out_vc == mate && out_route == kept_route[v] && !waived[mate];
      ahead_write = grab && out_vc == mate && out_write && !waived[mate];
      doubt_kept = 1'b0;
      doubt_write = 1'b0;
      own_kept = grab && out_vc == VC_W'(v) && out_route == kept_route[v];
      own_write = grab && out_vc == VC_W'(v) && out_write;
      for (int e = 0; e < ENTRIES; e++) begin
        if (q_valid[e] && q_head[e] && !q_tail[e]) begin
          doubt_kept = doubt_kept || (q_vc[e] == mate && q_route[e] == kept_route[v]);
          doubt_write = doubt_write || (q_vc[e] == mate && q_write[e]);
          own_kept = own_kept || (q_vc[e] == VC_W'(v) && q_route[e] == kept_route[v]);
          own_write = own_write || (q_vc[e] == VC_W'(v) && q_write[e]);
        end
      end
      doubt_kept = doubt_kept && !own_kept && !waived[mate];
      doubt_write = doubt_write && !own_write && !waived[mate];
      lock_kept = locked[mate] && held_route[mate] == kept_route[v];
      lock_write = locked[mate] && held_write[mate];
      doubt[v] = pending[v] ? kept_head[v] && doubt_kept : write_head && doubt_write;
      barred[v] = pending[v] ? kept_head[v] && lock_kept : write_head && lock_write;
      trailing[v] = pending[v] ? kept_head[v] && ahead_kept && !own_kept : write_head && ahead_write && !own_write;
      waiting[v] = front_head[v] && grab && out_vc == mate
                   && (pending[v] ? out_route == kept_route[v] && !lock_kept : out_write && !lock_write);
      crowded_eligible[v] = (unread[v] && !barred[v] && !(doubt[v] && !stuck) && !(doomed_vc[v] && !stuck)
                             && !(VC_W'(v) == rival && rival_evict && !rival_moves))
                            || (reread && VC_W'(v) == out_vc);
      eligible[v] = (crowded_eligible[v] && !doubt[v] && !trailing[v] && !(doomed_vc[v] && !(armed && VC_W'(v) == out_vc)))
                    || (reread && VC_W'(v) == out_vc);
      other[v] = eligible[v] && !(out_valid && out_vc == VC_W'(v));
      crowded_other[v] = crowded_eligible[v] && !(out_valid && out_vc == VC_W'(v));
    end
  end

  // a refused head whose partner's next head waits on its route
  always_comb begin
    partner_waits = armed && waiting != '0;
  end

  // Round robin from the VC after the last read. A move that drops a head
  // for its partner starts from the partner.
  logic [VC_W-1:0]    arb_last;
  logic [VC_W-1:0]    arb_base [2];
  logic [VCS-1:0]     ahead [VCS];
  logic [VCS-1:0]     grant_all;
  logic [VCS-1:0]     grant_other;
  logic [VCS-1:0]     crowded_all;
  logic [VCS-1:0]     crowded_first;
  logic [VCS-1:0]     base_grant [2];
  logic [VCS-1:0]     grant;
  logic [VCS-1:0]     read_pick;
  logic [PTR_W:0]     pick_ptr;
  logic               pick_head;
  logic               pick_tail;
  logic [ROUTE_W-1:0] pick_route;
  logic               pick_load [2];
  logic               covering;
  logic               other_seen;
  logic               shed;
  logic               overflow;
  logic               space;
  logic               room;
  logic               room_parked;
  logic               room_dropped;
  logic               spill;
  logic [VCS-1:0]     read_grant;

  always_comb begin
    covering = need_cover && other_seen;

    // Both bases are arbitrated, and the late partner_waits picks one. From
    // the second refusal on, while the refused VC needs cover and no other
    // VC may be read, the round robin starts at the refused VC, so that its
    // next flit is read ahead of a partner head that the waiver lets in.
    arb_base[0] = (exempt && !covering) ? out_vc - 1'b1 : arb_last;
    arb_base[1] = partner(out_vc) - 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int u = 0; u < VCS; u++) begin
          ahead[v][u] = VC_W'(u - arb_base[b] - 1) < VC_W'(v - arb_base[b] - 1);
        end
        grant_all[v] = eligible[v] && (eligible & ahead[v]) == '0;
        grant_other[v] = other[v] && (other & ahead[v]) == '0;
        crowded_all[v] = crowded_eligible[v] && (crowded_eligible & ahead[v]) == '0;
        crowded_first[v] = crowded_other[v] && (crowded_other & ahead[v]) == '0;
      end
      // While the refused VC needs cover, and in a move, reads go to other
      // VCs. With none of them eligible the refused VC reads its next flit,
      // unless its youngest flit is shed in that cycle.
      if (crowded) begin
        base_grant[b] = crowded_other != '0 ? crowded_first : crowded_all;
      end else begin
        base_grant[b] = ((covering || armed) && other != '0) ? grant_other : (covering && shed) ? '0 : grant_all;
      end
    end
    grant = partner_waits ? base_grant[1] : base_grant[0];

    // A read is issued while the entries keep room for it once the output
    // register is taken. Flits that the take of a queued partner head drops
    // count as room, and on a move so do the refused VC's flits. A read that
    // then overflows a refusal is dropped in the next cycle and read again.
    room = undoubted <= 3'd3;
    room_parked = unrefused <= 3'd3;
    room_dropped = unrefused <= 3'd4;
    shed = covering && count >= 3'd4;
    overflow = count > 3'd4;
    // The seventh refusal keeps an overflowing read when another VC's flit is
    // queued, because the eighth offer is then either taken or moved, and
    // either frees the entry that the read lands in.
    squeeze = armed ? (park_drop ? unrefused > 3'd5 : unrefused > 3'd4)
                    : overflow && !(out_offer && out_refused == MOVE_REFUSALS - 3'd1 && has_other);
    // A refusal that overflows drops the landing flit in place of the read
    // at the macros, when the take of the refused head would drop the
    // landing flit anyway and the read is of a third VC, or of the refused
    // VC while a flit of another VC stays queued ahead of the landing flit
    // to be offered in a move.
    spill = squeeze && !armed && evict[LAND] && !evict[ADDR] && (q_vc[ADDR] != out_vc || !move_at[LAND]);
    squeeze_at = spill ? LAND : ADDR;
    space = armed ? (park_drop ? room_dropped : room_parked)
                  : (room || shed) && (!overflow || squeeze);
    rd_en = space && grant != '0;
    read_grant = space ? grant : '0;

    // The read is selected by the one-hot grant, VC 0 without one, as the
    // encoded VC would select it.
    read_pick = grant;
    read_pick[0] = grant[0] || grant == '0;
    rd_vc = '0;
    pick_ptr = '0;
    pick_head = 1'b0;
    pick_tail = 1'b0;
    pick_route = '0;
    pick_load[FIXED] = 1'b0;
    pick_load[VALIANT] = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      rd_vc = rd_vc | ({VC_W{grant[v]}} & VC_W'(v));
      pick_ptr = pick_ptr | ({(PTR_W+1){read_pick[v]}} & read_ptr[v]);
      pick_head = pick_head | (read_pick[v] & read_head[v]);
      pick_tail = pick_tail | (read_pick[v] & read_tail[v]);
      pick_route = pick_route | ({ROUTE_W{read_pick[v]}} & read_route[v]);
      for (int r = 0; r < 2; r++) begin
        pick_load[r] = pick_load[r] | (read_pick[v] & read_load[r][v]);
      end
    end
    rd_ptr = pick_ptr[PTR_W-1:0];
  end

  // youngest flit of the refused VC, dropped to make room for cover
  logic               shed_at [ENTRIES];
  logic [PTR_W:0]     shed_ptr;
  logic [PTR_W:0]     shed_after;
  logic               shed_pending;
  logic               shed_follows;
  logic               shed_head;
  logic               shed_tail;
  logic [ROUTE_W-1:0] shed_route;
  logic               younger;

  always_comb begin
    younger = 1'b0;
    shed_ptr = '0;
    shed_after = '0;
    shed_pending = 1'b0;
    shed_follows = 1'b0;
    shed_head = 1'b0;
    shed_tail = 1'b0;
    shed_route = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      shed_at[e] = shed && !younger && q_valid[e] && q_vc[e] == out_vc;
      if (shed_at[e]) begin
        shed_ptr = q_ptr[e];
        shed_after = q_after[e];
        shed_pending = q_pending[e];
        shed_follows = q_follows[e];
        shed_head = q_head[e];
        shed_tail = q_tail[e];
        shed_route = q_route[e];
      end
      younger = younger || shed_at[e];
    end
  end

  // Next state for a take (or an empty output register) and for a refusal.
  // Both come from registers, and xb_ready selects between them last. With
  // a move armed and a parked flit or a landing read bound for the moving
  // flit's slot, the take also loads the moving flit, unless the take drops
  // it, so that slot is free in either case.
  localparam int TAKE = 0;
  localparam int KEEP = 1;

  logic               pick [2][ENTRIES];
  logic               drop [2][ENTRIES];
  logic               keep [2][CANDS];
  logic [2:0]         dest [2][CANDS];
  logic               move_evicted;
  logic               first;

  logic               cand_valid [CANDS];
  logic [VC_W-1:0]    cand_vc [CANDS];
  logic [PTR_W:0]     cand_ptr [CANDS];
  logic               cand_head [CANDS];
  logic               cand_tail [CANDS];
  logic [ROUTE_W-1:0] cand_route [CANDS];
  logic [SLOT_W-1:0]  cand_slot [CANDS];
  logic               cand_load [2][CANDS];

  always_comb begin
    for (int s = 0; s < SKIDS; s++) begin
      cand_valid[s] = q_valid[s];
      cand_vc[s] = q_vc[s];
      cand_ptr[s] = q_ptr[s];
      cand_head[s] = q_head[s];
      cand_tail[s] = q_tail[s];
      cand_route[s] = q_route[s];
      cand_slot[s] = q_slot[s];
    end
    cand_valid[PARK] = out_valid;
    cand_vc[PARK] = out_vc;
    cand_ptr[PARK] = out_ptr;
    cand_head[PARK] = out_head;
    cand_tail[PARK] = out_tail;
    cand_route[PARK] = out_route;
    cand_slot[PARK] = park_slot;
    cand_valid[PARK+1] = q_valid[LAND];
    cand_vc[PARK+1] = q_vc[LAND];
    cand_ptr[PARK+1] = q_ptr[LAND];
    cand_head[PARK+1] = q_head[LAND];
    cand_tail[PARK+1] = q_tail[LAND];
    cand_route[PARK+1] = q_route[LAND];
    cand_slot[PARK+1] = land_slot;
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < SKIDS; s++) begin
        cand_load[r][s] = q_load[r][s];
      end
      cand_load[r][PARK] = out_load[r];
      cand_load[r][PARK+1] = q_load[r][LAND];
    end
  end

  always_comb begin
    move_evicted = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      move_evicted = move_evicted || (move_at[e] && evict[e]);
    end

    first = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (take_moves && !move_evicted) begin
        pick[TAKE][e] = move_at[e];
      end else begin
        pick[TAKE][e] = e <= LAND && !first && q_valid[e] && !evict[e];
        first = first || pick[TAKE][e];
      end
      drop[TAKE][e] = evict[e];

      pick[KEEP][e] = armed && move_at[e];
      drop[KEEP][e] = shed_at[e]
                      || (armed && q_valid[e] && q_vc[e] == out_vc)
                      || (e == squeeze_at && squeeze);
    end

    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SKIDS; s++) begin
        keep[c][s] = q_valid[s] && !drop[c][s] && !pick[c][s];
      end
      keep[c][PARK] = c == KEEP && armed && !park_drop;
      keep[c][PARK+1] = q_valid[LAND] && !drop[c][LAND] && !pick[c][LAND];
      dest[c][0] = '0;
      for (int i = 1; i < CANDS; i++) begin
        dest[c][i] = dest[c][i-1] + 3'(keep[c][i-1]);
      end
    end
  end

  logic               next_out_valid [2];
  logic [2:0]         next_out_refused [2];
  logic [VC_W-1:0]    next_out_vc [2];
  logic [PTR_W:0]     next_out_ptr [2];
  logic               next_out_head [2];
  logic               next_out_tail [2];
  logic [ROUTE_W-1:0] next_out_route [2];
  logic               next_q_valid [2][ENTRIES];
  logic [VC_W-1:0]    next_q_vc [2][ENTRIES];
  logic [PTR_W:0]     next_q_ptr [2][ENTRIES];
  logic               next_q_head [2][ENTRIES];
  logic               next_q_tail [2][ENTRIES];
  logic [ROUTE_W-1:0] next_q_route [2][ENTRIES];
  logic [SLOT_W-1:0]  next_q_slot [2][SKIDS];
  logic               next_out_load [2][2];
  logic               next_q_load [2][2][ENTRIES];
  logic               stepped [VCS];
  logic               rewind [2][VCS];
  logic [PTR_W:0]     rewind_ptr [2][VCS];
  logic               rewind_pending [2][VCS];
  logic [PTR_W:0]     rewind_after [2][VCS];
  logic               rewind_follows [2][VCS];
  logic               rewind_head [2][VCS];
  logic               rewind_tail [2][VCS];
  logic [ROUTE_W-1:0] rewind_route [2][VCS];
  logic               behind_head;
  logic               behind_tail;
  logic [ROUTE_W-1:0] behind_route;
  logic [PTR_W:0]     resume_ptr [2];
  logic [PTR_W:0]     resume_after [2];
  logic               resume_pending [2];
  logic               resume_follows [2];
  logic               resume_head [2];
  logic               resume_tail [2];
  logic [ROUTE_W-1:0] resume_route [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      // output register
      if (c == KEEP && !armed) begin
        next_out_valid[c] = out_valid;
        next_out_refused[c] = out_refused + 3'(out_offer && out_refused != MOVE_REFUSALS);
        next_out_vc[c] = out_vc;
        next_out_ptr[c] = out_ptr;
        next_out_head[c] = out_head;
        next_out_tail[c] = out_tail;
        next_out_route[c] = out_route;
        next_out_load[c][FIXED] = out_load[FIXED];
        next_out_load[c][VALIANT] = out_load[VALIANT];
      end else begin
        next_out_valid[c] = 1'b0;
        next_out_refused[c] = '0;
        next_out_vc[c] = out_vc;
        next_out_ptr[c] = out_ptr;
        next_out_head[c] = out_head;
        next_out_tail[c] = out_tail;
        next_out_route[c] = out_route;
        next_out_load[c][FIXED] = out_load[FIXED];
        next_out_load[c][VALIANT] = out_load[VALIANT];
        for (int e = 0; e <= LAND; e++) begin
          if (pick[c][e]) begin
            next_out_valid[c] = 1'b1;
            next_out_vc[c] = q_vc[e];
            next_out_ptr[c] = q_ptr[e];
            next_out_head[c] = q_head[e];
            next_out_tail[c] = q_tail[e];
            next_out_route[c] = q_route[e];
            next_out_load[c][FIXED] = q_load[FIXED][e];
            next_out_load[c][VALIANT] = q_load[VALIANT][e];
          end
        end
      end

      // skid entries, compacted in order
      for (int s = 0; s < SKIDS; s++) begin
        next_q_valid[c][s] = 1'b0;
        next_q_vc[c][s] = q_vc[s];
        next_q_ptr[c][s] = q_ptr[s];
        next_q_head[c][s] = q_head[s];
        next_q_tail[c][s] = q_tail[s];
        next_q_route[c][s] = q_route[s];
        next_q_slot[c][s] = q_slot[s];
        next_q_load[c][FIXED][s] = q_load[FIXED][s];
        next_q_load[c][VALIANT][s] = q_load[VALIANT][s];
        for (int i = s; i < CANDS; i++) begin
          if (keep[c][i] && dest[c][i] == 3'(s)) begin
            next_q_valid[c][s] = 1'b1;
            next_q_vc[c][s] = cand_vc[i];
            next_q_ptr[c][s] = cand_ptr[i];
            next_q_head[c][s] = cand_head[i];
            next_q_tail[c][s] = cand_tail[i];
            next_q_route[c][s] = cand_route[i];
            next_q_slot[c][s] = cand_slot[i];
            next_q_load[c][FIXED][s] = cand_load[FIXED][i];
            next_q_load[c][VALIANT][s] = cand_load[VALIANT][i];
          end
        end
      end

      // reads in flight
      next_q_valid[c][LAND] = q_valid[ADDR] && !drop[c][ADDR];
      next_q_vc[c][LAND] = q_vc[ADDR];
      next_q_ptr[c][LAND] = q_ptr[ADDR];
      next_q_head[c][LAND] = q_head[ADDR];
      next_q_tail[c][LAND] = q_tail[ADDR];
      next_q_route[c][LAND] = q_route[ADDR];
      next_q_valid[c][ADDR] = (read_grant & ((c == TAKE) ? ~take_cancel : ~keep_cancel)) != '0;
      next_q_vc[c][ADDR] = rd_vc;
      next_q_ptr[c][ADDR] = pick_ptr;
      next_q_head[c][ADDR] = pick_head;
      next_q_tail[c][ADDR] = pick_tail;
      next_q_route[c][ADDR] = pick_route;
      for (int r = 0; r < 2; r++) begin
        next_q_load[c][r][LAND] = q_load[r][ADDR];
        next_q_load[c][r][ADDR] = pick_load[r];
      end
    end

    // Read pointers, rewound to the oldest flit that is dropped, and the
    // stored bits of the flit each one lands on. A rewind lands on a queued
    // flit, whose bits are in its entry.
    for (int v = 0; v < VCS; v++) begin
      stepped[v] = read_grant[v];
      for (int c = 0; c < 2; c++) begin
        rewind[c][v] = 1'b0;
        rewind_ptr[c][v] = rp[v];
        rewind_after[c][v] = after_ptr[v];
        rewind_follows[c][v] = apart(after_ptr[v], wp[v], wp_after[v], write_vc[v]);
        rewind_pending[c][v] = apart(rp[v], wp[v], wp_after[v], write_vc[v]);
        rewind_head[c][v] = front_head[v];
        rewind_tail[c][v] = front_tail[v];
        rewind_route[c][v] = front_route[v];
      end

      if (VC_W'(v) == rival && rival_evict) begin
        rewind[TAKE][v] = 1'b1;
        rewind_ptr[TAKE][v] = rival_ptr;
        rewind_after[TAKE][v] = rival_after;
        rewind_follows[TAKE][v] = rival_follows;
        rewind_pending[TAKE][v] = rival_pending;
        rewind_head[TAKE][v] = 1'b1;
        rewind_tail[TAKE][v] = rival_tail;
        rewind_route[TAKE][v] = rival_route;
      end else if (front_conflict[v] || (VC_W'(v) == out_vc && (reread || (armed && park_drop)))) begin
        rewind[TAKE][v] = 1'b1;
      end

      // The refused VC resumes after the refused flit, or at it when
      // park_drop drops it, and one flit later when it reads in this cycle.
      resume_ptr[0] = park_drop ? out_ptr : out_step[1];
      resume_ptr[1] = park_drop ? out_step[1] : out_step[2];
      resume_after[0] = park_drop ? out_step[1] : out_step[2];
      resume_after[1] = park_drop ? out_step[2] : out_step[3];
      resume_pending[0] = park_drop ? apart(out_ptr, wp[v], wp_after[v], write_vc[v])
                                    : apart(out_step[1], wp[v], wp_after[v], write_vc[v]);
      resume_pending[1] = park_drop ? apart(out_step[1], wp[v], wp_after[v], write_vc[v])
                                    : apart(out_step[2], wp[v], wp_after[v], write_vc[v]);
      resume_follows[0] = resume_pending[1];
      resume_follows[1] = park_drop ? apart(out_step[2], wp[v], wp_after[v], write_vc[v])
                                    : apart(out_step[3], wp[v], wp_after[v], write_vc[v]);
      behind_head = follower ? follower_head : front_head[v];
      behind_tail = follower ? follower_tail : front_tail[v];
      behind_route = follower ? follower_route : front_route[v];
      resume_head[0] = park_drop ? out_head : behind_head;
      resume_tail[0] = park_drop ? out_tail : behind_tail;
      resume_route[0] = park_drop ? out_route : behind_route;
      resume_head[1] = park_drop ? behind_head : second ? second_head : follower ? front_head[v] : after_head[v];
      resume_tail[1] = park_drop ? behind_tail : second ? second_tail : follower ? front_tail[v] : after_tail[v];
      resume_route[1] = park_drop ? behind_route : second ? second_route : follower ? front_route[v] : after_route[v];

      if (armed && VC_W'(v) == out_vc) begin
        rewind[KEEP][v] = 1'b1;
        rewind_ptr[KEEP][v] = choose(read_grant[v], resume_ptr[1], resume_ptr[0]);
        rewind_after[KEEP][v] = choose(read_grant[v], resume_after[1], resume_after[0]);
        rewind_follows[KEEP][v] = read_grant[v] ? resume_follows[1] : resume_follows[0];
        rewind_pending[KEEP][v] = read_grant[v] ? resume_pending[1] : resume_pending[0];
        rewind_head[KEEP][v] = read_grant[v] ? resume_head[1] : resume_head[0];
        rewind_tail[KEEP][v] = read_grant[v] ? resume_tail[1] : resume_tail[0];
        rewind_route[KEEP][v] = read_grant[v] ? resume_route[1] : resume_route[0];
      end else if (shed && VC_W'(v) == out_vc) begin
        rewind[KEEP][v] = 1'b1;
        rewind_ptr[KEEP][v] = shed_ptr;
        rewind_after[KEEP][v] = shed_after;
        rewind_follows[KEEP][v] = shed_follows;
        rewind_pending[KEEP][v] = shed_pending;
        rewind_head[KEEP][v] = shed_head;
        rewind_tail[KEEP][v] = shed_tail;
        rewind_route[KEEP][v] = shed_route;
      end else if (squeeze && VC_W'(v) == q_vc[squeeze_at]) begin
        rewind[KEEP][v] = 1'b1;
        rewind_ptr[KEEP][v] = q_ptr[squeeze_at];
        rewind_after[KEEP][v] = q_after[squeeze_at];
        rewind_follows[KEEP][v] = q_follows[squeeze_at];
        rewind_pending[KEEP][v] = q_pending[squeeze_at];
        rewind_head[KEEP][v] = q_head[squeeze_at];
        rewind_tail[KEEP][v] = q_tail[squeeze_at];
        rewind_route[KEEP][v] = q_route[squeeze_at];
      end
    end
  end

  // per-VC pointers, stored bits and locks for each outcome
  logic [PTR_W:0]     rp_out [2][VCS];
  logic               pending_out [2][VCS];
  logic [PTR_W:0]     after_out [2][VCS];
  logic               follows_out [2][VCS];
  logic               kept_head_out [2][VCS];
  logic               kept_tail_out [2][VCS];
  logic [ROUTE_W-1:0] kept_route_out [2][VCS];
  logic               held_out [2][VCS];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < VCS; v++) begin
        if (rewind[c][v]) begin
          rp_out[c][v] = rewind_ptr[c][v];
          pending_out[c][v] = rewind_pending[c][v];
          follows_out[c][v] = rewind_follows[c][v];
          kept_head_out[c][v] = rewind_head[c][v];
          kept_tail_out[c][v] = rewind_tail[c][v];
          kept_route_out[c][v] = rewind_route[c][v];
        end else if (stepped[v]) begin
          rp_out[c][v] = after_ptr[v];
          pending_out[c][v] = apart(after_ptr[v], wp[v], wp_after[v], write_vc[v]);
          follows_out[c][v] = apart(after_step[v], wp[v], wp_after[v], write_vc[v]);
          kept_head_out[c][v] = after_head[v];
          kept_tail_out[c][v] = after_tail[v];
          kept_route_out[c][v] = after_route[v];
        end else begin
          rp_out[c][v] = rp[v];
          pending_out[c][v] = apart(rp[v], wp[v], wp_after[v], write_vc[v]);
          follows_out[c][v] = apart(after_ptr[v], wp[v], wp_after[v], write_vc[v]);
          kept_head_out[c][v] = front_head[v];
          kept_tail_out[c][v] = front_tail[v];
          kept_route_out[c][v] = front_route[v];
        end
        after_out[c][v] = rewind[c][v] ? rewind_after[c][v] : choose(stepped[v], after_step[v], after_ptr[v]);
        held_out[c][v] = held[v] && !cut[v];
        if (c == TAKE && out_offer && out_vc == VC_W'(v)) begin
          if (out_head) begin
            held_out[c][v] = !out_tail;
          end else if (out_tail) begin
            held_out[c][v] = 1'b0;
          end
        end
      end
    end
  end

  // xb_ready arrives late, so it only selects between the two outcomes.
  // With xb_ready high the take is chosen even while the output register
  // is not offered, which happens only in the cycle of a reset.
  logic               low;

  assign low = out_valid ? KEEP : TAKE;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_offer <= 1'b0;
      out_refused <= '0;
      out_vc <= '0;
      out_ptr <= '0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_route <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        q_valid[e] <= 1'b0;
        q_vc[e] <= '0;
        q_ptr[e] <= '0;
        q_head[e] <= 1'b0;
        q_tail[e] <= 1'b0;
        q_route[e] <= '0;
      end
      for (int s = 0; s < SKIDS; s++) begin
        q_slot[s] <= SLOT_W'(s);
      end
      arb_last <= '0;
      other_seen <= 1'b0;
      moves <= '0;
    end else begin
      out_valid <= xb_ready ? next_out_valid[TAKE] : next_out_valid[low];
      out_offer <= xb_ready ? next_out_valid[TAKE] & ~stop : next_out_valid[low] & ~stop;
      out_refused <= xb_ready ? next_out_refused[TAKE] : next_out_refused[low];
      out_vc <= xb_ready ? next_out_vc[TAKE] : next_out_vc[low];
      out_ptr <= xb_ready ? next_out_ptr[TAKE] : next_out_ptr[low];
      out_head <= xb_ready ? next_out_head[TAKE] : next_out_head[low];
      out_tail <= xb_ready ? next_out_tail[TAKE] : next_out_tail[low];
      out_route <= xb_ready ? next_out_route[TAKE] : next_out_route[low];
      for (int e = 0; e < ENTRIES; e++) begin
        q_valid[e] <= xb_ready ? next_q_valid[TAKE][e] : next_q_valid[low][e];
        q_vc[e] <= xb_ready ? next_q_vc[TAKE][e] : next_q_vc[low][e];
        q_ptr[e] <= xb_ready ? next_q_ptr[TAKE][e] : next_q_ptr[low][e];
        q_head[e] <= xb_ready ? next_q_head[TAKE][e] : next_q_head[low][e];
        q_tail[e] <= xb_ready ? next_q_tail[TAKE][e] : next_q_tail[low][e];
        q_route[e] <= xb_ready ? next_q_route[TAKE][e] : next_q_route[low][e];
      end
      for (int s = 0; s < SKIDS; s++) begin
        q_slot[s] <= xb_ready ? next_q_slot[TAKE][s] : next_q_slot[low][s];
      end
      if (rd_en) begin
        arb_last <= rd_vc;
      end
      other_seen <= other != '0;
      if (xb_ready && out_offer) begin
        moves <= '0;
      end else if (!xb_ready && armed && !stuck) begin
        moves <= moves + 1'b1;
      end
    end
  end

  // read, head and lock state of each VC
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        rp[v] <= '0;
        pending[v] <= 1'b0;
        after_ptr[v] <= (PTR_W+1)'(1);
        follows[v] <= 1'b1;
        hp_q[v] <= '0;
        held[v] <= 1'b0;
        held_route[v] <= '0;
      end else begin
        rp[v] <= xb_ready ? rp_out[TAKE][v] : rp_out[low][v];
        pending[v] <= xb_ready ? pending_out[TAKE][v] : pending_out[low][v];
        after_ptr[v] <= xb_ready ? after_out[TAKE][v] : after_out[low][v];
        follows[v] <= xb_ready ? follows_out[TAKE][v] : follows_out[low][v];
        hp_q[v] <= hp[v];
        held[v] <= xb_ready ? held_out[TAKE][v] : held_out[low][v];
        if (out_valid && out_vc == VC_W'(v) && out_head) begin
          held_route[v] <= out_route;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      kept_head[v] <= xb_ready ? kept_head_out[TAKE][v] : kept_head_out[low][v];
      kept_tail[v] <= xb_ready ? kept_tail_out[TAKE][v] : kept_tail_out[low][v];
      kept_route[v] <= xb_ready ? kept_route_out[TAKE][v] : kept_route_out[low][v];
    end
  end

  // Compares for the next cycle. Reset clears the routes, which then match
  // a loaded route of zero.
  logic               out_write_next [2];
  logic               q_write_next [2][ENTRIES];
  logic               held_write_next [2][VCS];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (rst) begin
        out_write_next[r] = load_route[r] == '0;
      end else begin
        out_write_next[r] = xb_ready ? next_out_load[TAKE][r] : next_out_load[low][r];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (rst) begin
          q_write_next[r][e] = load_route[r] == '0;
        end else begin
          q_write_next[r][e] = xb_ready ? next_q_load[TAKE][r][e] : next_q_load[low][r][e];
        end
      end
      for (int v = 0; v < VCS; v++) begin
        if (rst) begin
          held_write_next[r][v] = load_route[r] == '0;
        end else if (out_valid && out_vc == VC_W'(v) && out_head) begin
          held_write_next[r][v] = out_load[r];
        end else begin
          held_write_next[r][v] = held_load[r][v];
        end
      end
    end
  end

  // load_valiant ends the route decision late in the cycle, so it selects last
  always_ff @(posedge clk) begin
    out_write <= load_valiant ? out_write_next[VALIANT] : out_write_next[FIXED];
    for (int e = 0; e < ENTRIES; e++) begin
      q_write[e] <= load_valiant ? q_write_next[VALIANT][e] : q_write_next[FIXED][e];
    end
    for (int v = 0; v < VCS; v++) begin
      held_write[v] <= load_valiant ? held_write_next[VALIANT][v] : held_write_next[FIXED][v];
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

  // Wide registers behind clock gates, forced open by reset. The gates
  // open from registers alone, since xb_ready arrives too late for them.
  logic              out_clk;
  logic [FLIT_W-1:0] take_flit;
  logic [FLIT_W-1:0] keep_flit;
  logic [FLIT_W-1:0] low_flit;
  logic [SLOT_W-1:0] take_slot;

  always_comb begin
    take_slot = '0;
    for (int s = 0; s < SKIDS; s++) begin
      take_slot = take_slot | ({SLOT_W{pick[TAKE][s]}} & q_slot[s]);
    end
  end

  ipg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (q_valid[0] | q_valid[LAND] | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign take_flit = pick[TAKE][LAND] ? rd_data : slot_flit[take_slot];
  assign keep_flit = !armed ? out_flit : move_at[LAND] ? rd_data : slot_flit[move_slot];

  assign low_flit = low == TAKE ? take_flit : keep_flit;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_flit <= '0;
    end else begin
      out_flit <= xb_ready ? take_flit : low_flit;
    end
  end

  // Skid slots, written by the landing read and by a parked flit. Both are
  // written whatever the outcome, into slots that no kept entry uses.
  for (genvar k = 0; k < SKIDS; k++) begin : g_slot
    logic              slot_clk;
    logic              parked;
    logic [FLIT_W-1:0] flit;

    assign parked = armed && !park_drop && park_slot == SLOT_W'(k);

    ipg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((q_valid[LAND] && land_slot == SLOT_W'(k)) | parked | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flit <= parked ? out_flit : rd_data;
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
