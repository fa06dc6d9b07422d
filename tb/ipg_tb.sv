module ipg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ipg_tb_pkg::*;

  localparam int PORTS = 8;
  localparam int OUTPUTS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CYCLES = 40000;

  // a flit sent this many cycles ago may be offered
  localparam int SETTLE = 9;
  localparam int HEAD_LATENCY = 8;
  localparam int STORED = 6;
  localparam int LOCK_REREAD = 5;
  localparam int GIVE_WAY_REFUSALS = 8;
  localparam int OFFER_BOUND = 256;

  // A VC owing credits gets one within eight cycles of round robin. The
  // margin covers a dropped flit, whose credit falls due at its write in
  // cycle 5 but is counted here from cycle 0.
  localparam int CREDIT_DELAY = 16;

  // design ports
  logic clk;
  logic rst_n;
  logic [7:0] rx_valid;
  logic [23:0] rx_vc;
  logic [1023:0] rx_flit;
  logic [7:0] rx_credit_valid;
  logic [23:0] rx_credit_vc;
  logic [7:0] rx_link_up;
  logic [7:0] xb_valid;
  logic [47:0] xb_port;
  logic [23:0] xb_vc;
  logic [1023:0] xb_flit;
  logic [7:0] xb_link_up;
  logic [7:0] xb_ready;
  logic [63:0] cr_send;
  logic [63:0] cr_send_phase;
  logic [63:0] cr_return;
  logic [63:0] cr_return_phase;
  logic [63:0] cr_link_up;
  logic ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // A second slave, selected while ahb_hsel is low, holds its data phases
  // for a few wait states, and the bus ready is its own in those phases.
  bit other_data;
  int other_wait;

  assign ahb_hready = other_data ? (other_wait == 0) : ahb_hreadyout;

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

  // Each cycle has three bench phases: the test sequence acts on the falling
  // edge, the link, crossbar and credit models drive 1 ps later, and every
  // check samples in the second half of the low phase, where all design
  // outputs and bench inputs are settled for the next rising edge.
  logic drive;
  logic strobe;
  int cycle;
  real period_ns;

  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    real high_ns;
    real strobe_ns;
    real rest_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    high_ns = high_ps / 1000.0;
    strobe_ns = (low_ps / 2 - 1) / 1000.0;
    rest_ns = (low_ps - low_ps / 2) / 1000.0;
    clk = 1'b0;
    drive = 1'b0;
    strobe = 1'b0;
    cycle = 0;
    #(rest_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      cycle = cycle + 1;
      clk = 1'b0;
      #(0.001);
      drive = 1'b1;
      #(strobe_ns);
      strobe = 1'b1;
      drive = 1'b0;
      #(rest_ns);
      strobe = 1'b0;
    end
  end

  // loop bounds are variables, so that the simulator does not unroll them
  int port_count = PORTS;
  int vc_count = 8;
  int output_count = OUTPUTS;
  int claim_slots = 16;
  int table_depth = 256;
  int vector_limit = 1024;

  // run state
  string test_name;
  string fault_name;
  string test_list [$];
  int seed_list [$];
  int trace_port;
  int max_errors;
  int seed;
  int errors;
  int run_errors;
  bit stuck;
  bit first_seed;

  // configuration as written
  logic [31:0] cfg_own;
  logic [31:0] cfg_size;
  logic [31:0] cfg_base;
  logic [31:0] cfg_weight;
  logic [31:0] cfg_bias;
  logic [2:0] cfg_table_port;
  logic [31:0] cfg_ctrl [PORTS];
  logic [31:0] table_low_held;
  logic [33:0] table_model [PORTS][256];
  bit table_known [256];
  logic [31:0] lfsr [PORTS];
  bit lfsr_known [PORTS];
  logic [31:0] lfsr_before [PORTS][4];
  int lfsr_cycle [PORTS][4];
  int link_fell [PORTS];
  int link_rose [PORTS];
  int first_credit [PORTS];
  int first_vc_credit [PORTS][8];
  int first_flit [PORTS];
  int first_flit_vc [PORTS];
  int drops_model [PORTS];
  bit drops_known [PORTS];
  bit underflow_model;

  // a table write reaches each port at its first cycle without a head
  bit table_pending [PORTS];
  logic [7:0] pending_index;
  logic [33:0] pending_word;
  int table_switch [PORTS];

  // link model
  int flits_per_vc;
  int vcs_per_phase;
  logic [127:0] tx_queue [PORTS][8][$];
  int credit [PORTS][8];
  bit mac_on [PORTS];
  bit mac_junk [PORTS];
  int mac_rate [PORTS];
  int mac_gap [PORTS];
  int accepted [PORTS][2];
  int last_send [PORTS];
  int mac_packet [PORTS];
  bit whole_packets;
  bit rx_up_prev [PORTS];
  logic [31:0] serial;

  // receive model
  bit open_packet [PORTS][8];
  logic [5:0] open_port [PORTS][8];
  logic open_phase [PORTS][8];
  int claim_cycle [PORTS][16];
  logic [5:0] claim_port [PORTS][16];
  logic claim_phase [PORTS][16];
  int claim_amount [PORTS][16];
  bit timed_heads;
  int decided_minimal;
  int decided_valiant;
  int ejected;
  int routed_by_state;

  // crossbar model
  expect_t expect_queue [PORTS][8][$];
  bit front_offered [PORTS][8];
  int owner [PORTS][64][8];
  int owner_release [PORTS][64][8];
  int release_vc [PORTS][64][8];
  int owned [PORTS][8];
  int lock_end [PORTS][8];
  int lock_delay;
  int owed [PORTS][8];
  int owed_since [PORTS][8];
  int borrowed [PORTS][8];
  ready_mode_t ready_mode [PORTS];
  int drop_pct;
  int ready_pct;
  int ready_period;
  logic [2:0] refuse_vc [PORTS];
  bit ready_prev [PORTS];
  int refused_prev [PORTS];
  int offer_moved [PORTS];
  int refusal_run [PORTS];
  int refusal_step;
  int refusal_waiting [PORTS];
  int last_offer [PORTS];
  int idle_flagged [PORTS];
  int idle_count [PORTS];
  int waiting_since [PORTS][8];
  logic [5:0] refuse_port [PORTS];
  bit ready_plan [PORTS][$];
  logic [31:0] target_serial [PORTS];
  int target_refusals [PORTS];
  int window_end [PORTS];
  logic [5:0] window_port [PORTS];
  logic [2:0] window_vc [PORTS];
  int window_pct;
  int window_max;
  bit gap_view [PORTS];
  int gap_cycle;
  bit xb_up_prev [PORTS];
  int taken [PORTS];
  int taken_window [PORTS];
  bit window_open;
  int latency_max;
  int latency_heads;
  int lost_to_reset;

  // occupancy model
  credit_mode_t credit_mode;
  logic [63:0] link_target;
  int count [OUTPUTS][2];
  int outstanding [OUTPUTS][2];
  int cap [OUTPUTS];
  int send_pct;
  int return_pct;
  bit feedback;
  logic pending_send [OUTPUTS][$];
  credit_step_t credit_plan [$];
  int reset_hold;

  // outputs are judged once a reset has acted
  bit checking;
  int reset_low;

  // bus monitor
  bit ahb_data_phase;
  bit ahb_error_first;
  int ahb_reset_error;

  // route vectors
  logic [31:0] vector_config [16];
  logic [33:0] vector_table [256];
  logic [7:0] vector_occ [128];
  logic [135:0] vector_heads [1024];
  logic [143:0] vector_expect [1024];
  int vector_count;
  int vector_next [PORTS];
  bit vector_mode;

  // topology of the run
  logic [7:0] dest_pool [$];
  logic [5:0] conflict_ports [$];
  logic [31:0] topology [5];
  logic [7:0] directed_dest [3];

  // bus master
  typedef struct {
    logic sel;
    logic [1:0] trans;
    logic [12:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic resp;
    logic expect_resp;
    bit in_reset;
    bit check;
    bit check_table;
    logic [31:0] expect_data;
    int accepted;
    int done;
  } transfer_t;

  transfer_t bus_list [$];
  transfer_t bus_done [$];

  event bus_kick;
  event bus_finish;
  int bus_limit;

  // Bench procedures live in a class, so that the simulator compiles each
  // of them once and does not inline it at every call.
  class bench;

    static function void fail(string message, bit always_shown = 1'b0);
      errors++;
      run_errors++;
      if (run_errors <= max_errors || always_shown)
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      if (errors == 500000) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    // figures come from the first seed of a run alone
    static function void figure(string text);
      if (first_seed)
        $display("FIGURE %s", text);
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    static function string describe(logic [127:0] flit, logic [5:0] port, logic [2:0] vc);
      return $sformatf("port %0d vc %0d type %0d serial %08h dest %02h state %0d inter %04h out %0d/%0d",
                       port, vc, flit[127:126], flit[31:0], flit[125:118], flit[111:110], flit[109:95],
                       flit[90:85], flit[84]);
    endfunction

    // occupancy levels and claims as a head in this cycle sees them
    static function int level(int o, int ph);
      int l;
      l = count[o][ph] / 8;
      return (l > 15) ? 15 : l;
    endfunction

    static function int claim(int p, int o, int ph);
      int sum;
      sum = 0;
      for (int k = 0; k < claim_slots; k++)
        if (claim_cycle[p][k] >= cycle - 16 && claim_cycle[p][k] <= cycle - 1 &&
            claim_port[p][k] == 6'(o) && claim_phase[p][k] == 1'(ph))
          sum += claim_amount[p][k];
      return sum;
    endfunction

    // reference route of a head in its cycle 0
    static function route_t route_head(int p, logic [127:0] flit);
      route_t route;
      logic [1:0] state;
      logic [14:0] inter;
      logic [14:0] own;
      logic [33:0] word;
      logic [14:0] target;
      logic [14:0] pick;
      logic [5:0] port_min;
      logic [5:0] port_val;
      int hops_min;
      int hops_val;
      int cost_min;
      int cost_val;
      state = flit[111:110];
      inter = flit[109:95];
      own = own_point(cfg_own);
      word = table_model[p][flit[125:118]];
      target = word[32:18];
      if (!table_known[flit[125:118]])
        fail($sformatf("bench: head to dest %0d, whose table entry was never written", flit[125:118]));
      route = '0;
      route.inter = inter;

      if (state == 2'd0) begin
        if (!lfsr_known[p])
          fail($sformatf("bench: port %0d LFSR state unknown", p));
        for (int k = 3; k > 0; k--) begin
          lfsr_before[p][k] = lfsr_before[p][k - 1];
          lfsr_cycle[p][k] = lfsr_cycle[p][k - 1];
        end
        lfsr_before[p][0] = lfsr[p];
        lfsr_cycle[p][0] = cycle;
        lfsr[p] = lfsr_advance(lfsr[p], 16);
      end

      // intermediate reached
      if (state == 2'd1 && inter == own)
        state = 2'd2;

      // ejection, then routing by state, then the decision
      if (state != 2'd1 && (!word[33] || target == own)) begin
        route.port = flit[117:112];
        route.phase = 1'b1;
        route.state = 2'd2;
        ejected++;
      end else if (state >= 2'd2) begin
        route.port = table_port(cfg_own, word);
        route.phase = 1'b1;
        route.state = 2'd2;
        routed_by_state++;
      end else if (state == 2'd1) begin
        route.port = port_toward(cfg_own, cfg_base, inter);
        route.phase = 1'b0;
        route.state = 2'd1;
        routed_by_state++;
      end else begin
        pick = draw(lfsr[p], cfg_size);
        port_min = table_port(cfg_own, word);
        route.decided = 1'b1;
        route.port = port_min;
        route.phase = 1'b1;
        route.state = 2'd2;
        if (pick != own) begin
          port_val = port_toward(cfg_own, cfg_base, pick);
          hops_min = hops(own, target);
          hops_val = hops(own, pick) + hops(pick, target);
          cost_min = int'(cfg_weight[3:0]) * hops_min * (8 * level(port_min, 1) + claim(p, port_min, 1));
          cost_val = int'(cfg_weight[11:8]) * hops_val * (8 * level(port_val, 0) + claim(p, port_val, 0)) +
                     int'(cfg_bias[15:0]);
          if (cost_val < cost_min) begin
            route.port = port_val;
            route.phase = 1'b0;
            route.state = 2'd1;
            route.inter = pick;
            route.valiant = 1'b1;
          end
        end
        if (route.valiant)
          decided_valiant++;
        else
          decided_minimal++;
      end
      return route;
    endfunction

    static function void push_expect(int p, int v, logic [127:0] flit, logic [5:0] port, logic phase, bit timed);
      expect_t entry;
      if (!xb_link_up[p]) begin
        lost_to_reset++;
        return;
      end
      entry.flit = flit;
      entry.port = port;
      entry.vc = {phase, 2'(v)};
      entry.head = flit[HEAD_BIT];
      entry.tail = flit[TAIL_BIT];
      entry.timed = timed;
      entry.alone = expect_queue[p][v].size() == 0;
      entry.sent = (fault_name == "early") ? cycle - 1 : cycle;
      expect_queue[p][v].push_back(entry);
    endfunction

    // flit accepted on the rx_ pins
    static function void receive(int p, int v, logic [127:0] flit);
      route_t route;
      logic [127:0] out;
      logic [143:0] vector;
      int k;
      if (vcs_per_phase != 0 && (v % 4) >= vcs_per_phase) begin
        drops_model[p]++;
        return;
      end
      // a flit sent without a credit to a full VC
      if (expect_queue[p][v].size() >= flits_per_vc && flits_per_vc != 0) begin
        if (drops_model[p] < 16'hFFFF)
          drops_model[p]++;
        owe_credit(p, v);
        if (flit[HEAD_BIT] && !flit[TAIL_BIT])
          open_packet[p][v] = 1'b0;
        else if (flit[TAIL_BIT])
          open_packet[p][v] = 1'b0;
        return;
      end
      accepted[p][v / 4]++;
      if (flit[HEAD_BIT]) begin
        route = route_head(p, flit);
        k = cycle % 16;
        claim_cycle[p][k] = cycle;
        claim_port[p][k] = route.port;
        claim_phase[p][k] = route.phase;
        claim_amount[p][k] = int'(flit[94:91]) + 1;
        out = rewrite(flit, route);
        if (vector_mode) begin
          vector = vector_expect[vector_next[p]];
          if (vector[127:0] != out || vector[141:136] != route.port || vector[130:128] != {route.phase, 2'(v)})
            fail($sformatf("reference vector %0d differs from the bench model on port %0d: vector %s, bench %s",
                           vector_next[p], p, describe(vector[127:0], vector[141:136], vector[130:128]),
                           describe(out, route.port, {route.phase, 2'(v)})));
          vector_next[p]++;
          out = vector[127:0];
          route.port = vector[141:136];
          route.phase = vector[130];
        end
        open_packet[p][v] = !flit[TAIL_BIT];
        open_port[p][v] = route.port;
        open_phase[p][v] = route.phase;
        push_expect(p, v, out, route.port, route.phase, timed_heads);
      end else if (open_packet[p][v]) begin
        push_expect(p, v, flit, open_port[p][v], open_phase[p][v], 1'b0);
        if (flit[TAIL_BIT])
          open_packet[p][v] = 1'b0;
      end else begin
        if (drops_model[p] < 16'hFFFF)
          drops_model[p]++;
        owe_credit(p, v);
      end
    endfunction

    // a credit falls due; each VC that owes one must get it within a few cycles
    static function void owe_credit(int p, int v);
      if (owed[p][v] == 0)
        owed_since[p][v] = cycle;
      owed[p][v]++;
    endfunction

    static function void check_owed(int p);
      for (int v = 0; v < vc_count; v++)
        if (owed[p][v] > 0 && cycle - owed_since[p][v] > CREDIT_DELAY) begin
          fail($sformatf("port %0d vc %0d owes %0d credits and returned none for %0d cycles", p, v, owed[p][v],
                         cycle - owed_since[p][v]));
          owed_since[p][v] = cycle;
        end
    endfunction

    // the port's logic was reset
    static function void rx_link_fell(int p);
      for (int v = 0; v < vc_count; v++) begin
        credit[p][v] = 0;
        borrowed[p][v] = 0;
        owed[p][v] = 0;
        open_packet[p][v] = 1'b0;
      end
      for (int k = 0; k < claim_slots; k++)
        claim_cycle[p][k] = -100;
      link_fell[p] = cycle;
      if (!rst_n)
        lfsr[p] = 32'd1;
    endfunction

    static function void xb_link_fell(int p);
      for (int v = 0; v < vc_count; v++) begin
        lost_to_reset += expect_queue[p][v].size();
        expect_queue[p][v].delete();
        front_offered[p][v] = 1'b0;
        owned[p][v] = -1;
        lock_end[p][v] = -1;
        waiting_since[p][v] = -1;
      end
      for (int o = 0; o < output_count; o++)
        for (int v = 0; v < vc_count; v++)
          owner[p][o][v] = -1;
      refused_prev[p] = -1;
      refusal_run[p] = 0;
    endfunction

    static function int credit_limit();
      return (flits_per_vc != 0) ? flits_per_vc : 64;
    endfunction

    static function void sample_links();
      bit up;
      bit head;
      int v;
      for (int p = 0; p < port_count; p++) begin
        up = rx_link_up[p];
        head = 1'b0;
        if (!up && rx_up_prev[p])
          rx_link_fell(p);
        if (up && !rx_up_prev[p]) begin
          link_rose[p] = cycle;
          for (int v = 0; v < vc_count; v++)
            if ((v % 4) < vcs_per_phase) begin
              owed[p][v] = credit_limit();
              owed_since[p][v] = cycle;
            end
          first_credit[p] = -1;
          first_flit[p] = -1;
          first_flit_vc[p] = -1;
          for (int v = 0; v < 8; v++)
            first_vc_credit[p][v] = -1;
        end

        // every VC in use is owed its credits, one a cycle from the next cycle
        if (up && cycle > link_rose[p] && cycle <= link_rose[p] + 2 * vcs_per_phase * flits_per_vc &&
            !rx_credit_valid[p] && flits_per_vc != 0)
          fail($sformatf("port %0d: no credit in cycle %0d after its link came up", p, cycle - link_rose[p]));
        if (up && cycle == link_rose[p] && rx_credit_valid[p])
          fail($sformatf("port %0d: credit in the cycle its link came up", p));
        if (up && rx_credit_valid[p] && first_credit[p] < 0)
          first_credit[p] = cycle;
        if (up && rx_valid[p] && first_flit[p] < 0) begin
          first_flit[p] = cycle;
          first_flit_vc[p] = int'(rx_vc[p * 3 +: 3]);
        end

        if (rx_credit_valid[p]) begin
          v = int'(rx_credit_vc[p * 3 +: 3]);
          if (!up)
            fail($sformatf("port %0d returns a credit while rx_link_up is low", p));
          else begin
            if (first_vc_credit[p][v] < 0)
              first_vc_credit[p][v] = cycle;
            credit[p][v]++;
            if (borrowed[p][v] > 0) begin
              borrowed[p][v]--;
              credit[p][v]--;
            end
            if (owed[p][v] == 0)
              fail($sformatf("port %0d returns a credit on vc %0d that it does not owe", p, v));
            else
              owed[p][v]--;
            owed_since[p][v] = cycle;
            if (credit[p][v] > credit_limit())
              fail($sformatf("port %0d vc %0d: the MAC holds %0d credits", p, v, credit[p][v]));
            if (vcs_per_phase != 0 && (v % 4) >= vcs_per_phase)
              fail($sformatf("port %0d returns a credit on unused vc %0d", p, v));
          end
        end
        if (rx_valid[p] && up) begin
          head = rx_flit[p * 128 + HEAD_BIT];
          receive(p, int'(rx_vc[p * 3 +: 3]), rx_flit[p * 128 +: 128]);
        end
        if (table_pending[p] && !head) begin
          table_model[p][pending_index] = pending_word;
          table_pending[p] = 1'b0;
          table_switch[p] = cycle;
        end
        if (up && flits_per_vc != 0)
          check_owed(p);
        rx_up_prev[p] = up;
      end
    endfunction

    // whether a VC's front flit may be offered now
    static function bit offerable(int p, int v);
      expect_t front;
      int holder;
      if (expect_queue[p][v].size() == 0)
        return 1'b0;
      front = expect_queue[p][v][0];
      if (front.sent + SETTLE > cycle)
        return 1'b0;
      if (!front.head)
        return 1'b1;
      holder = owner[p][front.port][front.vc];
      if (holder >= 0 && holder != v)
        return 1'b0;
      // a head that waited on another VC's lock is offered by the fifth cycle after it ends
      if (release_vc[p][front.port][front.vc] == v)
        return 1'b1;
      return owner_release[p][front.port][front.vc] + LOCK_REREAD <= cycle;
    endfunction

    static function void release_lock(int p, int v);
      int route;
      route = owned[p][v];
      if (owner[p][route / 8][route % 8] == v) begin
        owner[p][route / 8][route % 8] = -1;
        owner_release[p][route / 8][route % 8] = cycle;
        release_vc[p][route / 8][route % 8] = v;
      end
      owned[p][v] = -1;
      lock_end[p][v] = -1;
    endfunction

    // A lock ends in the cycle after its tail is taken, or in the first
    // cycle in which the oldest flit of its VC not yet taken is a stored head
    // (the VC's next packet, after a cut).
    static function void end_locks(int p);
      expect_t front;
      for (int v = 0; v < vc_count; v++)
        if (owned[p][v] >= 0) begin
          if (lock_end[p][v] >= 0 && cycle >= lock_end[p][v])
            release_lock(p, v);
          else if (expect_queue[p][v].size() > 0) begin
            front = expect_queue[p][v][0];
            if (front.head && front.sent + STORED + lock_delay <= cycle)
              release_lock(p, v);
          end
        end
    endfunction

    static function void explain_offer(int p, logic [127:0] flit, logic [5:0] port, logic [2:0] vc);
      string text;
      text = $sformatf("port %0d offers an unexpected flit: %s", p, describe(flit, port, vc));
      for (int v = 0; v < vc_count; v++) begin
        if (expect_queue[p][v].size() > 0 && v % 4 == vc % 4)
          text = {text, $sformatf("; front of vc %0d: %s", v,
                  describe(expect_queue[p][v][0].flit, expect_queue[p][v][0].port, expect_queue[p][v][0].vc))};
        for (int k = 0; k < expect_queue[p][v].size(); k++)
          if (expect_queue[p][v][k].flit[83:0] == flit[83:0] && (k > 0 || v % 4 != vc % 4))
            text = {text, $sformatf("; the flit is at position %0d of vc %0d", k, v)};
      end
      fail(text);
    endfunction

    static function int waiting_other(int p, int v);
      for (int w = 0; w < vc_count; w++)
        if (w != v && offerable(p, w))
          return w;
      return -1;
    endfunction

    // A refused flit is offered again in the next cycle. The offer may move
    // from the second refusal in a row on, and must move after eight while
    // another VC holds a flit that may be offered.
    static function void check_reoffer(int p, int offered, bit valid);
      int refused;
      refused = refused_prev[p];
      if (refused < 0)
        return;
      if (offered == refused) begin
        if (refusal_run[p] >= GIVE_WAY_REFUSALS && refusal_waiting[p] >= 0)
          fail($sformatf("port %0d: vc %0d offered again after %0d refusals in a row while vc %0d holds a flit to offer",
                         p, refused, refusal_run[p], refusal_waiting[p]));
      end else if (!valid)
        fail($sformatf("port %0d: vc %0d refused in the last cycle (%0d in a row) and not offered again", p, refused,
                       refusal_run[p]));
      else if (offered < 0)
        return;
      else if (refusal_run[p] == 1)
        fail($sformatf("port %0d: offer moved from vc %0d to vc %0d after one refusal", p, refused, offered));
      else
        offer_moved[p] = cycle;
    endfunction

    // head latency of 8 cycles while its VC was empty and the port offered nothing else
    static function void check_latency(int p);
      expect_t front;
      for (int v = 0; v < vc_count; v++)
        if (expect_queue[p][v].size() > 0) begin
          front = expect_queue[p][v][0];
          if (front.head && front.alone && front.sent + HEAD_LATENCY == cycle && last_offer[p] <= front.sent &&
              owner[p][front.port][front.vc] < 0 &&
              (owner_release[p][front.port][front.vc] < front.sent || release_vc[p][front.port][front.vc] == v))
            fail($sformatf("port %0d: head %08h of vc %0d not offered %0d cycles after the rx_ pins, with its VC empty and the port offering nothing else",
                           p, front.flit[31:0], v, HEAD_LATENCY));
        end
    endfunction

    static function void sample_crossbar();
      bit up;
      bit valid;
      bit ready;
      int found;
      int waiting;
      logic [127:0] flit;
      logic [5:0] port;
      logic [2:0] vc;
      expect_t front;
      int holder;
      int offered;
      for (int p = 0; p < port_count; p++) begin
        offered = -1;
        up = xb_link_up[p];
        valid = xb_valid[p];
        ready = xb_ready[p];
        flit = xb_flit[p * 128 +: 128];
        port = xb_port[p * 6 +: 6];
        vc = xb_vc[p * 3 +: 3];
        // the gap fault hides an offer that the bench refused at the pin
        if (gap_view[p]) begin
          valid = 1'b0;
          ready = 1'b1;
          gap_view[p] = 1'b0;
        end
        if (!up) begin
          if (valid)
            fail($sformatf("port %0d: xb_valid while xb_link_up is low", p));
          if (xb_up_prev[p])
            xb_link_fell(p);
          xb_up_prev[p] = up;
          ready_prev[p] = ready;
          continue;
        end
        end_locks(p);

        if (valid) begin
          found = -1;
          for (int ph = 0; ph < 2; ph++) begin
            int v;
            v = ph * 4 + int'(vc[1:0]);
            if (expect_queue[p][v].size() > 0) begin
              front = expect_queue[p][v][0];
              if (front.flit == flit && front.port == port && front.vc == vc)
                found = v;
            end
          end
          if (found < 0)
            explain_offer(p, flit, port, vc);
          else begin
            offered = found;
            front = expect_queue[p][found][0];
            holder = owner[p][port][vc];
            if (front.head) begin
              if (!front_offered[p][found]) begin
                front_offered[p][found] = 1'b1;
                if (front.timed) begin
                  latency_heads++;
                  if (cycle - front.sent > latency_max)
                    latency_max = cycle - front.sent;
                  if (cycle - front.sent != HEAD_LATENCY)
                    fail($sformatf("port %0d: head %08h offered %0d cycles after the rx_ pins, not %0d",
                                   p, flit[31:0], cycle - front.sent, HEAD_LATENCY));
                end
              end
              if (holder >= 0 && holder != found)
                fail($sformatf("port %0d offers a head of vc %0d on xb_port %0d xb_vc %0d, locked by vc %0d",
                               p, found, port, vc, holder));
            end else if (holder != found)
              fail($sformatf("port %0d offers a body flit of vc %0d on xb_port %0d xb_vc %0d, held by %0d",
                             p, found, port, vc, holder));
          end
        end

        check_reoffer(p, offered, valid);
        if (!valid)
          check_latency(p);

        // an offer within the bound for every VC with a flit that may be offered
        for (int v = 0; v < vc_count; v++)
          if (v == offered || !offerable(p, v))
            waiting_since[p][v] = -1;
          else if (waiting_since[p][v] < 0)
            waiting_since[p][v] = cycle;
          else if (cycle - waiting_since[p][v] >= OFFER_BOUND - 1) begin
            fail($sformatf("port %0d: vc %0d held a flit that may be offered for %0d cycles without an offer (Interface, Crossbar protocol)",
                           p, v, OFFER_BOUND));
            waiting_since[p][v] = cycle + 1;
          end

        // refusal run and the other VCs' flits at this refusal
        if (offered >= 0 && !ready) begin
          refusal_run[p] = (refused_prev[p] == offered) ? refusal_run[p] + refusal_step : 1;
          refusal_waiting[p] = waiting_other(p, offered);
          refused_prev[p] = offered;
        end else begin
          refusal_run[p] = 0;
          refused_prev[p] = -1;
        end

        if (offered >= 0 && ready) begin
          front = expect_queue[p][offered][0];
          void'(expect_queue[p][offered].pop_front());
          front_offered[p][offered] = 1'b0;
          taken[p]++;
          owe_credit(p, offered % 8);
          if (window_open)
            taken_window[p]++;
          // a head ends any lock that its VC still holds
          if (front.head && owned[p][offered] >= 0)
            release_lock(p, offered);
          if (front.head && !front.tail) begin
            owner[p][port][vc] = offered;
            owned[p][offered] = int'(port) * 8 + int'(vc);
            lock_end[p][offered] = -1;
          end
          if (front.tail && !front.head)
            lock_end[p][offered] = cycle + 1 + lock_delay;
          if (feedback && link_target[port] && pending_send[port].size() < 64)
            pending_send[port].push_back(vc[2]);
        end

        // One flit a cycle while a VC holds a flit that may be offered. A
        // refusal that moved the offer to another VC excuses the two cycles
        // after it, in which the refused VC is read again.
        if (ready && !valid && cycle > offer_moved[p] + 1) begin
          waiting = waiting_other(p, -1);
          if (waiting >= 0 && idle_flagged[p] != cycle - 1)
            fail($sformatf("port %0d idle with xb_ready high while vc %0d holds a flit to offer", p, waiting));
          if (waiting >= 0) begin
            idle_flagged[p] = cycle;
            idle_count[p]++;
          end
        end

        if (valid)
          last_offer[p] = cycle;
        ready_prev[p] = ready;
        xb_up_prev[p] = up;
      end
    endfunction

    static function void sample_tracker();
      bit send;
      bit ret;
      if (!rst_n)
        reset_hold = 3;
      if (reset_hold > 0) begin
        reset_hold--;
        for (int o = 0; o < output_count; o++) begin
          count[o][0] = 0;
          count[o][1] = 0;
        end
        underflow_model = 1'b0;
        return;
      end
      for (int o = 0; o < output_count; o++) begin
        if (!cr_link_up[o]) begin
          count[o][0] = 0;
          count[o][1] = 0;
          continue;
        end
        for (int ph = 0; ph < 2; ph++) begin
          send = cr_send[o] && cr_send_phase[o] == 1'(ph);
          ret = cr_return[o] && cr_return_phase[o] == 1'(ph);
          if (send && !ret && count[o][ph] < 255)
            count[o][ph]++;
          if (ret && !send) begin
            if (count[o][ph] == 0)
              underflow_model = 1'b1;
            else
              count[o][ph]--;
          end
        end
      end
    endfunction

    static function void bus_fail(string message);
      if (checking)
        fail(message);
    endfunction

    // The monitor follows the bus from the first cycle of every reset, and
    // reports once outputs are judged. A transfer with its address phase in
    // reset, or still waiting in cycle 0 of a reset, must end in the
    // two-cycle ERROR response (ahb_reset_error 1, then 2). An ERROR whose
    // first cycle falls in cycle 0 may end normally or start again (3).
    static function void sample_bus();
      bit low;
      int due;
      low = !rst_n;
      due = 0;
      if (ahb_reset_error == 1 || (ahb_reset_error == 3 && !ahb_hreadyout)) begin
        if (!ahb_hresp || ahb_hreadyout)
          bus_fail("transfer presented while rst_n is low, or waiting in cycle 0 of the reset, without ERROR and ahb_hreadyout low in the first cycle of its response (Interface, Reset)");
        due = 2;
      end else if (ahb_reset_error >= 2) begin
        if (!ahb_hresp || !ahb_hreadyout)
          bus_fail("transfer presented while rst_n is low, or waiting in cycle 0 of the reset, without ERROR and ahb_hreadyout high in the second cycle of its response (Interface, Reset)");
      end else begin
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
          bus_fail("ERROR response not completed in its second cycle");
        if (ahb_hresp && ahb_hreadyout && !ahb_error_first)
          bus_fail("ERROR response without its first cycle");
        if (!ahb_data_phase && (!ahb_hreadyout || ahb_hresp))
          bus_fail("wait state or ERROR without a transfer in its data phase");
        else if (low && reset_low > 1 && (!ahb_hreadyout || ahb_hresp))
          bus_fail("ahb_hreadyout low or ERROR while rst_n is low, after cycle 0 and with no transfer presented in reset (Interface, Reset)");
        if (low && reset_low == 1 && ahb_data_phase && !ahb_hreadyout)
          due = ahb_hresp ? 3 : 1;
      end
      ahb_error_first = ahb_hresp && !ahb_hreadyout;
      if (ahb_hready) begin
        ahb_data_phase = ahb_hsel && ahb_htrans[1];
        if (ahb_data_phase && low)
          due = 1;
      end
      ahb_reset_error = due;
    endfunction

    // MAC models
    static function void drive_links(output logic [7:0] valid, output logic [23:0] vc,
                                     output logic [1023:0] flit);
      int pick;
      int start;
      int v;
      for (int p = 0; p < port_count; p++) begin
        valid[p] = 1'b0;
        vc[p * 3 +: 3] = 3'($urandom);
        flit[p * 128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
        if (mac_junk[p]) begin
          valid[p] = 1'($urandom);
          continue;
        end
        if (!mac_on[p] || !rx_link_up[p] || cycle == mac_gap[p] || $urandom_range(99) >= mac_rate[p])
          continue;
        // whole packets stay on their VC until the tail when the MAC may
        start = (whole_packets && mac_packet[p] >= 0) ? mac_packet[p] : $urandom_range(7);
        pick = -1;
        for (int k = 0; k < vc_count; k++) begin
          v = (start + k) % 8;
          if (pick < 0 && tx_queue[p][v].size() > 0 && credit[p][v] > 0)
            pick = v;
        end
        if (pick >= 0) begin
          valid[p] = 1'b1;
          vc[p * 3 +: 3] = 3'(pick);
          flit[p * 128 +: 128] = tx_queue[p][pick].pop_front();
          mac_packet[p] = flit[p * 128 + TAIL_BIT] ? -1 : pick;
          credit[p][pick]--;
          last_send[p] = cycle;
        end
      end
    endfunction

    // crossbar ready
    static function void drive_crossbar(output logic [7:0] ready);
      for (int p = 0; p < port_count; p++)
        case (ready_mode[p])
          READY_LOW: ready[p] = 1'b0;
          READY_HIGH: ready[p] = 1'b1;
          READY_DROPS: ready[p] = !ready_prev[p] || $urandom_range(99) >= drop_pct;
          READY_PATTERN: ready[p] = (cycle % ready_period) != 0;
          READY_REFUSE: ready[p] = !(xb_valid[p] && xb_vc[p * 3 +: 3] == refuse_vc[p]);
          READY_PHASE: ready[p] = !(xb_valid[p] && !xb_vc[p * 3 + 2]);
          READY_PORT: ready[p] = !(xb_valid[p] && xb_port[p * 6 +: 6] == refuse_port[p]);
          READY_PLAN: ready[p] = (ready_plan[p].size() > 0) ? ready_plan[p].pop_front() : 1'b1;
          READY_TARGET: begin
            ready[p] = !(xb_valid[p] && xb_flit[p * 128 +: 32] == target_serial[p] && target_refusals[p] > 0);
            if (!ready[p])
              target_refusals[p]--;
          end
          READY_WINDOW: begin
            if (cycle >= window_end[p] && conflict_ports.size() > 0 && $urandom_range(99) < 4) begin
              window_end[p] = cycle + $urandom_range(window_max, 5);
              window_port[p] = conflict_ports[$urandom_range(conflict_ports.size() - 1)];
              window_vc[p] = 3'($urandom);
            end
            if (cycle < window_end[p] && xb_valid[p] && xb_port[p * 6 +: 6] == window_port[p] &&
                xb_vc[p * 3 +: 3] == window_vc[p])
              ready[p] = 1'b0;
            else
              ready[p] = $urandom_range(99) < window_pct;
          end
          default: ready[p] = (ready_pct == 50) ? 1'($urandom) : ($urandom_range(99) < ready_pct);
        endcase
      // the gap fault refuses an offer at the pin that the bench's view sees as an idle cycle
      if (fault_name == "gap" && xb_valid[0] && ready[0] && taken[0] % 50 == 25 && cycle > gap_cycle + 1) begin
        ready[0] = 1'b0;
        gap_view[0] = 1'b1;
        gap_cycle = cycle;
      end
    endfunction

    // the other inputs of the switch and the downstream credits
    static function void drive_credits(output logic [63:0] link, output logic [63:0] send,
                                       output logic [63:0] send_phase, output logic [63:0] ret,
                                       output logic [63:0] return_phase);
      credit_step_t step;
      int ph;
      link = link_target;
      send = '0;
      ret = '0;
      send_phase = {$urandom, $urandom};
      return_phase = {$urandom, $urandom};
      case (credit_mode)
        CREDIT_JUNK: begin
          send = {$urandom, $urandom};
          ret = {$urandom, $urandom};
          link = {$urandom, $urandom};
        end
        CREDIT_PLAN:
          if (credit_plan.size() > 0) begin
            step = credit_plan.pop_front();
            send = step.send;
            send_phase = step.send_phase;
            ret = step.ret;
            return_phase = step.return_phase;
          end
        CREDIT_RANDOM:
          for (int o = 0; o < output_count; o++) begin
            if (!link_target[o]) begin
              outstanding[o][0] = 0;
              outstanding[o][1] = 0;
              pending_send[o].delete();
              send[o] = 1'($urandom);
              ret[o] = 1'($urandom);
              continue;
            end
            if (pending_send[o].size() > 0) begin
              ph = int'(pending_send[o].pop_front());
              if (outstanding[o][ph] < 200) begin
                send[o] = 1'b1;
                send_phase[o] = 1'(ph);
                outstanding[o][ph]++;
              end
            end else if ($urandom_range(99) < send_pct) begin
              ph = $urandom_range(1);
              if (outstanding[o][ph] < cap[o]) begin
                send[o] = 1'b1;
                send_phase[o] = 1'(ph);
                outstanding[o][ph]++;
              end
            end
            if ($urandom_range(99) < return_pct) begin
              ph = $urandom_range(1);
              if (outstanding[o][ph] == 0)
                ph = 1 - ph;
              if (outstanding[o][ph] > 0) begin
                ret[o] = 1'b1;
                return_phase[o] = 1'(ph);
                outstanding[o][ph]--;
              end
            end
          end
        default: ;
      endcase
    endfunction

    static function void bus_add(logic [12:0] addr, logic write, logic [31:0] wdata, bit check,
                                    logic [31:0] expect_data, logic [2:0] size = 3'd2,
                                    logic expect_resp = 1'b0, logic [1:0] trans = HTRANS_NONSEQ, logic sel = 1'b1);
      transfer_t t;
      t.sel = sel;
      t.trans = trans;
      t.addr = addr;
      t.write = write;
      t.size = size;
      t.wdata = wdata;
      t.rdata = '0;
      t.resp = 1'b0;
      t.expect_resp = expect_resp;
      t.in_reset = 1'b0;
      t.check = check;
      t.check_table = 1'b0;
      t.expect_data = expect_data;
      t.accepted = -1;
      t.done = -1;
      bus_list.push_back(t);
    endfunction

    static function bit is_transfer(transfer_t t);
      return t.sel && t.trans == HTRANS_NONSEQ;
    endfunction

    static function bit is_table(logic [12:0] addr);
      return addr >= 13'h1000 && addr <= 13'h17FC;
    endfunction

    // a write's address phase: table writes start to reach the ports
    static function void bus_address(transfer_t t);
      if (!rst_n)
        return;
      if (!is_transfer(t) || !t.write || t.size != 3'd2 || !is_table(t.addr) || t.addr[1:0] != 2'b00)
        return;
      if (t.addr[2]) begin
        pending_index = 8'(t.addr[10:3]);
        pending_word = {t.wdata[1:0], table_low_held};
        table_known[pending_index] = 1'b1;
        for (int p = 0; p < port_count; p++)
          table_pending[p] = 1'b1;
      end else
        table_low_held = t.wdata;
    endfunction

    static function logic [31:0] register_value(logic [12:0] addr, output bit known);
      int p;
      known = 1'b1;
      if (is_table(addr)) begin
        if (!table_known[addr[10:3]]) begin
          known = 1'b0;
          return '0;
        end
        if (addr[2])
          return {30'b0, table_model[cfg_table_port][addr[10:3]][33:32]};
        return table_model[cfg_table_port][addr[10:3]][31:0];
      end
      if (addr >= 13'h080 && addr < 13'h100) begin
        p = int'(addr[6:4]);
        case (addr[3:0])
          4'h0: return cfg_ctrl[p];
          4'h4: begin
            known = lfsr_known[p];
            return lfsr[p];
          end
          4'h8: begin
            known = drops_known[p];
            return 32'(drops_model[p]);
          end
          default: ;
        endcase
      end
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_TABLE_PORT: return {29'b0, cfg_table_port};
        ADDR_TRACKER: return {31'b0, underflow_model};
        ADDR_BUSY: return '0;
        ADDR_OWN: return cfg_own;
        ADDR_SIZE: return cfg_size;
        ADDR_BASE: return cfg_base;
        ADDR_WEIGHT: return cfg_weight;
        ADDR_BIAS: return cfg_bias;
        default: ;
      endcase
      known = 1'b0;
      return '0;
    endfunction

    // a completed write updates the model
    static function void bus_complete(transfer_t t);
      int p;
      logic [31:0] model;
      bit known;
      if (t.in_reset) begin
        if (!t.resp)
          fail($sformatf("AHB %0s %04h presented while rst_n was low, or waiting in cycle 0 of the reset, ended OKAY (Interface, Reset)",
                         t.write ? "write" : "read", t.addr));
        return;
      end
      if (!rst_n)
        return;
      if (t.resp != t.expect_resp)
        fail($sformatf("AHB %s %04h size %0d: response %0d, expected %0d", t.write ? "write" : "read", t.addr,
                       t.size, t.resp, t.expect_resp));
      if (!is_transfer(t) || t.resp)
        return;
      if (!t.write) begin
        model = register_value(t.addr, known);
        if (t.check && t.rdata != t.expect_data)
          fail($sformatf("AHB read %04h: %08h, expected %08h", t.addr, t.rdata, t.expect_data));
        else if (t.check_table && known && t.rdata != model)
          fail($sformatf("AHB read %04h: %08h, model %08h", t.addr, t.rdata, model));
        return;
      end
      if (t.addr >= 13'h080 && t.addr < 13'h100) begin
        p = int'(t.addr[6:4]);
        case (t.addr[3:0])
          4'h0: cfg_ctrl[p] = {31'b0, t.wdata[0]};
          4'h4: begin
            lfsr[p] = (t.wdata == 0) ? 32'd1 : t.wdata;
            lfsr_known[p] = 1'b1;
          end
          default: ;
        endcase
        return;
      end
      case (t.addr)
        ADDR_TABLE_PORT: cfg_table_port = t.wdata[2:0];
        ADDR_TRACKER:
          if (t.wdata[0])
            underflow_model = 1'b0;
        ADDR_OWN: cfg_own = t.wdata & 32'h001F_1F1F;
        ADDR_SIZE: cfg_size = t.wdata & 32'h003F_3F3F;
        ADDR_BASE: cfg_base = t.wdata & 32'h003F_3F3F;
        ADDR_WEIGHT: cfg_weight = t.wdata & 32'h0000_0F0F;
        ADDR_BIAS: cfg_bias = t.wdata & 32'h0000_FFFF;
        default: ;
      endcase
    endfunction

    static task bus_run(int limit = 400);
      bus_limit = limit;
      -> bus_kick;
      @(bus_finish);
    endtask

    static task write32(logic [12:0] addr, logic [31:0] data);
      bus_add(addr, 1'b1, data, 1'b0, '0);
      bus_run();
    endtask

    static task check32(logic [12:0] addr, logic [31:0] data);
      bus_add(addr, 1'b0, '0, 1'b1, data);
      bus_run();
    endtask

    // read compared with the model
    static task check_model(logic [12:0] addr);
      bus_add(addr, 1'b0, '0, 1'b0, '0);
      bus_list[bus_list.size() - 1].check_table = 1'b1;
      bus_run();
    endtask

    static task read32(logic [12:0] addr, output logic [31:0] data);
      bus_add(addr, 1'b0, '0, 1'b0, '0);
      bus_run();
      data = bus_done[0].rdata;
    endtask

    static function logic [12:0] port_reg(int p, int offset);
      return 13'(13'h080 + 16 * p + offset);
    endfunction

    static function void add_table_write(logic [7:0] index, logic [33:0] word);
      bus_add(13'(13'h1000 + 8 * index), 1'b1, word[31:0], 1'b0, '0);
      bus_add(13'(13'h1004 + 8 * index), 1'b1, {30'b0, word[33:32]}, 1'b0, '0);
    endfunction

    static task tick(int n = 1);
      repeat (n) @(negedge clk);
    endtask

    // model state at reset
    static function void reset_model();
      cfg_own = '0;
      cfg_size = '0;
      cfg_base = '0;
      cfg_weight = 32'h0101;
      cfg_bias = '0;
      cfg_table_port = '0;
      for (int p = 0; p < port_count; p++) begin
        cfg_ctrl[p] = '0;
        lfsr[p] = 32'd1;
        lfsr_known[p] = 1'b1;
        drops_model[p] = 0;
        drops_known[p] = 1'b1;
        table_pending[p] = 1'b0;
      end
      for (int o = 0; o < output_count; o++) begin
        outstanding[o][0] = 0;
        outstanding[o][1] = 0;
        pending_send[o].delete();
      end
      underflow_model = 1'b0;
    endfunction

    static task reset_dut(int low_cycles = RESET_CYCLES);
      reset_in = 1'b0;
      reset_model();
      tick(low_cycles);
      reset_in = 1'b1;
    endtask

    static function logic [4:0] random_coord(int dim);
      int size;
      size = int'(field6(cfg_size, dim));
      return (size > 0) ? 5'($urandom_range(size - 1)) : 5'd0;
    endfunction

    static function logic [14:0] random_point();
      return {random_coord(0), random_coord(1), random_coord(2)};
    endfunction

    // a table word with the minimal port of each dimension
    static function logic [33:0] table_word(logic [14:0] point, bit valid);
      logic [33:0] word;
      logic [14:0] own;
      own = own_point(cfg_own);
      word = '0;
      word[33] = valid;
      word[32:18] = point;
      for (int d = 0; d < 3; d++) begin
        logic [14:0] step;
        step = own;
        step[14 - 5 * d -: 5] = coord(point, d);
        word[17 - 6 * d -: 6] = (coord(point, d) != coord(own, d)) ? port_toward(cfg_own, cfg_base, step)
                                                                    : 6'($urandom);
      end
      return word;
    endfunction

    static function logic [33:0] random_table_word();
      int kind;
      kind = $urandom_range(99);
      if (kind < 10)
        return table_word(own_point(cfg_own), 1'b1);
      if (kind < 18)
        return {1'b0, 33'({$urandom, $urandom})};
      return table_word(random_point(), 1'b1);
    endfunction

    // topology with sizes 2 to 5 and ports after eight terminals, or a wide
    // one with sizes 1 to 32 and each dimension's ports anywhere, wrapping
    static task configure_topology(int dests, int weight_max = 3, int bias_max = 12, bit wide = 1'b0);
      logic [5:0] sizes [3];
      logic [4:0] own [3];
      logic [5:0] base [3];
      int next_port;
      next_port = 8;
      for (int d = 0; d < 3; d++) begin
        sizes[d] = wide ? 6'($urandom_range(32, 1)) : 6'($urandom_range(5, 2));
        own[d] = 5'($urandom_range(int'(sizes[d]) - 1));
        base[d] = wide ? 6'($urandom) : 6'(next_port);
        next_port += int'(sizes[d]) - 1;
      end
      topology[0] = {11'b0, own[2], 3'b0, own[1], 3'b0, own[0]};
      topology[1] = {10'b0, sizes[2], 2'b0, sizes[1], 2'b0, sizes[0]};
      topology[2] = {10'b0, base[2], 2'b0, base[1], 2'b0, base[0]};
      topology[3] = {20'b0, 4'($urandom_range(weight_max, 1)), 4'b0, 4'($urandom_range(weight_max, 1))};
      topology[4] = 32'($urandom_range(bias_max));
      restore_topology();

      dest_pool.delete();
      for (int i = 0; i < dests; i++) begin
        logic [7:0] dest;
        dest = 8'($urandom);
        while (table_known[dest] && dest_pool.size() > 0 && dest_pool[$] != dest && i < 200)
          dest = 8'($urandom);
        dest_pool.push_back(dest);
        add_table_write(dest, random_table_word());
      end
      bus_run(4000);
    endtask

    // registers of the topology after a reset, with new seeds
    static task restore_topology();
      bus_add(ADDR_OWN, 1'b1, topology[0], 1'b0, '0);
      bus_add(ADDR_SIZE, 1'b1, topology[1], 1'b0, '0);
      bus_add(ADDR_BASE, 1'b1, topology[2], 1'b0, '0);
      bus_add(ADDR_WEIGHT, 1'b1, topology[3], 1'b0, '0);
      bus_add(ADDR_BIAS, 1'b1, topology[4], 1'b0, '0);
      for (int p = 0; p < port_count; p++)
        bus_add(port_reg(p, 4), 1'b1, $urandom, 1'b0, '0);
      bus_run();
    endtask

    static task enable_ports(logic [7:0] ports);
      for (int p = 0; p < port_count; p++)
        if (ports[p])
          bus_add(port_reg(p, 0), 1'b1, 32'd1, 1'b0, '0);
      bus_run();
    endtask

    // the initial credit return fills every used VC
    static function bit credits_returned(logic [7:0] ports);
      int total;
      for (int p = 0; p < port_count; p++)
        if (ports[p]) begin
          total = 0;
          for (int v = 0; v < vc_count; v++)
            total += credit[p][v];
          if (total < 256)
            return 1'b0;
        end
      return 1'b1;
    endfunction

    static function void learn_credits(logic [7:0] ports);
      for (int p = 0; p < port_count; p++)
        if (ports[p] && flits_per_vc == 0) begin
          flits_per_vc = credit[p][0];
          if (flits_per_vc != 32 && flits_per_vc != 64) begin
            fail($sformatf("initial credits %0d on vc 0, expected 32 or 64", flits_per_vc));
            flits_per_vc = 32;
          end
          vcs_per_phase = 128 / flits_per_vc;
        for (int q = 0; q < port_count; q++)
          for (int v = 0; v < vc_count; v++) begin
            owed[q][v] = (owed[q][v] > 64 - flits_per_vc) ? owed[q][v] - (64 - flits_per_vc) : 0;
            if ((v % 4) >= vcs_per_phase)
              owed[q][v] = 0;
          end
          note($sformatf("%0d VCs per phase, %0d flits per VC", vcs_per_phase, flits_per_vc));
        end
      check_credits_full(ports);
    endfunction

    static task wait_credits(logic [7:0] ports);
      int deadline;
      deadline = cycle + 700;
      while (!credits_returned(ports) && cycle <= deadline)
        tick();
      if (!credits_returned(ports))
        fail("initial credit return incomplete");
      tick(4);
      learn_credits(ports);
    endtask

    static function bit credits_full(logic [7:0] ports);
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_count; v++)
        if (ports[p] && credit[p][v] != (((v % 4) < vcs_per_phase) ? flits_per_vc : 0))
          return 1'b0;
    return 1'b1;
  endfunction

  static task wait_credits_full(logic [7:0] ports, int limit = 400);
    int deadline;
    deadline = cycle + limit;
    while (!credits_full(ports) && cycle <= deadline)
      tick();
    check_credits_full(ports);
  endtask

  static function void check_credits_full(logic [7:0] ports);
      for (int p = 0; p < port_count; p++)
        for (int v = 0; v < vc_count; v++)
          if (ports[p] && credit[p][v] != (((v % 4) < vcs_per_phase) ? flits_per_vc : 0))
            fail($sformatf("port %0d vc %0d: MAC holds %0d credits, expected %0d", p, v, credit[p][v],
                           ((v % 4) < vcs_per_phase) ? flits_per_vc : 0));
    endfunction

    static function int used_vc(int index);
      return (index / vcs_per_phase) * 4 + index % vcs_per_phase;
    endfunction

    static function logic [83:0] payload(int p, int v);
      serial++;
      return {20'($urandom), 8'(p), 8'(v), 16'($urandom), serial};
    endfunction

    // random packet on port p, VC v
    static function int push_packet(int p, int v, int max_flits = 6, int state = -1, int single_pct = 30,
                                       int dest = -1);
      logic [1:0] head_state;
      logic [14:0] inter;
      logic [127:0] flit;
      int flits;
      logic [7:0] target;
      flits = ($urandom_range(99) < single_pct) ? 1 : $urandom_range(max_flits, 1);
      if (state < 0) begin
        int r;
        r = $urandom_range(99);
        head_state = (r < 45) ? 2'd0 : (r < 70) ? 2'd1 : (r < 95) ? 2'd2 : 2'd3;
      end else
        head_state = 2'(state);
      inter = ($urandom_range(99) < 25) ? own_point(cfg_own) : random_point();
      target = (dest >= 0) ? 8'(dest) : dest_pool[$urandom_range(dest_pool.size() - 1)];
      flit = make_head(target, 6'($urandom), head_state, inter, flits, payload(p, v));
      tx_queue[p][v].push_back(flit);
      for (int k = 1; k < flits; k++) begin
        flit = {2'b00, 42'({$urandom, $urandom}), payload(p, v)};
        flit[TAIL_BIT] = (k == flits - 1);
        tx_queue[p][v].push_back(flit);
      end
      return flits;
    endfunction

    static function void fill_random(int p, int flits, int max_flits = 6, int single_pct = 30);
      int pushed;
      pushed = 0;
      while (pushed < flits)
        pushed += push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), max_flits, -1, single_pct);
    endfunction

    static function bit port_idle(int p);
      for (int v = 0; v < vc_count; v++)
        if (tx_queue[p][v].size() > 0 || expect_queue[p][v].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    static function bit all_idle();
      for (int p = 0; p < port_count; p++)
        if (!port_idle(p))
          return 1'b0;
      return 1'b1;
    endfunction

    static function void report_not_drained();
      bit stuck_shown;
      stuck_shown = stuck;
      stuck = 1'b1;
      for (int p = 0; p < port_count; p++)
        for (int v = 0; v < vc_count; v++)
          if (tx_queue[p][v].size() > 0 || expect_queue[p][v].size() > 0)
            fail($sformatf("not drained: port %0d vc %0d, %0d to send, %0d expected%s", p, v,
                           tx_queue[p][v].size(), expect_queue[p][v].size(),
                           expect_queue[p][v].size() > 0 ?
                           {", front ", describe(expect_queue[p][v][0].flit, expect_queue[p][v][0].port,
                                                 expect_queue[p][v][0].vc)} : ""), !stuck_shown);
    endfunction

    // A wait also ends once no port has taken a flit for 500 cycles, and
    // after a failure to drain the later waits of the run are cut short, so
    // that a port that stopped for good does not hold up the seeds after it.
    static task wait_drain(int limit = 3000);
      int deadline;
      int progress;
      int total;
      deadline = cycle + (stuck ? 20 : limit);
      progress = cycle;
      total = taken.sum();
      while (!all_idle() && cycle <= deadline && cycle - progress < 500) begin
        tick();
        if (taken.sum() != total) begin
          total = taken.sum();
          progress = cycle;
        end
      end
      if (!all_idle())
        report_not_drained();
      tick(12);
    endtask

    static function void set_ready(ready_mode_t mode);
      for (int p = 0; p < port_count; p++)
        ready_mode[p] = mode;
    endfunction

    static function void set_credit_random(int send, int ret);
      send_pct = send;
      return_pct = ret;
      for (int o = 0; o < output_count; o++)
        cap[o] = $urandom_range(140);
      credit_mode = CREDIT_RANDOM;
    endfunction

    // quiet the occupancy stimulus and let the model settle
    static task credit_quiet();
      credit_mode = CREDIT_QUIET;
      feedback = 1'b0;
      tick(2);
    endtask

    // end of every run: nothing left, every credit back, counters as modelled
    static task final_checks();
      logic [7:0] enabled;
      mac_on = '{default: 1'b1};
      set_ready(READY_HIGH);
      wait_drain();
      credit_quiet();
      tick(8);
      enabled = '0;
      for (int p = 0; p < port_count; p++)
        enabled[p] = rx_link_up[p];
      wait_credits_full(enabled);
      for (int p = 0; p < port_count; p++) begin
        check_model(port_reg(p, 8));
        check_model(port_reg(p, 4));
      end
      check_model(ADDR_TRACKER);
      check32(ADDR_BUSY, 32'd0);
      note($sformatf("%0d flits taken, %0d minimal and %0d Valiant decisions, %0d ejected, %0d routed by state",
                     taken.sum(), decided_minimal, decided_valiant, ejected, routed_by_state));
      note($sformatf("%0d flits lost to resets", lost_to_reset));
    endtask

    static task setup(logic [7:0] ports = 8'hFF, int dests = 24, int weight_max = 3, int bias_max = 12);
      reset_dut();
      tick(2);
      configure_topology(dests, weight_max, bias_max);
      enable_ports(ports);
      wait_credits(ports);
    endtask

    // every model variable as at time 0, with rst_n low from this cycle
    static function void start_run();
      run_errors = 0;
      stuck = 1'b0;
      lock_delay = (fault_name == "lock_late") ? 5 : 0;
      refusal_step = (fault_name == "refusal_twice") ? 2 : (fault_name == "refusal_once") ? 0 : 1;
      serial = 0;
      reset_in = 1'b0;
      bus_junk = 1'b0;
      other_data = 1'b0;
      other_wait = 0;
      flits_per_vc = 0;
      vcs_per_phase = 4;
      link_target = '1;
      credit_mode = CREDIT_QUIET;
      feedback = 1'b0;
      reset_hold = 4;
      checking = 1'b0;
      reset_low = 0;
      whole_packets = 1'b0;
      window_open = 1'b0;
      timed_heads = 1'b0;
      vector_mode = 1'b0;
      latency_max = 0;
      latency_heads = 0;
      lost_to_reset = 0;
      decided_minimal = 0;
      decided_valiant = 0;
      ejected = 0;
      routed_by_state = 0;
      drop_pct = 0;
      ready_pct = 50;
      ready_period = 4;
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
      ahb_reset_error = 0;
      table_low_held = '0;
      pending_index = '0;
      pending_word = '0;
      for (int i = 0; i < table_depth; i++)
        table_known[i] = 1'b0;
      for (int p = 0; p < port_count; p++) begin
        mac_on[p] = 1'b0;
        mac_junk[p] = 1'b0;
        mac_rate[p] = 100;
        mac_gap[p] = -1;
        last_send[p] = -1;
        mac_packet[p] = -1;
        rx_up_prev[p] = 1'b0;
        xb_up_prev[p] = 1'b0;
        ready_mode[p] = READY_HIGH;
        refuse_vc[p] = '0;
        refused_prev[p] = -1;
        offer_moved[p] = -100;
        refusal_run[p] = 0;
        taken[p] = 0;
        taken_window[p] = 0;
        accepted[p][0] = 0;
        accepted[p][1] = 0;
        vector_next[p] = 0;
        table_switch[p] = -1;
        link_fell[p] = -100;
        link_rose[p] = -1000;
        for (int k = 0; k < 4; k++)
          lfsr_cycle[p][k] = -100;
        ready_prev[p] = 1'b0;
        for (int v = 0; v < vc_count; v++) begin
          credit[p][v] = 0;
          borrowed[p][v] = 0;
          open_packet[p][v] = 1'b0;
          front_offered[p][v] = 1'b0;
          owned[p][v] = -1;
        end
        for (int k = 0; k < claim_slots; k++)
          claim_cycle[p][k] = -100;
        for (int o = 0; o < output_count; o++)
          for (int v = 0; v < vc_count; v++) begin
            owner[p][o][v] = -1;
            owner_release[p][o][v] = -100;
          end
        for (int i = 0; i < table_depth; i++)
          table_model[p][i] = '0;
      end
      for (int o = 0; o < output_count; o++) begin
        count[o][0] = 0;
        count[o][1] = 0;
        cap[o] = 0;
      end
      for (int p = 0; p < port_count; p++) begin
        for (int v = 0; v < vc_count; v++) begin
          tx_queue[p][v].delete();
          expect_queue[p][v].delete();
          credit[p][v] = 0;
          owed[p][v] = 0;
          owed_since[p][v] = 0;
          lock_end[p][v] = -1;
        end
        refusal_waiting[p] = -1;
        last_offer[p] = -100;
        idle_flagged[p] = -100;
        idle_count[p] = 0;
        refuse_port[p] = '0;
        ready_plan[p].delete();
        for (int v = 0; v < vc_count; v++)
          waiting_since[p][v] = -1;
        target_serial[p] = '0;
        target_refusals[p] = 0;
        window_end[p] = -1;
        gap_view[p] = 1'b0;
        drops_model[p] = 0;
        gap_cycle = -100;
        for (int o = 0; o < output_count; o++)
          for (int v = 0; v < vc_count; v++)
            release_vc[p][o][v] = -1;
      end
      window_pct = 60;
      window_max = 40;
      for (int o = 0; o < output_count; o++) begin
        pending_send[o].delete();
        outstanding[o][0] = 0;
        outstanding[o][1] = 0;
      end
      credit_plan.delete();
      dest_pool.delete();
      conflict_ports.delete();
      mac_on = '{default: 1'b0};
      set_ready(READY_HIGH);
      reset_model();
    endfunction

    static task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "capacity": test_capacity();
        "route_vectors": test_route_vectors();
        "route_directed": test_route_directed();
        "coordinates": test_coordinates();
        "ready": test_ready();
        "blocking": test_blocking();
        "table_load": test_table_load();
        "reset": test_reset();
        "tracker": test_tracker();
        "registers": test_registers();
        "give_way": test_give_way();
        "conflict": test_conflict();
        "cut_lock": test_cut_lock();
        "rewind": test_rewind();
        "starvation": test_starvation();
        "partner_cut": test_partner_cut();
        "move_after_eight": test_move_after_eight();
        "idle_cycles": test_idle_cycles();
        "move_on_read": test_move_on_read();
        "partner_moves": test_partner_moves();
        "partner_heads": test_partner_moves(4);
        "ahb_reset": test_ahb_reset();
        "partner_bound": test_partner_bound();
        "take_drop": test_take_drop();
        "take_order": test_take_order();
        "take_near": test_take_near();
        "crowded_moves": test_crowded_moves();
        "refused_cover": test_kept_offer(0);
        "eighth_take": test_kept_offer(1);
        "third_take": test_kept_offer(2);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    static function void parse_seeds(string text);
      int colon;
      int from;
      string item;
      colon = -1;
      for (int k = 0; k < text.len(); k++)
        if (text.getc(k) == ":")
          colon = k;
      if (colon > 0) begin
        from = text.substr(0, colon - 1).atoi();
        for (int k = from; k <= text.substr(colon + 1, text.len() - 1).atoi(); k++)
          seed_list.push_back(k);
        return;
      end
      item = "";
      for (int k = 0; k <= text.len(); k++)
        if (k == text.len() || text.getc(k) == ",") begin
          seed_list.push_back(item.atoi());
          item = "";
        end else
          item = {item, text.substr(k, k)};
    endfunction

    static function void split_tests(string text);
      string item;
      item = "";
      for (int k = 0; k <= text.len(); k++)
        if (k == text.len() || text.getc(k) == ",") begin
          test_list.push_back(item);
          item = "";
        end else
          item = {item, text.substr(k, k)};
    endfunction

    `include "ipg_tb_tests.svh"

  endclass

  always @(posedge strobe) begin
    reset_low = rst_n ? 0 : reset_low + 1;
    if (reset_low == RESET_CYCLES)
      checking = 1'b1;
    if (trace_port >= 0)
      $display("trace %0d rst %b rx %b/%0d %08h up %b cr %b/%0d xb %b/%b %0d/%0d %08h up %b", cycle, rst_n,
               rx_valid[trace_port], rx_vc[trace_port * 3 +: 3], rx_flit[trace_port * 128 +: 32],
               rx_link_up[trace_port], rx_credit_valid[trace_port], rx_credit_vc[trace_port * 3 +: 3],
               xb_valid[trace_port], xb_ready[trace_port], xb_port[trace_port * 6 +: 6], xb_vc[trace_port * 3 +: 3],
               xb_flit[trace_port * 128 +: 32], xb_link_up[trace_port]);
    if (checking || reset_low > 0)
      bench::sample_bus();
    if (checking) begin
      bench::sample_links();
      bench::sample_crossbar();
      bench::sample_tracker();
      if (reset_low >= 5 && (rx_link_up != 0 || xb_link_up != 0 || xb_valid != 0 || rx_credit_valid != 0))
        bench::fail("a port is active while rst_n is low");
    end
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s, seed %0d", cycle, test_name, seed);
      $finish;
    end
  end

  // The models return their values through output arguments and only this
  // block drives the design's inputs. The simulator sees a write from inside
  // a class method neither as an event nor as a dependency, so a latch fed
  // from there keeps its old value and a copy below may run before the call.
  logic reset_in;
  logic [7:0] link_valid;
  logic [23:0] link_vc;
  logic [1023:0] link_flit;
  logic [7:0] crossbar_ready;
  logic [63:0] credit_send;
  logic [63:0] credit_send_phase;
  logic [63:0] credit_return;
  logic [63:0] credit_return_phase;
  logic [63:0] credit_link;
  bit bus_junk;
  bit bus_junk_seen;

  always @(posedge drive) begin
    bench::drive_links(link_valid, link_vc, link_flit);
    bench::drive_crossbar(crossbar_ready);
    bench::drive_credits(credit_link, credit_send, credit_send_phase, credit_return, credit_return_phase);
    rst_n = reset_in;
    rx_valid = link_valid;
    rx_vc = link_vc;
    rx_flit = link_flit;
    xb_ready = crossbar_ready;
    cr_send = credit_send;
    cr_send_phase = credit_send_phase;
    cr_return = credit_return;
    cr_return_phase = credit_return_phase;
    cr_link_up = credit_link;
    if (!bus_junk && bus_junk_seen) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
    end
    bus_junk_seen = bus_junk;
    if (bus_junk) begin
      ahb_hsel = 1'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_haddr = 13'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hwdata = $urandom;
    end
  end

  // bus master, running bus_list as pipelined transfers
  initial begin : bus_master
    int next;
    int data;
    int start;
    int finished;
    forever begin
      @(bus_kick);
      next = 0;
      data = -1;
      start = cycle;
      bus_done.delete();
      while (next < bus_list.size() || data >= 0) begin
        if (next < bus_list.size()) begin
          ahb_hsel = bus_list[next].sel;
          ahb_htrans = bus_list[next].trans;
          ahb_haddr = bus_list[next].addr;
          ahb_hwrite = bus_list[next].write;
          ahb_hsize = bus_list[next].size;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
        end
        if (data >= 0)
          ahb_hwdata = bus_list[data].wdata;
        @(posedge strobe);
        finished = -1;
        if (ahb_hready) begin
          if (data >= 0) begin
            bus_list[data].rdata = ahb_hrdata;
            bus_list[data].resp = ahb_hresp;
            bus_list[data].done = cycle;
            finished = data;
          end
          if (next < bus_list.size()) begin
            bus_list[next].accepted = cycle;
            data = next;
            next++;
          end else
            data = -1;
        end
        @(negedge clk);
        // rst_n and reset_low still hold the values of the cycle just sampled
        if (data >= 0 && !rst_n && bench::is_transfer(bus_list[data]) &&
            (bus_list[data].accepted == cycle - 1 || reset_low == 1))
          bus_list[data].in_reset = 1'b1;
        if (finished >= 0) begin
          bench::bus_complete(bus_list[finished]);
          bus_done.push_back(bus_list[finished]);
        end
        if (data >= 0 && bus_list[data].accepted == cycle - 1) begin
          other_data = !bus_list[data].sel;
          other_wait = other_data ? $urandom_range(3) : 0;
          bench::bus_address(bus_list[data]);
        end else if (data < 0)
          other_data = 1'b0;
        else if (other_wait > 0)
          other_wait--;
        if (cycle - start > bus_limit) begin
          bench::fail($sformatf("AHB transfer to %04h not completed in %0d cycles", bus_list[data].addr, bus_limit));
          break;
        end
      end
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = $urandom;
      bus_list.delete();
      -> bus_finish;
    end
  end

  initial begin
    string tests;
    string seeds;
    int first_errors;
    int failed [$];
    errors = 0;
    rst_n = 1'b0;
    rx_valid = '0;
    rx_vc = '0;
    rx_flit = '0;
    xb_ready = '0;
    cr_send = '0;
    cr_send_phase = '0;
    cr_return = '0;
    cr_return_phase = '0;
    cr_link_up = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 40;
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("seeds=%s", seeds))
      bench::parse_seeds(seeds);
    else
      seed_list.push_back(seed);
    bench::split_tests(tests);

    foreach (seed_list[i])
      foreach (test_list[j]) begin
        // the next run starts on a falling edge as the first one does, with
        // its cycle count and every model variable as at time 0
        if (i > 0 || j > 0) begin
          bench::tick();
          cycle = 1;
        end
        test_name = test_list[j];
        seed = seed_list[i];
        first_seed = i == 0;
        bench::start_run();
        void'($urandom(seed));
        bench::note($sformatf("test %s, seed %0d, period %0.3f ns%s", test_name, seed, period_ns,
                              fault_name != "" ? {", fault ", fault_name} : ""));
        if (i == 0 && j == 0)
          bench::tick();
        first_errors = errors;
        bench::run_test();
        if (errors > first_errors) begin
          $display("BENCH SEED %0d test %s: %0d errors", seed, test_name, errors - first_errors);
          if (failed.size() == 0 || failed[$] != seed)
            failed.push_back(seed);
        end
      end

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      string list;
      list = "";
      foreach (failed[k])
        list = {list, $sformatf(" %0d", failed[k])};
      $display("BENCH FAIL: %0d errors, failing seeds%s", errors, list);
    end
    $finish;
  end

endmodule
