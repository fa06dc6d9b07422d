// test sequences of ipg_tb, included in its bench class

  // Each port at full rate on all VCs with xb_ready high. The MACs send
  // whole packets and the crossbar first holds off for 60 cycles, so that
  // every port has a backlog on several VCs and is not left with only heads
  // that wait for another VC's tail. The window starts once every MAC
  // streams and ends well before any queue runs dry.
  static task test_workload();
    real start_ns;
    real window_ns;
    real gbps;
    real gbps_min;
    setup();
    set_credit_random(30, 32);
    feedback = 1'b1;
    set_ready(READY_LOW);
    whole_packets = 1'b1;
    for (int p = 0; p < port_count; p++)
      fill_random(p, 2000, 16, 20);
    mac_on = '{default: 1'b1};
    tick(60);
    set_ready(READY_HIGH);
    tick(100);

    window_open = 1'b1;
    taken_window = '{default: 0};
    start_ns = $realtime;
    figure($sformatf("window_start_ns %0.1f", start_ns));
    tick(1500);
    window_open = 1'b0;
    window_ns = $realtime - start_ns;
    figure($sformatf("window_end_ns %0.1f", $realtime));

    gbps_min = 1.0e9;
    for (int p = 0; p < port_count; p++) begin
      gbps = taken_window[p] * 128.0 / window_ns;
      note($sformatf("port %0d: %0d flits in %0.1f ns, %0.2f Gb/s", p, taken_window[p], window_ns, gbps));
      if (gbps < gbps_min)
        gbps_min = gbps;
    end
    figure($sformatf("port_gbps_min %0.2f", gbps_min));
    if (gbps_min * period_ns < 127.99)
      fail($sformatf("a port took fewer than one flit per cycle: %0.2f Gb/s", gbps_min));
    final_checks();
  endtask

  // Isolated heads on empty VCs, all ports at once.
  static task test_latency();
    int deadline;
    bit idle;
    setup();
    set_credit_random(20, 22);
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};
    timed_heads = 1'b1;
    for (int round = 0; round < 30; round++) begin
      for (int p = 0; p < port_count; p++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 4, -1, 50));
      deadline = cycle + 100;
      do begin
        tick();
        idle = 1'b1;
        for (int p = 0; p < port_count; p++)
          if (!port_idle(p))
            idle = 1'b0;
      end while (!idle && cycle < deadline);
      tick(3);
    end
    timed_heads = 1'b0;
    figure($sformatf("head_latency_max_cycles %0d", latency_max));
    if (latency_heads != 30 * PORTS)
      fail($sformatf("%0d isolated heads measured, expected %0d", latency_heads, 30 * PORTS));
    final_checks();
  endtask

  // Every VC filled through its credits with xb_ready low.
  static task test_capacity();
    int pushed;
    int stored_min;
    int stored_max;
    int deadline;
    bit quiet;
    setup();
    credit_quiet();
    set_ready(READY_LOW);
    for (int p = 0; p < port_count; p++) begin
      accepted[p][0] = 0;
      accepted[p][1] = 0;
      for (int i = 0; i < 2 * vcs_per_phase; i++) begin
        pushed = 0;
        while (pushed < flits_per_vc + 4)
          pushed += push_packet(p, used_vc(i), 8, -1, 20);
      end
    end
    mac_on = '{default: 1'b1};
    deadline = cycle + 800;
    do begin
      tick();
      quiet = 1'b1;
      for (int p = 0; p < port_count; p++)
        if (last_send[p] > cycle - 30)
          quiet = 1'b0;
    end while (!quiet && cycle < deadline);

    stored_min = 1000;
    stored_max = 0;
    for (int p = 0; p < port_count; p++)
      for (int ph = 0; ph < 2; ph++) begin
        if (accepted[p][ph] < stored_min)
          stored_min = accepted[p][ph];
        if (accepted[p][ph] > stored_max)
          stored_max = accepted[p][ph];
      end
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_count; v++) begin
        if (credit[p][v] != 0)
          fail($sformatf("port %0d vc %0d: %0d credits left with xb_ready low", p, v, credit[p][v]));
        if ((v % 4) < vcs_per_phase && tx_queue[p][v].size() == 0)
          fail("bench: a VC ran out of flits before its credits");
      end
    figure($sformatf("phase_capacity_flits %0d", stored_min));
    if (stored_min != 128 || stored_max != 128)
      fail($sformatf("flits stored per phase range from %0d to %0d, expected 128", stored_min, stored_max));
    for (int p = 0; p < port_count; p++)
      check_model(port_reg(p, 8));
    final_checks();
  endtask

  // Heads and expected words from the reference model's files.
  static task test_route_vectors();
    int handle;
    bit used [256];
    string names [5];
    credit_step_t step;
    int steps;
    names = '{"tests/cases/route_config.mem", "tests/cases/route_table.mem", "tests/cases/route_occ.mem",
              "tests/cases/route_heads.mem", "tests/cases/route_expect.mem"};
    foreach (names[i]) begin
      handle = $fopen(names[i], "r");
      if (handle == 0) begin
        fail($sformatf("missing %s", names[i]));
        return;
      end
      $fclose(handle);
    end
    for (int k = 0; k < vector_limit; k++) begin
      vector_heads[k] = '0;
      vector_expect[k] = '0;
    end
    $readmemh("tests/cases/route_config.mem", vector_config);
    $readmemh("tests/cases/route_table.mem", vector_table);
    $readmemh("tests/cases/route_occ.mem", vector_occ);
    $readmemh("tests/cases/route_heads.mem", vector_heads);
    $readmemh("tests/cases/route_expect.mem", vector_expect);
    vector_count = 0;
    while (vector_count < 1024 && vector_heads[vector_count][HEAD_BIT])
      vector_count++;
    for (int k = 0; k < vector_limit; k++)
      if ((k < vector_count) != (vector_expect[k][HEAD_BIT] == 1'b1))
        fail($sformatf("route_expect.mem entry %0d does not pair with route_heads.mem", k));
    note($sformatf("%0d route vectors", vector_count));
    if (vector_count == 0) begin
      fail("no route vectors");
      return;
    end

    reset_dut();
    tick(2);
    bus_add(ADDR_OWN, 1'b1, vector_config[0], 1'b0, '0);
    bus_add(ADDR_SIZE, 1'b1, vector_config[1], 1'b0, '0);
    bus_add(ADDR_BASE, 1'b1, vector_config[2], 1'b0, '0);
    bus_add(ADDR_WEIGHT, 1'b1, vector_config[3], 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b1, vector_config[4], 1'b0, '0);
    for (int p = 0; p < port_count; p++)
      bus_add(port_reg(p, 4), 1'b1, vector_config[5], 1'b0, '0);
    bus_run();
    for (int i = 0; i < table_depth; i++)
      used[i] = 1'b0;
    for (int k = 0; k < vector_count; k++)
      used[vector_heads[k][125:118]] = 1'b1;
    for (int i = 0; i < table_depth; i++)
      if (used[i])
        add_table_write(8'(i), vector_table[i]);
    bus_run(8000);

    // occupancy counters to their targets
    steps = 0;
    for (int o = 0; o < output_count; o++)
      if (int'(vector_occ[2 * o]) + int'(vector_occ[2 * o + 1]) > steps)
        steps = int'(vector_occ[2 * o]) + int'(vector_occ[2 * o + 1]);
    for (int s = 0; s < steps; s++) begin
      step = '0;
      for (int o = 0; o < output_count; o++)
        if (s < int'(vector_occ[2 * o]) + int'(vector_occ[2 * o + 1])) begin
          step.send[o] = 1'b1;
          step.send_phase[o] = (s >= int'(vector_occ[2 * o]));
        end
      credit_plan.push_back(step);
    end
    credit_mode = CREDIT_PLAN;
    while (credit_plan.size() > 0)
      tick();
    tick(3);
    for (int o = 0; o < output_count; o++)
      for (int ph = 0; ph < 2; ph++)
        if (count[o][ph] != int'(vector_occ[2 * o + ph]))
          fail($sformatf("bench: counter %0d/%0d at %0d, target %0d", o, ph, count[o][ph], vector_occ[2 * o + ph]));

    enable_ports(8'hFF);
    wait_credits(8'hFF);
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};
    vector_mode = 1'b1;
    for (int k = 0; k < vector_count; k++) begin
      for (int p = 0; p < port_count; p++)
        tx_queue[p][vector_heads[k][130:128]].push_back(vector_heads[k][127:0]);
      tick(17);
    end
    wait_drain();
    vector_mode = 1'b0;
    for (int p = 0; p < port_count; p++)
      if (vector_next[p] != vector_count)
        fail($sformatf("port %0d received %0d of %0d route vectors", p, vector_next[p], vector_count));
    final_checks();
  endtask

  static function void plan_counts(int low, int high);
    int target [OUTPUTS][2];
    int steps;
    credit_step_t step;
    steps = 0;
    for (int o = 0; o < output_count; o++)
      for (int ph = 0; ph < 2; ph++) begin
        target[o][ph] = $urandom_range(high, low);
        if (target[o][ph] > count[o][ph] && target[o][ph] - count[o][ph] > steps)
          steps = target[o][ph] - count[o][ph];
        if (target[o][ph] < count[o][ph] && count[o][ph] - target[o][ph] > steps)
          steps = count[o][ph] - target[o][ph];
      end
    for (int s = 0; s < steps; s++) begin
      step = '0;
      for (int o = 0; o < output_count; o++) begin
        if (s < target[o][1] - count[o][1]) begin
          step.send[o] = 1'b1;
          step.send_phase[o] = 1'b1;
        end
        if (s < count[o][1] - target[o][1]) begin
          step.ret[o] = 1'b1;
          step.return_phase[o] = 1'b1;
        end
        if (s < target[o][0] - count[o][0] && !step.send[o])
          step.send[o] = 1'b1;
        if (s < count[o][0] - target[o][0] && !step.ret[o])
          step.ret[o] = 1'b1;
      end
      credit_plan.push_back(step);
    end
  endfunction

  static task run_plan();
    credit_mode = CREDIT_PLAN;
    while (credit_plan.size() > 0)
      tick();
    tick(3);
  endtask

  // one counter through a list of events
  static task plan_events(int o, int ph, int sends, int returns, int both = 0);
    credit_step_t step;
    for (int s = 0; s < sends + returns + both; s++) begin
      step = '0;
      step.send[o] = s < sends || s >= sends + returns;
      step.ret[o] = s >= sends;
      step.send_phase[o] = 1'(ph);
      step.return_phase[o] = 1'(ph);
      credit_plan.push_back(step);
    end
    run_plan();
  endtask

  static function logic [7:0] fresh_dest();
    logic [7:0] dest;
    dest = 8'($urandom);
    while (table_known[dest])
      dest = 8'($urandom);
    return dest;
  endfunction

  static function logic [14:0] point_not_own();
    logic [14:0] point;
    point = random_point();
    while (point == own_point(cfg_own))
      point = random_point();
    return point;
  endfunction

  // back-to-back decisions with claims, the DR-4 route states and a drawn
  // intermediate equal to this switch
  static task test_route_directed();
    logic [7:0] dest_own;
    logic [7:0] dest_invalid;
    logic [7:0] dest_far;
    logic [7:0] dests [3];
    logic [14:0] remote;
    logic [14:0] own;
    logic [33:0] word;
    logic [127:0] flit;
    logic [7:0] dest;
    logic [7:0] sweep [64];
    bit claims_only;
    int biases [4];
    biases = '{40, 300, 40, 30000};
    setup(8'hFF, 16, 2, 0);
    credit_quiet();
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};

    // claims only, then claims over random levels
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 60; k++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 4, 0, 60));
    wait_drain();
    plan_counts(0, 90);
    run_plan();
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 60; k++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 4, 0, 60));
    wait_drain();

    // each route state at, before and after its destination
    own = own_point(cfg_own);
    remote = point_not_own();
    dest_own = fresh_dest();
    add_table_write(dest_own, table_word(own, 1'b1));
    bus_run();
    dest_invalid = fresh_dest();
    word = table_word(remote, 1'b1);
    word[33] = 1'b0;
    add_table_write(dest_invalid, word);
    bus_run();
    dest_far = fresh_dest();
    add_table_write(dest_far, table_word(remote, 1'b1));
    bus_run();
    dests = '{dest_own, dest_invalid, dest_far};
    for (int p = 0; p < port_count; p++)
      for (int d = 0; d < 3; d++)
        for (int state = 0; state < 4; state++)
          for (int at_own = 0; at_own < 2; at_own++) begin
            flit = make_head(dests[d], 6'($urandom), 2'(state), at_own ? own : point_not_own(),
                             $urandom_range(3, 1), payload(p, 0));
            tx_queue[p][used_vc(p % (2 * vcs_per_phase))].push_back(flit);
            for (int k = 1; k <= int'(flit[94:91]); k++)
              tx_queue[p][used_vc(p % (2 * vcs_per_phase))].push_back(
                  {(k == int'(flit[94:91])), 1'b0, 42'({$urandom, $urandom}), payload(p, 0)});
          end
    wait_drain();

    // a drawn intermediate equal to this switch goes minimal although
    // Valiant would cost less
    bus_add(ADDR_OWN, 1'b1, 32'h0, 1'b0, '0);
    bus_add(ADDR_SIZE, 1'b1, 32'h0001_0101, 1'b0, '0);
    bus_add(ADDR_WEIGHT, 1'b1, 32'h0000_000F, 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b1, 32'h0, 1'b0, '0);
    bus_run();
    dest_far = fresh_dest();
    add_table_write(dest_far, {1'b1, 5'd3, 5'd2, 5'd1, 6'd40, 6'd41, 6'd42});
    bus_run();
    plan_counts(40, 100);
    run_plan();
    decided_valiant = 0;
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 30; k++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 3, 0, 60, int'(dest_far)));
    wait_drain();
    if (decided_valiant != 0)
      fail("bench: Valiant decision with the intermediate fixed at this switch");
    write32(ADDR_SIZE, 32'h0002_0202);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 30; k++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 3, 0, 60, int'(dest_far)));
    wait_drain();
    note($sformatf("%0d Valiant decisions with sizes of 2", decided_valiant));
    decided_minimal = 0;
    decided_valiant = 0;

    // Every output as the minimal port, at random levels that move while the
    // heads arrive. Each of 64 table entries differs from this switch in x
    // alone and names one output. Heads come in pairs to one entry, so that
    // the second sees the claim of the first. The last two plans hold every
    // level at 0 and weigh the claims of long packets against the bias alone.
    bus_add(ADDR_OWN, 1'b1, 32'h0, 1'b0, '0);
    bus_add(ADDR_SIZE, 1'b1, 32'h0001_0120, 1'b0, '0);
    bus_run();
    for (int o = 0; o < output_count; o++) begin
      sweep[o] = fresh_dest();
      add_table_write(sweep[o], {1'b1, 5'($urandom_range(31, 1)), 10'd0, 6'(o), 12'($urandom)});
      bus_run();
    end
    for (int plan = 0; plan < 6; plan++) begin
      claims_only = plan >= 4;
      bus_add(ADDR_BASE, 1'b1, {10'b0, 6'($urandom), 2'b0, 6'($urandom), 2'b0, 6'($urandom)}, 1'b0, '0);
      bus_add(ADDR_WEIGHT, 1'b1, {20'b0, 4'($urandom_range(15, 1)), 4'b0,
                                  claims_only ? 4'd15 : 4'($urandom_range(15, 1))}, 1'b0, '0);
      bus_add(ADDR_BIAS, 1'b1, 32'($urandom_range(255)), 1'b0, '0);
      bus_run();
      plan_counts(0, claims_only ? 7 : 127);
      run_plan();
      if (!claims_only)
        set_credit_random(35, 35);
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < output_count; k++)
          void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), claims_only ? 16 : 6, 0,
                            claims_only ? 0 : 30, int'(sweep[(k / 2 + 8 * p + 32 * plan) % 64])));
      wait_drain();
      credit_quiet();
    end
    note($sformatf("output sweep: %0d minimal and %0d Valiant decisions", decided_minimal, decided_valiant));

    // Wide topologies with heavy weights, long packets interleaved on every
    // VC and levels up to 15, then a burst of new heads to one destination.
    // Claims of one head then reach 240 and pile up on one output, and cost
    // terms carry into their top bits.
    for (int round = 0; round < 8; round++) begin
      configure_topology(16, 15, biases[round % 4], 1'b1);
      note($sformatf("wide topology: own %06h size %06h base %06h weight %04h bias %0d", cfg_own, cfg_size,
                     cfg_base, cfg_weight, cfg_bias));
      plan_counts(0, 130);
      run_plan();
      dest = dest_pool[0];
      foreach (dest_pool[i])
        if (table_model[0][dest_pool[i]][33] && table_model[0][dest_pool[i]][32:18] != own_point(cfg_own))
          dest = dest_pool[i];
      for (int p = 0; p < port_count; p++) begin
        fill_random(p, 120, 16, 10);
        for (int k = 0; k < 12; k++)
          void'(push_packet(p, used_vc(k % (2 * vcs_per_phase)), 16, 0, 0, int'(dest)));
      end
      wait_drain();
    end
    note($sformatf("wide topologies: %0d minimal and %0d Valiant decisions", decided_minimal, decided_valiant));
    final_checks();
  endtask

  // Phase-0 heads toward every coordinate of one dimension, with sizes of
  // 32 and the own coordinate in that dimension at 16 or more, so that the
  // ports below and above it are compared on all five bits.
  static task test_coordinates();
    logic [4:0] own [3];
    logic [14:0] inter;
    logic [7:0] dest;
    for (int d = 0; d < 3; d++) begin
      reset_dut();
      tick(2);
      for (int k = 0; k < 3; k++)
        own[k] = (k == d) ? 5'($urandom_range(31, 16)) : 5'($urandom);
      topology = '{{11'b0, own[2], 3'b0, own[1], 3'b0, own[0]}, 32'h0020_2020,
                   {10'b0, 6'($urandom), 2'b0, 6'($urandom), 2'b0, 6'($urandom)}, 32'h0000_0101, 32'h0};
      restore_topology();
      dest = fresh_dest();
      add_table_write(dest, table_word(point_not_own(), 1'b1));
      bus_run();
      enable_ports(8'hFF);
      wait_credits(8'hFF);
      credit_quiet();
      set_ready(READY_HIGH);
      mac_on = '{default: 1'b1};
      for (int c = 0; c < 32; c++)
        if (c != int'(own[d]))
          for (int p = 0; p < port_count; p++) begin
            inter = own_point(cfg_own);
            inter[14 - 5 * d -: 5] = 5'(c);
            tx_queue[p][used_vc(c % (2 * vcs_per_phase))].push_back(
                make_head(dest, 6'($urandom), 2'd1, inter, 1, payload(p, c)));
          end
      wait_drain();
      note($sformatf("coordinates: dimension %0d, own %06h, base %06h", d, cfg_own, cfg_base));
    end
    final_checks();
  endtask

  // xb_ready with single-cycle drops, then one VC at three cycles in four
  static task test_ready();
    int packets;
    packets = 8;
    setup();
    set_credit_random(25, 27);
    feedback = 1'b1;
    drop_pct = 20;
    set_ready(READY_DROPS);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 700, 8, 30);
    mac_on = '{default: 1'b1};
    wait_drain();

    // One VC a port with xb_ready in three cycles of four, then in every
    // other cycle. The sampling checks that every ready cycle takes a flit
    // while the VC holds one.
    for (int period = 4; period >= 2; period -= 2) begin
      ready_period = period;
      set_ready(READY_PATTERN);
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < packets; k++)
          void'(push_packet(p, used_vc(p % (2 * vcs_per_phase)), 16, -1, 0));
      wait_drain();
    end

    set_ready(READY_RANDOM);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 300, 8, 30);
    wait_drain();

    // long backlogs on every VC with xb_ready high in a quarter, then in
    // three quarters, of the cycles
    for (int k = 0; k < 2; k++) begin
      ready_pct = (k == 0) ? 25 : 75;
      for (int p = 0; p < port_count; p++)
        fill_random(p, 300, 8, 20);
      wait_drain();
    end
    ready_pct = 50;
    final_checks();
  endtask

  // A VC refused for a number of cycles in a row, then a few flits of
  // another VC that the crossbar takes. Once they are gone the refused VC is
  // the only one with flits, and from the third cycle after the offer moved
  // every cycle with xb_ready high takes or offers a flit.
  static task test_give_way();
    int refused;
    int other;
    setup();
    credit_quiet();
    mac_on = '{default: 1'b1};
    refused = used_vc(1);
    other = used_vc(vcs_per_phase);
    for (int p = 0; p < port_count; p++)
      refuse_vc[p] = {1'b0, 2'(refused % 4)};
    for (int round = 0; round < 8; round++) begin
      set_ready(READY_REFUSE);
      for (int p = 0; p < port_count; p++) begin
        void'(push_packet(p, refused, 4, 1, 0));
        foreach (tx_queue[p][refused][k])
          if (tx_queue[p][refused][k][HEAD_BIT])
            tx_queue[p][refused][k][109:95] = point_not_own();
      end
      tick((round % 2 == 0) ? 30 : $urandom_range(12, 2));
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k <= round % 4; k++)
          void'(push_packet(p, other, 1, 2, 100));
      tick(40);
      set_ready(READY_HIGH);
      wait_drain();
    end

    // partners on one output VC with xb_ready high in 30% of the cycles, so
    // that VCs are refused many times in a row
    partner_traffic(3, 30);
    final_checks();
  endtask

  // Every VC onto the same two output ports, so that partners meet on each
  // output VC while the crossbar refuses at random. Packets toward both
  // ports are cut, so partners can leave a packet open on the output VC that
  // the other one's next head needs (R2-7).
  static task partner_traffic(int rounds, int pct);
    logic [7:0] dest;
    logic [14:0] inter;
    int v;
    bit minimal;
    dest = dest_pool[0];
    foreach (dest_pool[i])
      if (table_model[0][dest_pool[i]][33] && table_model[0][dest_pool[i]][32:18] != own_point(cfg_own))
        dest = dest_pool[i];
    inter = point_not_own();
    ready_pct = pct;
    drop_pct = 30;
    for (int round = 0; round < rounds; round++) begin
      set_ready(round % 3 == 1 ? READY_DROPS : READY_RANDOM);
      for (int p = 0; p < port_count; p++) begin
        for (int k = 0; k < 40; k++) begin
          v = used_vc($urandom_range(2 * vcs_per_phase - 1));
          minimal = $urandom_range(1);
          if (push_packet(p, v, 8, minimal ? 2 : 1, 0, int'(dest)) > 1 && $urandom_range(99) < 15)
            void'(tx_queue[p][v].pop_back());
        end
        for (int i = 0; i < 2 * vcs_per_phase; i++)
          void'(push_packet(p, used_vc(i), 1, 2, 100, int'(dest)));
      end
      for (int p = 0; p < port_count; p++)
        for (int w = 0; w < vc_count; w++)
          foreach (tx_queue[p][w][k])
            if (tx_queue[p][w][k][HEAD_BIT] && tx_queue[p][w][k][111:110] == 2'd1)
              tx_queue[p][w][k][109:95] = inter;
      wait_drain();
    end
    ready_pct = 50;
  endtask

  // DR-1, DR-9 and packets of two VCs on one output VC
  static task test_blocking();
    int deadline;
    int first;
    int second;
    int third;
    logic [7:0] dest;
    logic [14:0] inter;
    bit busy;
    setup();
    credit_quiet();

    // 32 single-flit packets on one VC behind xb_ready low for 40 cycles
    set_ready(READY_LOW);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 32; k++)
        void'(push_packet(p, used_vc(p % (2 * vcs_per_phase)), 1, -1, 100));
    mac_on = '{default: 1'b1};
    tick(40);
    for (int p = 0; p < port_count; p++)
      if (tx_queue[p][used_vc(p % (2 * vcs_per_phase))].size() != 0)
        fail($sformatf("port %0d: 32 packets not sent while xb_ready was low", p));
    set_ready(READY_HIGH);
    wait_drain();

    // phase-0 output VC refused while phase-1 traffic flows
    first = used_vc(1);
    second = used_vc(vcs_per_phase);
    third = used_vc(2 * vcs_per_phase - 1);
    for (int p = 0; p < port_count; p++) begin
      refuse_vc[p] = {1'b0, 2'(first % 4)};
      for (int k = 0; k < 4; k++)
        void'(push_packet(p, first, 6, 1, 0));
      for (int k = 0; k < 20; k++) begin
        void'(push_packet(p, second, 6, 2, 20));
        void'(push_packet(p, third, 6, 3, 20));
      end
    end
    // state 1 with the intermediate at this switch would leave in phase 1
    for (int p = 0; p < port_count; p++)
      foreach (tx_queue[p][first][k])
        if (tx_queue[p][first][k][HEAD_BIT])
          tx_queue[p][first][k][109:95] = point_not_own();
    set_ready(READY_REFUSE);
    deadline = cycle + 900;
    do begin
      tick();
      busy = 1'b0;
      for (int p = 0; p < port_count; p++)
        if (tx_queue[p][second].size() > 0 || tx_queue[p][third].size() > 0 ||
            expect_queue[p][second].size() > 0 || expect_queue[p][third].size() > 0)
          busy = 1'b1;
    end while (busy && cycle < deadline);
    if (busy)
      fail("phase-1 traffic held behind a refused phase-0 output VC");
    for (int p = 0; p < port_count; p++)
      if (expect_queue[p][first].size() == 0)
        fail($sformatf("port %0d: refused phase-0 flits were taken", p));
    set_ready(READY_HIGH);
    wait_drain();

    // two input VCs of one index on one output VC, some packets cut by a
    // head before their tail, for every index
    set_ready(READY_RANDOM);
    dest = dest_pool[0];
    foreach (dest_pool[i])
      if (table_model[0][dest_pool[i]][33] && table_model[0][dest_pool[i]][32:18] != own_point(cfg_own))
        dest = dest_pool[i];
    inter = point_not_own();
    for (int pair = 0; pair < vcs_per_phase; pair += 2) begin
      first = used_vc(pair + vcs_per_phase * (pair / 2 % 2));
      second = used_vc(pair + vcs_per_phase * (1 - pair / 2 % 2));
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < 10; k++) begin
          if (push_packet(p, first, 8, 2, 0, int'(dest)) > 1 && k % 2 == 0 && k < 9)
            void'(tx_queue[p][first].pop_back());
          void'(push_packet(p, second, 8, 3, 0, int'(dest)));
          void'(push_packet(p, used_vc(pair + 1), 8, 1, 0));
          void'(push_packet(p, used_vc(vcs_per_phase + pair + 1), 8, 1, 0));
        end
      for (int p = 0; p < port_count; p++)
        for (int v = 0; v < vc_count; v++)
          foreach (tx_queue[p][v][k])
            if (tx_queue[p][v][k][HEAD_BIT] && tx_queue[p][v][k][111:110] == 2'd1)
              tx_queue[p][v][k][109:95] = inter;
      wait_drain();
    end

    partner_traffic(6, 50);
    final_checks();
  endtask

  // table writes and reads over AHB while single-flit heads arrive every cycle
  static task test_table_load();
    logic [7:0] target;
    logic [33:0] word;
    int last_gap;
    int done;
    int reader;
    setup(8'hFF, 12);
    target = fresh_dest();
    add_table_write(target, random_table_word());
    bus_run();
    set_credit_random(20, 22);
    feedback = 1'b1;
    set_ready(READY_HIGH);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 1400; k++)
        void'(push_packet(p, used_vc($urandom_range(2 * vcs_per_phase - 1)), 1, -1, 100,
                          ($urandom_range(99) < 40) ? int'(target) : -1));
    mac_on = '{default: 1'b1};
    tick(60);

    // write, each port at its own gap
    last_gap = 0;
    for (int p = 0; p < port_count; p++) begin
      mac_gap[p] = cycle + 40 + 3 * p;
      last_gap = mac_gap[p];
    end
    word = random_table_word();
    while (word == table_model[0][target])
      word = random_table_word();
    add_table_write(target, word);
    bus_run();
    if (bus_done[0].done != bus_done[0].accepted + 1)
      fail($sformatf("TABLE_LO write took %0d wait states", bus_done[0].done - bus_done[0].accepted - 1));
    done = bus_done[1].done;
    note($sformatf("table write done in cycle %0d, last gap in cycle %0d", done, last_gap));
    if (done <= last_gap || done > last_gap + 12)
      fail($sformatf("table write done in cycle %0d, the last port's gap was in cycle %0d", done, last_gap));
    for (int p = 0; p < port_count; p++)
      if (table_switch[p] != mac_gap[p])
        fail($sformatf("bench: port %0d had a gap in cycle %0d before its planned gap", p, table_switch[p]));

    // read, at the gap of the port read
    reader = $urandom_range(PORTS - 1);
    write32(ADDR_TABLE_PORT, 32'(reader));
    mac_gap[reader] = cycle + 30;
    bus_add(13'(13'h1000 + 8 * target), 1'b0, '0, 1'b0, '0);
    bus_list[0].check_table = 1'b1;
    bus_run();
    note($sformatf("table read done in cycle %0d, gap in cycle %0d", bus_done[0].done, mac_gap[reader]));
    if (bus_done[0].done <= mac_gap[reader] || bus_done[0].done > mac_gap[reader] + 12)
      fail($sformatf("table read done in cycle %0d, the port's gap was in cycle %0d", bus_done[0].done,
                     mac_gap[reader]));

    // write with one common gap
    for (int p = 0; p < port_count; p++)
      mac_gap[p] = cycle + 35;
    last_gap = mac_gap[0];
    add_table_write(target, random_table_word());
    bus_run();
    if (bus_done[1].done <= last_gap || bus_done[1].done > last_gap + 12)
      fail($sformatf("table write done in cycle %0d, the gap was in cycle %0d", bus_done[1].done, last_gap));
    wait_drain();
    final_checks();
  endtask

  static function void clear_links();
    for (int p = 0; p < port_count; p++)
      for (int v = 0; v < vc_count; v++)
        tx_queue[p][v].delete();
  endfunction

  // The first credit may fall on a VC with nothing queued, so the first flit
  // is timed from the first credit on its own VC.
  static function void check_first_flit(int p);
    int vc;
    int vc_credit;
    vc = first_flit_vc[p];
    vc_credit = -1;
    if (vc >= 0)
      vc_credit = first_vc_credit[p][vc];
    if (first_credit[p] != link_rose[p] + 1 || first_flit[p] < 0 || first_flit[p] != vc_credit + 1)
      fail({$sformatf("port %0d: link up in cycle %0d, first credit in cycle %0d", p, link_rose[p], first_credit[p]),
            $sformatf(", first credit on vc %0d in cycle %0d, first flit in cycle %0d", vc, vc_credit, first_flit[p])});
  endfunction

  // resets from a random start, in mid-traffic, with accesses right after
  static task test_reset();
    int released;
    int start;
    int victim;
    logic [31:0] value;
    logic [31:0] seen;
    logic [7:0] dest;
    logic [33:0] word;
    bit matched;

    // random start
    mac_junk = '{default: 1'b1};
    credit_mode = CREDIT_JUNK;
    set_ready(READY_RANDOM);
    bus_junk = 1'b1;
    for (int k = 0; k < 6; k++) begin
      reset_in = 1'($urandom);
      tick();
    end
    reset_in = 1'b0;
    reset_model();
    tick(RESET_CYCLES);
    reset_in = 1'b1;
    bus_junk = 1'b0;
    mac_junk = '{default: 1'b0};
    credit_mode = CREDIT_QUIET;
    tick(40);
    if (rx_link_up != 0 || xb_link_up != 0)
      fail("a link is up before its port is enabled");
    configure_topology(16);
    enable_ports(8'hFF);
    wait_credits(8'hFF);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 150, 6, 30);
    mac_on = '{default: 1'b1};
    wait_drain();
    for (int p = 0; p < port_count; p++)
      check_model(port_reg(p, 8));
    check_model(ADDR_TRACKER);

    // reset in mid-packet with credits at the MAC, then an access in each
    // of the first four cycles
    for (int k = 0; k < 4; k++) begin
      if (k > 0) begin
        restore_topology();
        enable_ports(8'hFF);
      end
      set_ready(READY_RANDOM);
      for (int p = 0; p < port_count; p++)
        fill_random(p, 300, 8, 10);
      tick(50 + k);

      // a write while rst_n is low has no effect
      start = cycle;
      reset_in = 1'b0;
      reset_model();
      bus_add(ADDR_OWN, 1'b1, 32'h0001_0203, 1'b0, '0);
      bus_run();
      tick(RESET_CYCLES - (cycle - start));
      reset_in = 1'b1;
      released = cycle;
      tick(k);
      value = $urandom;
      dest = dest_pool[k];
      word = {1'b1, 33'({$urandom, $urandom})};
      bus_add(ADDR_BIAS, 1'b1, value, 1'b0, '0);
      add_table_write(dest, word);
      bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, value & 32'hFFFF);
      bus_add(13'(13'h1000 + 8 * dest), 1'b0, '0, 1'b1, word[31:0]);
      bus_add(13'(13'h1004 + 8 * dest), 1'b0, '0, 1'b1, {30'b0, word[33:32]});
      bus_add(ADDR_WEIGHT, 1'b0, '0, 1'b1, 32'h0101);
      bus_add(ADDR_OWN, 1'b0, '0, 1'b1, 32'h0);
      bus_add(ADDR_ID, 1'b0, '0, 1'b1, ID_VALUE);
      bus_run();
      if (bus_done[0].accepted != released + k)
        fail($sformatf("address phase in cycle %0d, %0d after the reset, planned %0d", bus_done[0].accepted,
                       bus_done[0].accepted - released, k));
      note($sformatf("first access %0d cycles after reset done in cycle %0d", k, bus_done[0].done - released));
      clear_links();
    end

    // mid-packet reset: leftover body flits are dropped and their credits
    // come back, and the MAC sends as soon as it holds a credit
    configure_topology(16);
    enable_ports(8'hFF);
    wait_credits(8'hFF);
    set_ready(READY_RANDOM);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 300, 12, 0);
    tick(90);
    reset_in = 1'b0;
    reset_model();
    tick(RESET_CYCLES);
    reset_in = 1'b1;
    tick(3);
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 3; k++)
        tx_queue[p][used_vc(p % (2 * vcs_per_phase))].push_front({2'b00, 42'($urandom), payload(p, 9)});
      tx_queue[p][used_vc(p % (2 * vcs_per_phase))].push_front({2'b10, 42'($urandom), payload(p, 9)});
    end
    configure_topology(16);
    enable_ports(8'hFF);
    tick(20);
    for (int p = 0; p < port_count; p++)
      check_first_flit(p);
    wait_drain();
    wait_credits_full(8'hFF);
    for (int p = 0; p < port_count; p++) begin
      if (drops_model[p] < 3)
        fail($sformatf("bench: port %0d dropped only %0d flits", p, drops_model[p]));
      write32(port_reg(p, 8), $urandom);
      check_model(port_reg(p, 8));
    end
    check_credits_full(8'hFF);

    // every credit of a VC usable after the drops
    set_ready(READY_LOW);
    for (int p = 0; p < port_count; p++) begin
      accepted[p][0] = 0;
      accepted[p][1] = 0;
      for (int i = 0; i < 2 * vcs_per_phase; i++)
        for (int k = 0; k < flits_per_vc; k++)
          void'(push_packet(p, used_vc(i), 1, 2, 100));
    end
    tick(300);
    for (int p = 0; p < port_count; p++)
      if (accepted[p][0] != 128 || accepted[p][1] != 128)
        fail($sformatf("port %0d stored %0d and %0d flits after drops", p, accepted[p][0], accepted[p][1]));

    // a MAC that sends without a credit to a full VC loses the flit, and
    // the port returns a credit for it
    for (int p = 0; p < port_count; p++) begin
      void'(push_packet(p, used_vc(p % (2 * vcs_per_phase)), 1, 2, 100));
      credit[p][used_vc(p % (2 * vcs_per_phase))]++;
      borrowed[p][used_vc(p % (2 * vcs_per_phase))]++;
    end
    tick(30);
    for (int p = 0; p < port_count; p++)
      check_model(port_reg(p, 8));
    set_ready(READY_HIGH);
    wait_drain();

    // one port disabled in mid-traffic while the others go on
    victim = $urandom_range(PORTS - 1);
    set_ready(READY_DROPS);
    drop_pct = 10;
    set_credit_random(20, 22);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 400, 8, 10);
    tick(80);
    write32(port_reg(victim, 0), 32'd0);
    tick(20);
    if (rx_link_up[victim] || xb_link_up[victim])
      fail($sformatf("port %0d links up after CTRL.enable was cleared", victim));
    if (rx_link_up != (8'hFF & ~(8'd1 << victim)))
      fail("another port's link fell");
    // heads sent in the last cycles before the link fell may be lost
    read32(port_reg(victim, 4), seen);
    if (seen != lfsr[victim]) begin
      matched = 1'b0;
      for (int k = 0; k < 4; k++)
        if (lfsr_cycle[victim][k] >= link_fell[victim] - 4 && seen == lfsr_before[victim][k])
          matched = 1'b1;
      if (!matched)
        fail($sformatf("SEED reads %08h after CTRL.enable was cleared, model %08h", seen, lfsr[victim]));
      note("a head sent as the link fell was not received");
    end
    lfsr[victim] = seen;
    read32(port_reg(victim, 8), seen);
    note($sformatf("DROPS reads %0d after CTRL.enable was cleared, model %0d", seen, drops_model[victim]));
    drops_model[victim] = int'(seen);
    write32(port_reg(victim, 0), 32'd1);
    tick(20);
    check_first_flit(victim);
    wait_drain();

    // Every port disabled while packets are taken in part, then enabled
    // again. Each VC in turn then sends alone to output 0 in phase 0, and
    // must not wait on a packet that its partner left open before.
    credit_quiet();
    for (int round = 0; round < 3; round++) begin
      set_ready(READY_RANDOM);
      for (int p = 0; p < port_count; p++)
        fill_random(p, 200, 8, 0);
      tick(40 + 7 * round);
      for (int p = 0; p < port_count; p++)
        bus_add(port_reg(p, 0), 1'b1, 32'd0, 1'b0, '0);
      bus_run();
      tick(4);
      clear_links();
      for (int p = 0; p < port_count; p++)
        drops_model[p] = 0;
      restore_topology();
      bus_add(ADDR_OWN, 1'b1, topology[0] | 32'h1, 1'b0, '0);
      bus_add(ADDR_BASE, 1'b1, topology[2] & ~32'h3F, 1'b0, '0);
      bus_run();
      set_ready(READY_HIGH);
      enable_ports(8'hFF);
      wait_credits_full(8'hFF);
      for (int v = 0; v < vc_count; v++)
        if ((v % 4) < vcs_per_phase) begin
          for (int p = 0; p < port_count; p++) begin
            void'(push_packet(p, v, 3, 1, 0));
            foreach (tx_queue[p][v][k])
              if (tx_queue[p][v][k][HEAD_BIT])
                tx_queue[p][v][k][109:95] = {5'd0, own_point(cfg_own)[9:0]};
          end
          wait_drain();
        end
    end
    restore_topology();
    final_checks();
  endtask

  // the tracker against a model of every input of the switch
  static task test_tracker();
    logic [7:0] probe;
    logic [33:0] word;
    int o;
    setup(8'hFF, 16, 2, 6);
    set_credit_random(35, 35);
    feedback = 1'b1;
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 5; round++) begin
      link_target = '1;
      for (int k = 0; k < vc_count; k++)
        link_target[$urandom_range(OUTPUTS - 1)] = 1'b0;
      for (int p = 0; p < port_count; p++)
        fill_random(p, 120, 4, 50);
      tick(140);
    end
    link_target = '1;
    wait_drain();

    // clean counters, then one counter through saturation and underflow
    credit_quiet();
    link_target = '0;
    tick(3);
    link_target = '1;
    tick(3);
    probe = fresh_dest();
    word = table_word(point_not_own(), 1'b1);
    add_table_write(probe, word);
    bus_add(ADDR_WEIGHT, 1'b1, 32'h0101, 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b1, 32'd1, 1'b0, '0);
    bus_run();
    o = int'(table_port(cfg_own, word));
    note($sformatf("probe output %0d", o));

    plan_events(o, 1, 260, 0);
    plan_events(o, 1, 0, 0, 1);
    plan_events(o, 1, 0, 248);
    probe_heads(probe);
    plan_events(o, 1, 0, 7);
    plan_events(o, 1, 0, 0, 1);
    probe_heads(probe);
    check32(ADDR_TRACKER, 32'd0);
    plan_events(o, 1, 0, 1);
    check32(ADDR_TRACKER, 32'd1);
    write32(ADDR_TRACKER, 32'd1);
    check32(ADDR_TRACKER, 32'd0);
    plan_events(o, 1, 16, 0);
    plan_events(o, 0, 9, 0);
    probe_heads(probe);

    // a link that is down holds both counters at 0
    link_target[o] = 1'b0;
    plan_events(o, 1, 30, 3);
    plan_events(o, 0, 30, 3);
    probe_heads(probe);
    link_target[o] = 1'b1;
    plan_events(o, 1, 8, 0);
    probe_heads(probe);
    plan_events(o, 1, 0, 9);
    check32(ADDR_TRACKER, 32'd1);
    write32(ADDR_TRACKER, 32'd1);
    final_checks();
  endtask

  // new heads to one destination, no claim in force
  static task probe_heads(logic [7:0] dest);
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < port_count; p++)
        tx_queue[p][used_vc(k % (2 * vcs_per_phase))].push_back(
            make_head(dest, 6'($urandom), 2'd0, random_point(), 1, payload(p, k)));
      tick(17);
    end
  endtask

  // register map, responses and ports held down until enabled
  static task test_registers();
    logic [31:0] value;
    logic [7:0] dest;
    logic [33:0] word;
    logic [12:0] unmapped [10];
    reset_dut();

    // nothing accepted before configuration
    mac_junk = '{default: 1'b1};
    check32(ADDR_ID, ID_VALUE);
    check32(ADDR_TABLE_PORT, 32'd0);
    check32(ADDR_TRACKER, 32'd0);
    check32(ADDR_BUSY, 32'd0);
    check32(ADDR_OWN, 32'd0);
    check32(ADDR_SIZE, 32'd0);
    check32(ADDR_BASE, 32'd0);
    check32(ADDR_WEIGHT, 32'h0101);
    check32(ADDR_BIAS, 32'd0);
    for (int p = 0; p < port_count; p++) begin
      check32(port_reg(p, 0), 32'd0);
      check32(port_reg(p, 4), 32'd1);
      check32(port_reg(p, 8), 32'd0);
    end

    // writable bits
    bus_add(ADDR_OWN, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_OWN, 1'b0, '0, 1'b1, 32'h001F_1F1F);
    bus_add(ADDR_SIZE, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_SIZE, 1'b0, '0, 1'b1, 32'h003F_3F3F);
    bus_add(ADDR_BASE, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_BASE, 1'b0, '0, 1'b1, 32'h003F_3F3F);
    bus_add(ADDR_WEIGHT, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_WEIGHT, 1'b0, '0, 1'b1, 32'h0000_0F0F);
    bus_add(ADDR_BIAS, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, 32'h0000_FFFF);
    bus_add(ADDR_TABLE_PORT, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_TABLE_PORT, 1'b0, '0, 1'b1, 32'd7);
    bus_add(ADDR_TRACKER, 1'b1, '1, 1'b0, '0);
    bus_add(ADDR_TRACKER, 1'b0, '0, 1'b1, 32'd0);
    bus_run();
    for (int p = 0; p < port_count; p++) begin
      value = $urandom;
      bus_add(port_reg(p, 4), 1'b1, value, 1'b0, '0);
      bus_add(port_reg(p, 4), 1'b0, '0, 1'b1, value == 0 ? 32'd1 : value);
    end
    bus_add(port_reg(3, 4), 1'b1, 32'd0, 1'b0, '0);
    bus_add(port_reg(3, 4), 1'b0, '0, 1'b1, 32'd1);
    bus_run();

    // pipelined write and read of one register
    bus_add(ADDR_BIAS, 1'b1, 32'h1234, 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, 32'h1234);
    bus_add(ADDR_BIAS, 1'b1, 32'h8765, 1'b0, '0);
    bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, 32'h8765);
    bus_add(port_reg(5, 4), 1'b1, 32'h5555_AAAA, 1'b0, '0);
    bus_add(port_reg(5, 4), 1'b0, '0, 1'b1, 32'h5555_AAAA);
    bus_run();

    // ERROR responses leave every register as it was
    unmapped = '{13'h010, 13'h03C, 13'h054, 13'h07C, 13'h08C, 13'h0FC, 13'h100, 13'h800, 13'h1800, 13'h1FFC};
    foreach (unmapped[i]) begin
      bus_add(unmapped[i], 1'b1, '1, 1'b0, '0, 3'd2, 1'b1);
      bus_add(unmapped[i], 1'b0, '0, 1'b0, '0, 3'd2, 1'b1);
    end
    bus_add(ADDR_BIAS, 1'b1, 32'h1, 1'b0, '0, 3'd0, 1'b1);
    bus_add(ADDR_BIAS, 1'b1, 32'h2, 1'b0, '0, 3'd1, 1'b1);
    bus_add(ADDR_BIAS, 1'b1, 32'h3, 1'b0, '0, 3'd3, 1'b1);
    bus_add(ADDR_BIAS + 13'd1, 1'b1, 32'h4, 1'b0, '0, 3'd2, 1'b1);
    bus_add(ADDR_BIAS + 13'd2, 1'b1, 32'h5, 1'b0, '0, 3'd2, 1'b1);
    bus_add(ADDR_BIAS + 13'd2, 1'b1, 32'h6, 1'b0, '0, 3'd1, 1'b1);
    bus_add(ADDR_ID, 1'b0, '0, 1'b0, '0, 3'd0, 1'b1);
    bus_add(13'h1001, 1'b0, '0, 1'b0, '0, 3'd2, 1'b1);
    bus_add(ADDR_BIAS, 1'b1, 32'h7, 1'b0, '0, 3'd2, 1'b0, HTRANS_IDLE);
    bus_add(ADDR_BIAS, 1'b1, 32'h8, 1'b0, '0, 3'd2, 1'b0, HTRANS_BUSY);
    bus_add(ADDR_BIAS, 1'b1, 32'h9, 1'b0, '0, 3'd2, 1'b0, HTRANS_NONSEQ, 1'b0);
    bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, 32'h8765);
    bus_add(ADDR_ID, 1'b0, '0, 1'b1, ID_VALUE);
    bus_run();

    // writes to read-only registers
    bus_add(ADDR_ID, 1'b1, '0, 1'b0, '0);
    bus_add(ADDR_BUSY, 1'b1, '1, 1'b0, '0);
    for (int p = 0; p < port_count; p++)
      bus_add(port_reg(p, 8), 1'b1, $urandom, 1'b0, '0);
    bus_add(ADDR_ID, 1'b0, '0, 1'b1, ID_VALUE);
    bus_add(ADDR_BUSY, 1'b0, '0, 1'b1, 32'd0);
    for (int p = 0; p < port_count; p++)
      bus_add(port_reg(p, 8), 1'b0, '0, 1'b1, 32'd0);
    bus_run();

    // transfers to another slave, with its wait states, between own ones
    for (int k = 0; k < 20; k++) begin
      value = $urandom;
      bus_add(13'(value) & 13'h1FFC, value[31], $urandom, 1'b0, '0, 3'd2, 1'b0, HTRANS_NONSEQ, 1'b0);
      case (k % 5)
        0: begin
          bus_add(ADDR_BIAS, 1'b1, value, 1'b0, '0);
          bus_add(ADDR_BIAS, 1'b0, '0, 1'b1, value & 32'hFFFF);
        end
        1: bus_add(ADDR_ID, 1'b0, '0, 1'b1, ID_VALUE);
        2: begin
          bus_add(ADDR_TABLE_PORT, 1'b1, value, 1'b0, '0);
          bus_add(ADDR_TABLE_PORT, 1'b0, '0, 1'b1, value & 32'd7);
        end
        3: bus_add(ADDR_BIAS + 13'd2, 1'b1, value, 1'b0, '0, 3'd2, 1'b1);
        default: bus_add(port_reg(k % 8, 0), 1'b0, '0, 1'b1, 32'd0);
      endcase
    end
    bus_run();

    // table window: the low half is held until the high half
    dest = 8'($urandom);
    word = {2'b11, $urandom};
    add_table_write(dest, word);
    bus_run();
    bus_add(13'(13'h1000 + 8 * dest), 1'b1, ~word[31:0], 1'b0, '0);
    for (int p = 0; p < port_count; p++) begin
      bus_add(ADDR_TABLE_PORT, 1'b1, 32'(p), 1'b0, '0);
      bus_add(13'(13'h1000 + 8 * dest), 1'b0, '0, 1'b1, word[31:0]);
      bus_add(13'(13'h1004 + 8 * dest), 1'b0, '0, 1'b1, 32'd3);
    end
    bus_add(13'(13'h1004 + 8 * dest), 1'b1, 32'hFFFF_FFFE, 1'b0, '0);
    bus_add(13'(13'h1000 + 8 * dest), 1'b0, '0, 1'b1, ~word[31:0]);
    bus_add(13'(13'h1004 + 8 * dest), 1'b0, '0, 1'b1, 32'd2);
    bus_run();
    if (rx_link_up != 0 || xb_link_up != 0 || xb_valid != 0 || rx_credit_valid != 0)
      fail("a disabled port is active");
    mac_junk = '{default: 1'b0};
    tick(3);
    for (int p = 0; p < port_count; p++)
      check32(port_reg(p, 8), 32'd0);

    // ports come up one by one after configuration
    configure_topology(16);
    for (int p = 0; p < port_count; p++) begin
      enable_ports(8'(1 << p));
      check32(port_reg(p, 0), 32'd1);
      tick(6);
      if (rx_link_up != 8'((2 << p) - 1) || xb_link_up != 8'((2 << p) - 1))
        fail($sformatf("links %02h %02h after enabling port %0d", rx_link_up, xb_link_up, p));
    end
    wait_credits(8'hFF);
    for (int p = 0; p < port_count; p++)
      fill_random(p, 100, 4, 30);
    mac_on = '{default: 1'b1};
    wait_drain();

    // body and tail flits on VCs without an open packet are dropped
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 6; k++)
        tx_queue[p][used_vc($urandom_range(2 * vcs_per_phase - 1))].push_back(
            {k % 2 == 1, 1'b0, 42'({$urandom, $urandom}), payload(p, 7)});
    wait_drain();
    for (int p = 0; p < port_count; p++) begin
      if (drops_model[p] != 6)
        fail($sformatf("bench: port %0d dropped %0d flits, planned 6", p, drops_model[p]));
      check_model(port_reg(p, 8));
    end
    final_checks();
  endtask

  // a valid table entry of another switch
  static function logic [7:0] far_dest();
    logic [7:0] dest;
    dest = dest_pool[0];
    foreach (dest_pool[i])
      if (table_model[0][dest_pool[i]][33] && table_model[0][dest_pool[i]][32:18] != own_point(cfg_own))
        dest = dest_pool[i];
    return dest;
  endfunction

  // a packet of two flits or more without its tail, so that the next head
  // on its VC cuts it
  static function void push_cut(int p, int v, int state, logic [7:0] dest, int max_flits = 6);
    while (push_packet(p, v, max_flits, state, 0, int'(dest)) == 1)
      void'(tx_queue[p][v].pop_back());
    void'(tx_queue[p][v].pop_back());
  endfunction

  static function void set_inter(int p, int v, logic [14:0] inter);
    foreach (tx_queue[p][v][k])
      if (tx_queue[p][v][k][HEAD_BIT] && tx_queue[p][v][k][111:110] == 2'd1)
        tx_queue[p][v][k][109:95] = inter;
  endfunction

  // Partner VCs {0, i} and {1, i} each leave a packet cut on the output VC
  // that the other's next head needs (R2-7): one toward the minimal port in
  // phase 1, the other toward an intermediate in phase 0. Each lock ends
  // once its VC's next head is stored, so both next heads leave.
  static task test_cut_lock();
    logic [7:0] dest;
    logic [14:0] inter;
    int first;
    int second;
    setup();
    credit_quiet();
    dest = far_dest();
    inter = point_not_own();
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 4; round++) begin
      set_ready((round < 2) ? READY_HIGH : READY_RANDOM);
      for (int i = 0; i < vcs_per_phase; i++) begin
        first = used_vc((round % 2 == 0) ? i : vcs_per_phase + i);
        second = used_vc((round % 2 == 0) ? vcs_per_phase + i : i);
        for (int p = 0; p < port_count; p++) begin
          push_cut(p, first, 2, dest);
          push_cut(p, second, 1, dest);
          set_inter(p, second, inter);
        end
        tick(40);
        for (int p = 0; p < port_count; p++) begin
          void'(push_packet(p, first, 6, 1, 0, int'(dest)));
          void'(push_packet(p, second, 6, 2, 0, int'(dest)));
          set_inter(p, first, inter);
        end
        wait_drain();
        if (stuck) begin
          fail($sformatf("partner vcs %0d and %0d stopped for good after cutting packets on each other's output VC",
                         first, second), 1'b1);
          break;
        end
      end
      if (stuck)
        break;
    end
    final_checks();
  endtask

  // A partner's open packet holds the route of a head that stands behind a
  // tail refused eight times or more, while other VCs hold flits (Design
  // review, harness seed 370). Once the offer moves and the refused VC is
  // read again from its tail, the tail may be offered although the head
  // behind it waits.
  static task test_rewind();
    logic [7:0] dest;
    logic [14:0] inter;
    int index;
    int holder;
    int refused;
    int other;
    int flits;
    setup();
    credit_quiet();
    dest = far_dest();
    inter = point_not_own();
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 24; round++) begin
      index = round % vcs_per_phase;
      holder = used_vc(index);
      refused = used_vc(vcs_per_phase + index);
      set_ready(READY_HIGH);
      for (int p = 0; p < port_count; p++) begin
        push_cut(p, holder, 1, dest);
        set_inter(p, holder, inter);
      end
      tick(25);

      // tail toward the minimal port, single-flit packets, then a head on the held route
      for (int p = 0; p < port_count; p++) begin
        flits = 1;
        while (flits == 1)
          flits = push_packet(p, refused, 6, 2, 0, int'(dest));
        target_serial[p] = tx_queue[p][refused][$][31:0];
        target_refusals[p] = GIVE_WAY_REFUSALS + round % 5;
        for (int k = 0; k < round % 4; k++)
          void'(push_packet(p, refused, 1, 2, 100, int'(dest)));
        void'(push_packet(p, refused, 4, 1, 0, int'(dest)));
        set_inter(p, refused, inter);
      end
      set_ready(READY_TARGET);
      tick(6 + round % 7);
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < 3 + round % 3; k++) begin
          other = used_vc((k % 2 == 0) ? (index + 1) % vcs_per_phase : vcs_per_phase + (index + 1) % vcs_per_phase);
          void'(push_packet(p, other, 1, 2, 100, int'(dest)));
        end
      tick(60);

      // the holder's tail
      for (int p = 0; p < port_count; p++)
        tx_queue[p][holder].push_back({2'b10, 42'({$urandom, $urandom}), payload(p, holder)});
      wait_drain();
    end
    final_checks();
  endtask

  // Random packets of every VC onto a few outputs in both phases, some of
  // them cut, with one output VC at a time refused for 5 to 40 cycles and
  // xb_ready random otherwise.
  static task test_conflict();
    logic [7:0] dests [$];
    logic [14:0] inters [2];
    logic [5:0] port;
    int v;
    int state;
    int start;
    bit known;
    setup();
    credit_quiet();
    foreach (dest_pool[i])
      if (table_model[0][dest_pool[i]][33] && table_model[0][dest_pool[i]][32:18] != own_point(cfg_own) &&
          dests.size() < 2)
        dests.push_back(dest_pool[i]);
    if (dests.size() == 0)
      dests.push_back(far_dest());
    inters[0] = point_not_own();
    inters[1] = point_not_own();
    foreach (dests[i]) begin
      port = table_port(cfg_own, table_model[0][dests[i]]);
      known = 1'b0;
      foreach (conflict_ports[k])
        known |= conflict_ports[k] == port;
      if (!known)
        conflict_ports.push_back(port);
    end
    foreach (inters[i]) begin
      port = port_toward(cfg_own, cfg_base, inters[i]);
      known = 1'b0;
      foreach (conflict_ports[k])
        known |= conflict_ports[k] == port;
      if (!known)
        conflict_ports.push_back(port);
    end
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 4; round++) begin
      window_pct = $urandom_range(90, 30);
      window_max = $urandom_range(40, 10);
      set_ready(READY_WINDOW);
      for (int p = 0; p < port_count; p++) begin
        mac_rate[p] = $urandom_range(100, 40);
        for (int k = 0; k < 50; k++) begin
          v = used_vc($urandom_range(2 * vcs_per_phase - 1));
          state = $urandom_range(2, 1);
          start = tx_queue[p][v].size();
          if (push_packet(p, v, 8, state, 30, int'(dests[$urandom_range(dests.size() - 1)])) > 1 &&
              $urandom_range(99) < 15)
            void'(tx_queue[p][v].pop_back());
          if (state == 1)
            tx_queue[p][v][start][109:95] = inters[$urandom_range(1)];
        end
        for (int i = 0; i < 2 * vcs_per_phase; i++)
          void'(push_packet(p, used_vc(i), 1, 2, 100, int'(dests[0])));
      end
      wait_drain();
    end
    mac_rate = '{default: 100};
    final_checks();
  endtask

  // Sizes 4 x 4 x 4 with this switch at (1, 2, 1), and three far entries
  // that leave on ports 8, 9 and 10 in x.
  static task directed_setup(logic [7:0] ports);
    logic [4:0] far_x [3];
    reset_dut();
    tick(2);
    topology = '{32'h0001_0201, 32'h0004_0404, 32'h000E_0B08, 32'h0000_0101, 32'h0};
    restore_topology();
    far_x = '{5'd0, 5'd2, 5'd3};
    dest_pool.delete();
    for (int k = 0; k < 3; k++) begin
      directed_dest[k] = 8'(40 + 30 * k);
      dest_pool.push_back(directed_dest[k]);
      add_table_write(directed_dest[k], table_word({far_x[k], 5'd2, 5'd1}, 1'b1));
    end
    bus_run();
    enable_ports(ports);
    wait_credits(ports);
  endtask

  static function logic [127:0] body_flit(int p, int v, bit tail);
    return {tail, 1'b0, 42'({$urandom, $urandom}), payload(p, v)};
  endfunction

  static function logic [5:0] directed_port(int k);
    return table_port(cfg_own, table_model[0][directed_dest[k]]);
  endfunction

  // Port 0 alone. Eight packets on VCs 0 and 1 toward an intermediate one
  // hop away leave in phase 0, which the crossbar refuses for good, then
  // eight phase-1 packets on VC 4, which it takes.
  static task test_starvation();
    logic [14:0] inter;
    logic [127:0] flit;
    int v;
    int start;
    int deadline;
    int offers;
    int first_offer;
    directed_setup(8'h01);
    credit_quiet();
    inter = {5'd1, 5'd2, 5'd3};
    set_ready(READY_PHASE);
    mac_on[0] = 1'b1;

    start = cycle;
    for (int k = 0; k < 8; k++)
      for (int f = 0; f < 4; f++) begin
        v = k % 2;
        if (f == 0)
          flit = make_head(directed_dest[0], 6'd3, 2'd1, inter, 4, payload(0, v));
        else
          flit = body_flit(0, v, f == 3);
        tx_queue[0][v].push_back(flit);
        tick();
      end
    for (int k = 0; k < 8; k++)
      for (int f = 0; f < 2; f++) begin
        if (f == 0)
          flit = make_head(directed_dest[1], 6'd3, 2'd2, inter, 2, payload(0, 4));
        else
          flit = body_flit(0, 4, 1'b1);
        tx_queue[0][4].push_back(flit);
        tick();
      end

    offers = 0;
    first_offer = -1;
    deadline = cycle + 16 * OFFER_BOUND;
    while (expect_queue[0][4].size() > 0 && cycle < deadline) begin
      tick();
      if (xb_valid[0] && xb_vc[2:0] == 3'b100) begin
        offers++;
        if (first_offer < 0)
          first_offer = cycle;
      end
    end
    if (expect_queue[0][4].size() > 0)
      fail($sformatf("starvation: %0d of the 16 flits of vc 4 not taken by cycle %0d (%0d offers) while vcs 0 and 1 were refused in phase 0: a blocked VC must not hold back the others (Interface, Crossbar protocol)",
                     expect_queue[0][4].size(), cycle - start, offers));
    else
      note($sformatf("starvation: vc 4 first offered in cycle %0d, its last flit taken by cycle %0d", first_offer - start,
                     cycle - start));
    if (expect_queue[0][0].size() != 16 || expect_queue[0][1].size() != 16)
      fail("bench: phase-0 flits were taken while the crossbar refused phase 0");
    set_ready(READY_HIGH);
    wait_drain();
    final_checks();
  endtask

  // Partner VCs 0 and 4 each cut a packet toward the port that the other's
  // next head needs, one flit a cycle, with xb_ready high.
  static task test_partner_cut();
    logic [14:0] own;
    logic [127:0] flit;
    int vcs [2];
    int v;
    int start;
    int deadline;
    directed_setup(8'hFF);
    credit_quiet();
    own = own_point(cfg_own);
    vcs = '{0, 4};
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};

    start = cycle;
    for (int step = 0; step < 6; step++) begin
      for (int p = 0; p < port_count; p++) begin
        v = vcs[step % 2];
        case (step / 2)
          0: flit = make_head(directed_dest[step % 2], 6'd5, 2'd2, own, 3, payload(p, v));
          1: flit = body_flit(p, v, 1'b0);
          default: flit = make_head(directed_dest[1 - step % 2], 6'd5, 2'd2, own, 1, payload(p, v));
        endcase
        tx_queue[p][v].push_back(flit);
      end
      tick();
    end
    deadline = cycle + 100;
    while (!all_idle() && cycle < deadline)
      tick();
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 2; i++)
        if (expect_queue[p][vcs[i]].size() > 0)
          fail($sformatf("partner_cut: port %0d: the single-flit head of vc %0d to port %0d, on the rx_ pins in cycle %0d, not taken by cycle %0d, with xb_valid %b: each partner's lock ends once the oldest untaken flit of its VC is a stored head (Interface, Crossbar protocol)",
                         p, vcs[i], directed_port(1 - i), 4 + i, cycle - start, xb_valid[p]), 1'b1);
    wait_drain();
    final_checks();
  endtask

  // A packet to port P, which the crossbar refuses for good, on VC 0, and
  // from cycle 5 three single-flit heads on VC 5 to another port Q. After
  // eight refusals in a row the next offer is of VC 5.
  static task test_move_after_eight();
    logic [127:0] flit;
    logic [31:0] first_serial [PORTS];
    int run [PORTS];
    bit judged [PORTS];
    int start;
    int ready_from;
    directed_setup(8'hFF);
    credit_quiet();
    for (int p = 0; p < port_count; p++) begin
      refuse_port[p] = directed_port(0);
      run[p] = 0;
      judged[p] = 1'b0;
    end
    set_ready(READY_PORT);
    mac_on = '{default: 1'b1};

    start = cycle;
    ready_from = start + 5 + SETTLE;
    for (int step = 0; step < 48; step++) begin
      for (int p = 0; p < port_count; p++) begin
        if (step == 0)
          tx_queue[p][0].push_back(make_head(directed_dest[0], 6'd7, 2'd2, own_point(cfg_own), 2, payload(p, 0)));
        if (step == 1)
          tx_queue[p][0].push_back(body_flit(p, 0, 1'b1));
        if (step >= 5 && step <= 7) begin
          flit = make_head(directed_dest[1], 6'd7, 2'd2, own_point(cfg_own), 1, payload(p, 5));
          if (step == 5)
            first_serial[p] = flit[31:0];
          tx_queue[p][5].push_back(flit);
        end

        // the offer after eight refusals of port P, once vc 5 may offer
        if (run[p] >= GIVE_WAY_REFUSALS && cycle >= ready_from && !judged[p]) begin
          judged[p] = 1'b1;
          if (!(xb_valid[p] && xb_flit[p * 128 +: 32] == first_serial[p]))
            fail($sformatf("move_after_eight: port %0d: cycle %0d offers %s after %0d refusals in a row of vc 0, while the head of vc 5 may be offered from cycle %0d: the next offer must be of another VC (Interface, Crossbar protocol)",
                           p, cycle - start, xb_valid[p] ? describe(xb_flit[p * 128 +: 128], xb_port[p * 6 +: 6], xb_vc[p * 3 +: 3]) : "nothing",
                           run[p], ready_from - start));
        end
        if (xb_valid[p] && xb_port[p * 6 +: 6] == refuse_port[p])
          run[p]++;
        else
          run[p] = 0;
      end
      tick();
    end
    for (int p = 0; p < port_count; p++)
      if (expect_queue[p][5].size() > 0)
        fail($sformatf("move_after_eight: port %0d: %0d heads of vc 5 still wait in cycle %0d while vc 0 is refused (Interface, Crossbar protocol)",
                       p, expect_queue[p][5].size(), cycle - start));
    set_ready(READY_HIGH);
    wait_drain();
    final_checks();
  endtask

  // A single-flit head on VC 0 to port P, which the crossbar refuses, and
  // after its eighth refusal a head on VC 1 to port Q, which moves into the
  // offer as soon as it is read. A single-flit head takes no lock, so a head
  // of the partner VC 5 on the same output VC follows it at once. The head
  // of a longer packet locks the output VC until its tail, and the head of
  // VC 5 waits.
  static task test_move_on_read();
    logic [14:0] own;
    int flits;
    directed_setup(8'hFF);
    credit_quiet();
    own = own_point(cfg_own);
    for (int p = 0; p < port_count; p++)
      refuse_port[p] = directed_port(0);
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 8; round++) begin
      flits = (round % 2 == 0) ? 1 : 3;
      set_ready(READY_PORT);
      for (int p = 0; p < port_count; p++)
        tx_queue[p][0].push_back(make_head(directed_dest[0], 6'd13, 2'd2, own, 1, payload(p, 0)));
      tick(20 + round);
      for (int p = 0; p < port_count; p++) begin
        tx_queue[p][1].push_back(make_head(directed_dest[1], 6'd13, 2'd2, own, flits, payload(p, 1)));
        if (flits > 1)
          tx_queue[p][1].push_back(body_flit(p, 1, 1'b0));
      end
      tick(14);
      for (int p = 0; p < port_count; p++)
        tx_queue[p][5].push_back(make_head(directed_dest[1], 6'd13, 2'd2, own, 1, payload(p, 5)));
      tick(20);
      if (flits > 1)
        for (int p = 0; p < port_count; p++)
          tx_queue[p][1].push_back(body_flit(p, 1, 1'b1));
      tick(20);
      set_ready(READY_HIGH);
      wait_drain();
    end
    final_checks();
  endtask

  // Partners on one output VC behind refusals, with xb_ready high except
  // for the first offers of one head. Each round and port draws a pair of
  // partner VCs, the refusals of the first VC's head, 7 to 11, the length
  // of the partner's packet and the gaps of its bodies, and a third VC with
  // short packets to another output. The first VC sends one head in
  // partner_moves and one to four in partner_heads.
  static task test_partner_moves(int heads_max = 1);
    logic [127:0] flit;
    logic [14:0] own;
    int first [PORTS];
    int second [PORTS];
    int third [PORTS];
    int heads [PORTS];
    int flits [PORTS];
    int start [PORTS];
    int gap [PORTS];
    int extra [PORTS];
    int route;
    directed_setup(8'hFF);
    credit_quiet();
    own = own_point(cfg_own);
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 40; round++) begin
      route = round % 2;
      for (int p = 0; p < port_count; p++) begin
        first[p] = $urandom_range(7);
        second[p] = first[p] ^ 4;
        third[p] = (first[p] + $urandom_range(3, 1)) % 4 + 4 * $urandom_range(1);
        heads[p] = $urandom_range(heads_max, 1);
        flits[p] = $urandom_range(6, 2);
        start[p] = heads[p] + $urandom_range(4);
        gap[p] = $urandom_range(4);
        extra[p] = $urandom_range(6);
        target_refusals[p] = $urandom_range(GIVE_WAY_REFUSALS + 3, GIVE_WAY_REFUSALS - 1);
      end
      set_ready(READY_TARGET);
      for (int step = 0; step < 60; step++) begin
        for (int p = 0; p < port_count; p++) begin
          if (step < heads[p]) begin
            flit = make_head(directed_dest[route], 6'd15, 2'd2, own, $urandom_range(2, 1), payload(p, first[p]));
            if (step == 0)
              target_serial[p] = flit[31:0];
            tx_queue[p][first[p]].push_back(flit);
            if (!flit[TAIL_BIT])
              tx_queue[p][first[p]].push_back(body_flit(p, first[p], 1'b1));
          end
          if (step == start[p])
            tx_queue[p][second[p]].push_back(make_head(directed_dest[route], 6'd15, 2'd2, own, flits[p],
                                                       payload(p, second[p])));
          if (step > start[p] && (step - start[p]) % (gap[p] + 1) == 0 && (step - start[p]) / (gap[p] + 1) < flits[p])
            tx_queue[p][second[p]].push_back(body_flit(p, second[p], (step - start[p]) / (gap[p] + 1) == flits[p] - 1));
          if (step >= 2 && step < 2 + extra[p])
            void'(push_packet(p, third[p], 2, 2, 50, int'(directed_dest[2])));
        end
        tick();
      end
      set_ready(READY_HIGH);
      wait_drain();
    end
    final_checks();
  endtask

  // Two cases of one flit a cycle with xb_ready high. First, backlogs of
  // 1 to 8 flits on up to three VCs, stored 100 to 200 cycles before, then
  // xb_ready high for 1 to 3 cycles and low for 2 to 16, so that the offer
  // moves between the VCs. Second, body flits of an open packet one at a
  // time, while single-flit heads of the partner VC wait on its lock: each
  // body with every flit ahead of it taken is offered in its cycle 9.
  static task test_idle_cycles();
    logic [127:0] flit;
    logic [31:0] body_serial [PORTS];
    int body_sent [PORTS];
    bit body_judged [PORTS];
    int vcs [3];
    int flits;
    int held [PORTS];
    int first_body [PORTS];
    int gap [PORTS];
    int late;
    int idle;
    int pushed;
    logic [14:0] inter;
    directed_setup(8'hFF);
    inter = {5'd1, 5'd2, 5'd3};
    credit_quiet();
    mac_on = '{default: 1'b1};

    // backlogs and refusal windows
    for (int round = 0; round < 40; round++) begin
      set_ready(READY_LOW);
      for (int p = 0; p < port_count; p++) begin
        vcs[0] = used_vc($urandom_range(2 * vcs_per_phase - 1));
        vcs[1] = used_vc($urandom_range(2 * vcs_per_phase - 1));
        vcs[2] = used_vc($urandom_range(2 * vcs_per_phase - 1));
        for (int i = 0; i < 3; i++) begin
          pushed = 0;
          flits = $urandom_range(8, 1);
          while (pushed < flits)
            pushed += push_packet(p, vcs[i], 4, $urandom_range(2, 1), 40, int'(directed_dest[$urandom_range(2)]));
          set_inter(p, vcs[i], inter);
        end
      end
      tick($urandom_range(200, 100));
      for (int p = 0; p < port_count; p++) begin
        repeat ($urandom_range(3, 1))
          ready_plan[p].push_back(1'b1);
        repeat ($urandom_range(16, 2))
          ready_plan[p].push_back(1'b0);
      end
      set_ready(READY_PLAN);
      wait_drain();
    end
    idle = idle_count.sum();
    if (idle > 0)
      fail($sformatf("idle_cycles: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, after refusal windows: the port takes one flit per cycle, from cycle r + 3 after a refusal in cycle r that moves the offer (Interface, Crossbar protocol)",
                     idle), 1'b1);

    // Bodies behind a lock that holds back the partner's heads. The
    // partner's first head is refused until the offer moves to the packet's
    // head, so that the partner's heads were read before the lock stood.
    late = 0;
    for (int round = 0; round < 32; round++) begin
      for (int p = 0; p < port_count; p++) begin
        held[p] = 1 + (round + p) % 4;
        first_body[p] = held[p] + 2 + (3 * round + p) % 24;
        gap[p] = 1 + (round + 3 * p) % 12;
        body_sent[p] = -1;
        body_judged[p] = 1'b0;
        target_refusals[p] = GIVE_WAY_REFUSALS + 1 + round % 3;
      end
      set_ready(READY_TARGET);
      for (int step = 0; step < 80; step++) begin
        for (int p = 0; p < port_count; p++) begin
          if (step < held[p]) begin
            flit = make_head(directed_dest[round % 3], 6'd9, 2'd2, own_point(cfg_own), 1, payload(p, 4));
            if (step == 0)
              target_serial[p] = flit[31:0];
            tx_queue[p][4].push_back(flit);
          end
          if (step == held[p])
            tx_queue[p][0].push_back(make_head(directed_dest[round % 3], 6'd9, 2'd2, own_point(cfg_own), 6,
                                               payload(p, 0)));
          if (step >= first_body[p] && (step - first_body[p]) % gap[p] == 0 && (step - first_body[p]) / gap[p] <= 4) begin
            flit = body_flit(p, 0, (step - first_body[p]) / gap[p] == 4);
            tx_queue[p][0].push_back(flit);
            body_serial[p] = flit[31:0];
            body_sent[p] = cycle;
            body_judged[p] = 1'b0;
          end

          // The first cycle in which the body may be offered, from its cycle
          // 9 once every flit ahead of it is taken, and from the third cycle
          // after a refusal that moved the offer. The only refusals are of
          // the partner's first head.
          if (body_sent[p] >= 0 && !body_judged[p] && cycle >= body_sent[p] + SETTLE && cycle > offer_moved[p] + 1 &&
              expect_queue[p][0].size() > 0 && expect_queue[p][0][0].flit[31:0] == body_serial[p]) begin
            body_judged[p] = 1'b1;
            if (!xb_valid[p]) begin
              late++;
              fail($sformatf("idle_cycles: port %0d: flit %08h of vc 0, on the rx_ pins in cycle %0d, may be offered from cycle %0d, in which the port offers nothing with xb_ready high while heads of vc 4 wait on its lock: the port takes one flit per cycle (Interface, Crossbar protocol)",
                             p, body_serial[p], body_sent[p], cycle - body_sent[p]), 1'b1);
            end
          end
        end
        tick();
      end
      set_ready(READY_HIGH);
      wait_drain();
    end
    if (idle_count.sum() > idle)
      fail($sformatf("idle_cycles: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, with heads held back by a lock: the port takes one flit per cycle (Interface, Crossbar protocol)",
                     idle_count.sum() - idle), 1'b1);
    note($sformatf("idle_cycles: %0d idle cycles after refusal windows, %0d behind locks, %0d bodies offered late", idle,
                   idle_count.sum() - idle, late));
    final_checks();
  endtask

  // Transfers in a reset of 12 cycles: a read of ID with its address phase
  // in cycle 3, then writes of TABLE_LO[230] and TABLE_HI[230]. Then a read
  // of a port register whose data phase waits when rst_n falls.
  static task test_ahb_reset();
    logic [33:0] old_word;
    logic [33:0] new_word;
    logic [12:0] low_addr;
    logic [12:0] high_addr;
    string names [3];
    transfer_t t;
    int start;
    setup(8'hFF, 12);
    set_ready(READY_HIGH);
    mac_on = '{default: 1'b1};
    old_word = table_word(point_not_own(), 1'b1);
    low_addr = 13'(13'h1000 + 8 * 230);
    high_addr = 13'(13'h1004 + 8 * 230);
    add_table_write(8'd230, old_word);
    bus_run();
    for (int p = 0; p < port_count; p++)
      fill_random(p, 60, 4, 30);
    wait_drain();

    // transfers presented in reset
    new_word = ~old_word;
    reset_in = 1'b0;
    reset_model();
    start = cycle;
    tick(3);
    bus_add(ADDR_ID, 1'b0, '0, 1'b0, '0);
    bus_add(low_addr, 1'b1, new_word[31:0], 1'b0, '0);
    bus_add(high_addr, 1'b1, {30'b0, new_word[33:32]}, 1'b0, '0);
    bus_run();
    names = '{"read of ID", "write of TABLE_LO[230]", "write of TABLE_HI[230]"};
    for (int k = 0; k < 3; k++) begin
      t = bus_done[k];
      if (t.accepted - start >= 12)
        fail($sformatf("bench: the %s has its address phase in cycle %0d of the reset", names[k], t.accepted - start));
      else if (!t.resp)
        fail($sformatf("ahb_reset: the %s with its address phase in reset cycle %0d ended OKAY in cycle %0d%s: a transfer presented while rst_n is low gets the two-cycle ERROR response (Interface, Reset)",
                       names[k], t.accepted - start, t.done - start, t.write ? "" : $sformatf(" with data %08h", t.rdata)));
    end
    if (cycle - start < 12)
      tick(12 - (cycle - start));
    reset_in = 1'b1;
    tick(3);

    // entry 230 keeps its word in every table
    for (int p = 0; p < port_count; p++) begin
      bus_add(ADDR_TABLE_PORT, 1'b1, 32'(p), 1'b0, '0);
      bus_add(low_addr, 1'b0, '0, 1'b0, '0);
      bus_add(high_addr, 1'b0, '0, 1'b0, '0);
      bus_run();
      if ({bus_done[2].rdata[1:0], bus_done[1].rdata} != old_word)
        fail($sformatf("ahb_reset: port %0d: entry 230 reads %09h after the reset, not its old word %09h: writes presented while rst_n is low are not performed (Interface, Reset)",
                       p, {bus_done[2].rdata[1:0], bus_done[1].rdata}, old_word));
    end
    check32(ADDR_ID, ID_VALUE);

    // a port read waiting in cycle 0
    write32(port_reg(2, 4), 32'h1357_9BDF);
    tick(2);
    bus_add(port_reg(2, 4), 1'b0, '0, 1'b0, '0);
    fork
      bus_run();
      begin
        tick();
        reset_in = 1'b0;
        reset_model();
        start = cycle;
      end
    join
    t = bus_done[0];
    if (t.done < start + 1)
      fail($sformatf("bench: the read of SEED[2] ended in cycle %0d of the reset, without waiting in cycle 0", t.done - start));
    else if (!t.resp)
      fail($sformatf("ahb_reset: the read of SEED[2], its data phase waiting in reset cycle 0, ended OKAY in cycle %0d with data %08h: a transfer still waiting in cycle 0 gets the two-cycle ERROR response (Interface, Reset)",
                     t.done - start, t.rdata));
    else if (t.done != start + 2)
      fail($sformatf("ahb_reset: the read of SEED[2], its data phase waiting in reset cycle 0, ended in cycle %0d, not 2 (Interface, Reset)",
                     t.done - start));
    tick(RESET_CYCLES - (cycle - start));
    reset_in = 1'b1;
    tick(3);
    check_model(port_reg(2, 4));
    final_checks();
  endtask

  // Partners VC 0 and VC 4 on one output VC of port P. VC 0 holds a packet
  // that is never taken, VC 4 then a single-flit head on the same route, and
  // VC 1 a stream of single-flit heads to port Q. No lock stands on the
  // route, so the head of VC 4 must get an offer within the bound, first
  // with every offer refused and then with only port P refused.
  static task test_partner_bound();
    logic [127:0] flit;
    logic [14:0] own;
    logic [31:0] partner_serial [PORTS];
    int partner_sent [PORTS];
    int partner_offers [PORTS];
    int taken_before [PORTS];
    int start;
    string refused;
    directed_setup(8'hFF);
    credit_quiet();
    own = own_point(cfg_own);
    mac_on = '{default: 1'b1};
    for (int p = 0; p < port_count; p++)
      refuse_port[p] = directed_port(0);

    for (int round = 0; round < 2; round++) begin
      set_ready((round == 0) ? READY_LOW : READY_PORT);
      refused = (round == 0) ? "every offer refused" : "only port P refused and the heads of vc 1 to port Q taken";
      start = cycle;
      for (int p = 0; p < port_count; p++) begin
        partner_sent[p] = -1;
        partner_offers[p] = 0;
        taken_before[p] = taken[p];
      end
      for (int step = 0; step < SETTLE + OFFER_BOUND + 24; step++) begin
        for (int p = 0; p < port_count; p++) begin
          if (step == 0) begin
            tx_queue[p][0].push_back(make_head(directed_dest[0], 6'd7, 2'd2, own, 4, payload(p, 0)));
            for (int f = 1; f < 4; f++)
              tx_queue[p][0].push_back(body_flit(p, 0, f == 3));
          end
          if (step == 3) begin
            flit = make_head(directed_dest[0], 6'd7, 2'd2, own, 1, payload(p, 4));
            partner_serial[p] = flit[31:0];
            tx_queue[p][4].push_back(flit);
          end
          if (step >= 6 && tx_queue[p][1].size() < 2)
            tx_queue[p][1].push_back(make_head(directed_dest[1], 6'd7, 2'd2, own, 1, payload(p, 1)));

          if (partner_sent[p] < 0 && expect_queue[p][4].size() > 0)
            partner_sent[p] = expect_queue[p][4][0].sent;
          if (xb_valid[p] && xb_flit[p * 128 +: 32] == partner_serial[p])
            partner_offers[p]++;
          if (partner_sent[p] >= 0 && cycle == partner_sent[p] + SETTLE + OFFER_BOUND - 1 && partner_offers[p] == 0)
            fail($sformatf("partner_bound: port %0d: the head %08h of vc 4, on the rx_ pins in cycle %0d with no lock on its route, may be offered from cycle %0d and has no offer by cycle %0d, with %s (%0d flits taken): every VC that holds a flit that may be offered gets an offer within %0d cycles (Interface, Crossbar protocol)",
                           p, partner_serial[p], partner_sent[p] - start, partner_sent[p] + SETTLE - start,
                           cycle - start, refused, taken[p] - taken_before[p], OFFER_BOUND), 1'b1);
        end
        tick();
      end

      for (int p = 0; p < port_count; p++)
        tx_queue[p][1].delete();
      set_ready(READY_HIGH);
      wait_drain();
    end
    final_checks();
  endtask

  // Partners VC 3 and VC 7 share port P. The head-tail of VC 3 to port Z is
  // refused 2 to 9 times, while VC 3 holds head-tails and a two-flit packet
  // to port P behind it and two head-tails to port Q. VC 7 gets a head to
  // port P, of one or two flits, and a head-tail to port Q, and VC 0 a
  // head-tail to port Q, 0 to 3 cycles after the start. The crossbar takes
  // all other offers, so each take that locks port P drops the partner's
  // heads read behind it.
  static task test_take_drop();
    logic [127:0] flit;
    logic [14:0] own;
    int refusals [PORTS];
    int delay [PORTS];
    int shape [PORTS];
    int idle [PORTS];
    int start;
    int total;
    string partner;
    directed_setup(8'hFF);
    credit_quiet();
    own = own_point(cfg_own);
    mac_on = '{default: 1'b1};
    total = idle_count.sum();

    for (int round = 0; round < 32; round++) begin
      start = cycle;
      for (int p = 0; p < port_count; p++) begin
        refusals[p] = 2 + (round + p) % 8;
        delay[p] = (round / 8 + p) % 4;
        shape[p] = (round + 3 * p) % 3;
        idle[p] = idle_count[p];
        flit = make_head(directed_dest[2], 6'd9, 2'd2, own, 1, payload(p, 3));
        target_serial[p] = flit[31:0];
        target_refusals[p] = refusals[p];
        tx_queue[p][3].push_back(flit);
        tx_queue[p][3].push_back(make_head(directed_dest[0], 6'd9, 2'd2, own, 1, payload(p, 3)));
        if (shape[p] == 0)
          tx_queue[p][3].push_back(make_head(directed_dest[0], 6'd9, 2'd2, own, 1, payload(p, 3)));
        tx_queue[p][3].push_back(make_head(directed_dest[0], 6'd9, 2'd2, own, 2, payload(p, 3)));
        tx_queue[p][3].push_back(body_flit(p, 3, 1'b1));
        tx_queue[p][3].push_back(make_head(directed_dest[1], 6'd9, 2'd2, own, 1, payload(p, 3)));
        tx_queue[p][3].push_back(make_head(directed_dest[1], 6'd9, 2'd2, own, 1, payload(p, 3)));
      end
      set_ready(READY_TARGET);
      for (int step = 0; step < 48; step++) begin
        for (int p = 0; p < port_count; p++)
          if (step == delay[p]) begin
            tx_queue[p][7].push_back(make_head(directed_dest[0], 6'd9, 2'd2, own, (shape[p] == 2) ? 2 : 1, payload(p, 7)));
            if (shape[p] == 2)
              tx_queue[p][7].push_back(body_flit(p, 7, 1'b1));
            tx_queue[p][7].push_back(make_head(directed_dest[1], 6'd9, 2'd2, own, 1, payload(p, 7)));
            tx_queue[p][0].push_back(make_head(directed_dest[1], 6'd9, 2'd2, own, 1, payload(p, 0)));
          end
        tick();
      end
      set_ready(READY_HIGH);
      wait_drain();

      for (int p = 0; p < port_count; p++)
        if (idle_count[p] > idle[p]) begin
          partner = (shape[p] == 2) ? "two-flit" : "single-flit";
          fail($sformatf("take_drop: port %0d: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, the last in cycle %0d, in the round from cycle %0d, with the head-tail of vc 3 refused %0d times before its take, and a %s head of vc 7 to port P: the port takes one flit per cycle, from cycle r + 3 after a refusal in cycle r that moves the offer (Interface, Crossbar protocol)",
                         p, idle_count[p] - idle[p], idle_flagged[p], start, refusals[p], partner), 1'b1);
        end
    end
    note($sformatf("take_drop: %0d idle cycles", idle_count.sum() - total));
    final_checks();
  endtask

  // flits handed to the MACs at set steps of a round
  static int staged_step [PORTS][$];
  static int staged_vc [PORTS][$];
  static logic [127:0] staged_flit [PORTS][$];

  // A packet of phase 1 toward directed_dest[k], one flit every gap + 1
  // steps from start. Returns the step of its last flit.
  static function int stage_packet(int p, int v, int k, int flits, int start, int gap);
    int step;
    step = start;
    staged_step[p].push_back(step);
    staged_vc[p].push_back(v);
    staged_flit[p].push_back(make_head(directed_dest[k], 6'd11, 2'd2, own_point(cfg_own), flits, payload(p, v)));
    for (int f = 1; f < flits; f++) begin
      step += gap + 1;
      staged_step[p].push_back(step);
      staged_vc[p].push_back(v);
      staged_flit[p].push_back(body_flit(p, v, f == flits - 1));
    end
    return step;
  endfunction

  static task release_staged(int steps);
    for (int step = 0; step < steps; step++) begin
      for (int p = 0; p < port_count; p++)
        foreach (staged_step[p][i])
          if (staged_step[p][i] == step)
            tx_queue[p][staged_vc[p][i]].push_back(staged_flit[p][i]);
      tick();
    end
    for (int p = 0; p < port_count; p++) begin
      staged_step[p].delete();
      staged_vc[p].delete();
      staged_flit[p].delete();
    end
  endtask

  // Partners A and B (every VC as A) on port P around a take at the eighth
  // offer. A sends a packet to port Z, of one flit or two, and then three
  // flits to port P, and B three flits to P one or two steps after A's head
  // to P. The crossbar refuses A's first flit seven times and takes every
  // other offer, so that at the take the queue holds A's head to P ahead of
  // B's. Short packets of A, B and a third VC follow.
  static task test_take_order();
    int a;
    int b;
    int c;
    int shape;
    int head_step;
    int last;
    int idle [PORTS];
    int start;
    directed_setup(8'hFF);
    credit_quiet();
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 24; round++) begin
      a = round % 8;
      b = a ^ 4;
      c = (a + 2) % 4 + 4 * (1 - a / 4);
      shape = round / 8;
      start = cycle;
      for (int p = 0; p < port_count; p++) begin
        idle[p] = idle_count[p];
        last = stage_packet(p, a, 2, (shape == 2) ? 2 : 1, 0, 2);
        target_serial[p] = staged_flit[p][0][31:0];
        target_refusals[p] = GIVE_WAY_REFUSALS - 1;
        head_step = last + ((shape == 2) ? 3 : 2);
        void'(stage_packet(p, a, 0, 3, head_step, 2));
        void'(stage_packet(p, b, 0, 3, head_step + ((shape == 1) ? 2 : 1), 2));
        void'(stage_packet(p, c, 1, 1, head_step + 12, 0));
        void'(stage_packet(p, c, 1, 1, head_step + 15, 0));
        void'(stage_packet(p, b, 0, 2, head_step + 13, 2));
        void'(stage_packet(p, a, 0, 2, head_step + 14, 2));
      end
      set_ready(READY_TARGET);
      release_staged(40);
      set_ready(READY_HIGH);
      wait_drain();
      for (int p = 0; p < port_count; p++)
        if (idle_count[p] > idle[p])
          fail($sformatf("take_order: port %0d: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, the last in cycle %0d, in the round from cycle %0d, with vc %0d refused seven times and taken at its eighth offer while its head to port P and the head of vc %0d to P were queued: the port takes one flit per cycle (Interface, Crossbar protocol)",
                         p, idle_count[p] - idle[p], idle_flagged[p], start, a, b), 1'b1);
    end
    final_checks();
  endtask

  // Partners A and B (every VC as A) on port P just behind a packet of A to
  // port Z that the crossbar refuses r times and then takes. A's head to P
  // follows the Z packet's tail by d steps and B's head to P follows A's by
  // e steps, so B's head can be read while A's is queued. Every other offer
  // is taken. Four shapes of Z flits, d, e and r: 2, 4, 1, 7 and 2, 4, 1, 8
  // and 1, 7, 1, 8 and 1, 3, 0, 6.
  static task test_take_near();
    int a;
    int b;
    int c;
    int z_flits;
    int head_gap;
    int partner_gap;
    int refusals;
    int head_step;
    int last;
    int idle [PORTS];
    int start;
    directed_setup(8'hFF);
    credit_quiet();
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 32; round++) begin
      a = round % 8;
      b = a ^ 4;
      c = (a + 2) % 4 + 4 * (1 - a / 4);
      case (round / 8)
        0: begin z_flits = 2; head_gap = 4; partner_gap = 1; refusals = GIVE_WAY_REFUSALS - 1; end
        1: begin z_flits = 2; head_gap = 4; partner_gap = 1; refusals = GIVE_WAY_REFUSALS; end
        2: begin z_flits = 1; head_gap = 7; partner_gap = 1; refusals = GIVE_WAY_REFUSALS; end
        default: begin z_flits = 1; head_gap = 3; partner_gap = 0; refusals = GIVE_WAY_REFUSALS - 2; end
      endcase
      start = cycle;
      for (int p = 0; p < port_count; p++) begin
        idle[p] = idle_count[p];
        last = stage_packet(p, a, 2, z_flits, 0, 2);
        target_serial[p] = staged_flit[p][0][31:0];
        target_refusals[p] = refusals;
        head_step = last + head_gap;
        void'(stage_packet(p, a, 0, 3, head_step, 2));
        void'(stage_packet(p, b, 0, 3, head_step + partner_gap, 2));
        void'(stage_packet(p, c, 1, 1, head_step + 12, 0));
        void'(stage_packet(p, c, 1, 1, head_step + 15, 0));
        void'(stage_packet(p, b, 0, 2, head_step + 13, 2));
        void'(stage_packet(p, a, 0, 2, head_step + 14, 2));
      end
      set_ready(READY_TARGET);
      release_staged(40);
      set_ready(READY_HIGH);
      wait_drain();
      for (int p = 0; p < port_count; p++)
        if (idle_count[p] > idle[p])
          fail($sformatf("take_near: port %0d: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, the last in cycle %0d, in the round from cycle %0d, with a %0d-flit packet of vc %0d to port Z refused %0d times, its head to port P %0d steps after that and the head of vc %0d to P %0d steps later: the port takes one flit per cycle, from cycle r + 3 after a refusal in cycle r that moves the offer (Interface, Crossbar protocol)",
                         p, idle_count[p] - idle[p], idle_flagged[p], start, z_flits, a, refusals, head_gap, b, partner_gap), 1'b1);
    end
    final_checks();
  endtask

  // A six-flit packet of VC F and a five-flit packet of its partner to port
  // P, with packets of VC F + 1 to port Q and of VC F + 6 (modulo 8) to port
  // Z among them, while the crossbar refuses every offer for 119 cycles. The
  // offer moves between the VCs with the queue full, then one offer is
  // taken, six are refused, and xb_ready stays high. F runs over all VCs,
  // twice. The MAC interleaves flits handed over in one step at random, so
  // the rounds and ports differ in order.
  static task test_crowded_moves();
    int first;
    int idle [PORTS];
    int start;
    directed_setup(8'hFF);
    credit_quiet();
    mac_on = '{default: 1'b1};
    for (int round = 0; round < 16; round++) begin
      start = cycle;
      first = round % 8;
      for (int p = 0; p < port_count; p++) begin
        idle[p] = idle_count[p];
        void'(stage_packet(p, first, 0, 6, 0, 0));
        void'(stage_packet(p, first ^ 4, 0, 5, 6, 1));
        void'(stage_packet(p, (first + 1) % 8, 1, 1, 1, 0));
        void'(stage_packet(p, (first + 1) % 8, 1, 2, 3, 0));
        void'(stage_packet(p, (first + 1) % 8, 1, 1, 7, 0));
        void'(stage_packet(p, (first + 6) % 8, 2, 3, 3, 0));
      end
      set_ready(READY_LOW);
      release_staged(119);
      for (int p = 0; p < port_count; p++) begin
        ready_plan[p].push_back(1'b1);
        repeat (6)
          ready_plan[p].push_back(1'b0);
      end
      set_ready(READY_PLAN);
      wait_drain();
      for (int p = 0; p < port_count; p++)
        if (idle_count[p] > idle[p])
          fail($sformatf("crowded_moves: port %0d: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, the last in cycle %0d, in the round from cycle %0d, after 119 cycles of refusals with partner VCs %0d and %0d on port P: the port takes one flit per cycle, from cycle r + 3 after a refusal in cycle r that moves the offer (Interface, Crossbar protocol)",
                         p, idle_count[p] - idle[p], idle_flagged[p], start, first, first ^ 4), 1'b1);
    end
    final_checks();
  endtask

  // Refusals that keep the offer on its flit, with a head of the refused
  // VC queued on the output VC that its partner's flits share. P and Q are
  // phase-1 outputs, so VC 0 and its partner VC 4 both leave on output VC
  // 4 there. Cycle 0 is the first flit on the rx_ pins; every head has
  // state 2.
  //  refused_cover (head-tail refused twice): VC 4 sends head W to P and
  //   its tail (cycles 0, 1), a three-flit packet X to P (3 to 5), the
  //   head-tail A to P (6) and a three-flit packet B to P (17 to 19), VC 0
  //   a head-tail to P (2). xb_ready is low in cycles 9 to 14, 16 to 18
  //   and 22 to 23. B's body may be offered from cycle 27 and is offered
  //   then.
  //  eighth_take (take at the eighth offer): VC 4 sends head W to P and its
  //   tail (0, 1), head-tails R to Q (4) and F to P (5), a two-flit packet
  //   H to P (6, 7) and a head-tail G to Q (8), VC 0 a two-flit packet to P
  //   (2, 3). xb_ready is low in cycles 9 to 14, 16 to 22 and 25. G may be
  //   offered from cycle 28 and is offered then.
  //  third_take (take at the third offer): VC 0 sends head A to Q and its
  //   tail (0, 1) and head Z to Q and its tail (7, 8), VC 4 the head-tail X
  //   to P (2) and a four-flit packet Y to Q (3 to 6). xb_ready is low in
  //   cycles 10 and 11, X's first two offers. A is taken in 8 and 9, X in
  //   12, Y's head and first body in 13 and 14, and its second body may be
  //   offered in 15 and is offered then.
  // Every refusal keeps the offer on its flit, so no cycle with xb_ready
  // high may pass without an offer while a flit may be offered.
  static task test_kept_offer(int shape);
    int lows [$];
    int idle [PORTS];
    int start;
    string name;
    name = (shape == 0) ? "refused_cover" : (shape == 1) ? "eighth_take" : "third_take";
    directed_setup(8'hFF);
    credit_quiet();
    mac_on = '{default: 1'b1};
    start = cycle;
    for (int p = 0; p < port_count; p++) begin
      idle[p] = idle_count[p];
      if (shape == 0) begin
        void'(stage_packet(p, 4, 0, 2, 0, 0));
        void'(stage_packet(p, 0, 0, 1, 2, 0));
        void'(stage_packet(p, 4, 0, 3, 3, 0));
        void'(stage_packet(p, 4, 0, 1, 6, 0));
        void'(stage_packet(p, 4, 0, 3, 17, 0));
      end else if (shape == 1) begin
        void'(stage_packet(p, 4, 0, 2, 0, 0));
        void'(stage_packet(p, 0, 0, 2, 2, 0));
        void'(stage_packet(p, 4, 1, 1, 4, 0));
        void'(stage_packet(p, 4, 0, 1, 5, 0));
        void'(stage_packet(p, 4, 0, 2, 6, 0));
        void'(stage_packet(p, 4, 1, 1, 8, 0));
      end else begin
        void'(stage_packet(p, 0, 1, 2, 0, 0));
        void'(stage_packet(p, 4, 0, 1, 2, 0));
        void'(stage_packet(p, 4, 1, 4, 3, 0));
        void'(stage_packet(p, 0, 1, 2, 7, 0));
      end
      for (int c = 0; c < 40; c++)
        ready_plan[p].push_back(!((shape < 2 && c >= 9 && c <= 14) ||
                                  (shape == 0 && ((c >= 16 && c <= 18) || c == 22 || c == 23)) ||
                                  (shape == 1 && ((c >= 16 && c <= 22) || c == 25)) ||
                                  (shape == 2 && (c == 10 || c == 11))));
    end
    set_ready(READY_PLAN);
    release_staged(40);
    set_ready(READY_HIGH);
    wait_drain();
    for (int p = 0; p < port_count; p++)
      if (idle_count[p] > idle[p])
        fail($sformatf("%s: port %0d: %0d idle cycles with xb_ready high while a VC held a flit that may be offered, the last in cycle %0d, in the case from cycle %0d, in which every refusal keeps the offer on its flit: the port takes one flit per cycle (Interface, Crossbar protocol)",
                       name, p, idle_count[p] - idle[p], idle_flagged[p] - start, start), 1'b1);
    final_checks();
  endtask
