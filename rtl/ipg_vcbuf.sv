module ipg_vcbuf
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

  input  logic                     wr_valid,
  input  logic [2:0]               wr_vc,
  input  logic [FLIT_W-1:0]        wr_flit,
  input  logic                     next_valid,
  input  logic [2:0]               next_vc,
  input  logic                     next_head,
  input  logic                     rt_valid,
  input  logic [OUT_PORT_W-1:0]    rt_port,
  input  logic                     rt_phase,
  input  logic [STATE_W-1:0]       rt_state,
  input  logic [INTER_W-1:0]       rt_inter,

  input  logic                     rd_en,
  input  logic [VC_W-1:0]          rd_vc,
  input  logic [PTR_W-1:0]         rd_ptr,
  output logic [FLIT_W-1:0]        rd_data,

  input  logic                     free_valid,
  input  logic [VC_W-1:0]          free_vc,
  input  logic [VCS*(PTR_W+1)-1:0] free_ptr,
  output logic [VCS*(PTR_W+1)-1:0] write_ptr,
  output logic [VCS-1:0]           write_vc,

  output logic [15:0]              drops,
  output logic                     rx_credit_valid,
  output logic [2:0]               rx_credit_vc
);

  localparam int FLITS_PER_VC = 128 / VCS_PER_PHASE;
  localparam int BANKS = 4;
  localparam int OWED_W = PTR_W + 1;

  // only two and four VCs a phase fill the 64-slot banks exactly
  if (VCS_PER_PHASE != 2 && VCS_PER_PHASE != 4) begin : g_bad_vcs_per_phase
    vcs_per_phase_must_be_2_or_4 u_check ();
  end

  logic [PTR_W:0] wp [VCS];
  logic [PTR_W:0] hp [VCS];
  logic           open_packet [VCS];
  logic [OWED_W-1:0] owed [VCS];

  // write side, cycle 5
  logic           in_used;
  logic [VC_W-1:0] in_vc;
  logic           next_used;
  logic [VC_W-1:0] next_in_vc;
  logic           in_head;
  logic           in_tail;
  logic           full [VCS];
  logic           full_q [VCS];
  logic           freed [VCS];
  logic           stored [VCS];
  logic           store;
  logic           drop;
  logic [FLIT_W-1:0] store_flit;
  logic [1:0]     store_bank;
  logic [5:0]     store_address;
  logic [1:0]     read_bank;
  logic [5:0]     read_address;
  logic [VC_W-1:0] credit_vc;
  logic [2:0]     credit_link_vc;

  // link VC {phase, index} to buffer VC
  if (VCS_PER_PHASE == 4) begin : g_map4
    assign in_used = 1'b1;
    assign in_vc = wr_vc;
    assign next_used = 1'b1;
    assign next_in_vc = next_vc;
    assign store_bank = in_vc[2:1];
    assign store_address = {in_vc[0], wp[in_vc][4:0]};
    assign read_bank = rd_vc[2:1];
    assign read_address = {rd_vc[0], rd_ptr};
    assign credit_link_vc = credit_vc;
  end else begin : g_map2
    assign in_used = ~wr_vc[1];
    assign in_vc = {wr_vc[2], wr_vc[0]};
    assign next_used = ~next_vc[1];
    assign next_in_vc = {next_vc[2], next_vc[0]};
    assign store_bank = in_vc;
    assign store_address = wp[in_vc][5:0];
    assign read_bank = rd_vc;
    assign read_address = rd_ptr;
    assign credit_link_vc = {credit_vc[1], 1'b0, credit_vc[0]};
  end

  assign in_head = wr_flit[FLIT_HEAD];
  assign in_tail = wr_flit[FLIT_TAIL];

  // The slot of a take is freed one cycle after it, so a VC that was full
  // counts its freed slot from the registered take.
  logic           open_next [VCS];
  logic           accepted [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      hp[v] = free_ptr[v*(PTR_W+1) +: PTR_W+1];
      freed[v] = free_valid && free_vc == VC_W'(v);
      full[v] = full_q[v] && !freed[v];
      stored[v] = accepted[v] && !full[v];
    end
    store = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      store = store | stored[v];
    end
  end

  assign drop = wr_valid & ~store;

  // The output stage sees the write early in the cycle, so everything but
  // the full flag is decided a cycle ahead from the delay stage before the
  // write register, which that register always follows.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        accepted[v] <= 1'b0;
      end else begin
        accepted[v] <= next_valid && next_used && next_in_vc == VC_W'(v) && (next_head || open_next[v]);
      end
    end
  end

  // route fields into the head
  always_comb begin
    store_flit = wr_flit;
    if (rt_valid) begin
      store_flit[STATE_LSB +: STATE_W] = rt_state;
      store_flit[INTER_LSB +: INTER_W] = rt_inter;
      store_flit[OUT_PORT_LSB +: OUT_PORT_W] = rt_port;
      store_flit[OUT_PHASE_BIT] = rt_phase;
    end
  end

  // A head dropped on a full VC opens no packet, so the rest of its packet is
  // dropped as well and no headless body reaches the crossbar.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      open_next[v] = open_packet[v];
      if (wr_valid && in_used && in_vc == VC_W'(v)) begin
        if (in_head) begin
          open_next[v] = ~in_tail & ~full[v];
        end else if (in_tail) begin
          open_next[v] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        open_packet[v] <= 1'b0;
      end else begin
        open_packet[v] <= open_next[v];
      end
    end
  end

  // full flags, kept beside the pointers to shorten the write enable path
  logic [PTR_W:0] count [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      count[v] = wp[v] - hp[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        full_q[v] <= 1'b0;
      end else begin
        full_q[v] <= full[v] || (stored[v] && count[v] == (PTR_W+1)'(FLITS_PER_VC - 1));
      end
    end
  end

  // write pointers
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        wp[v] <= '0;
      end else if (stored[v]) begin
        wp[v] <= wp[v] + 1'b1;
      end
    end
  end

  // the output stage sees a flit in the cycle of its write, so that it can
  // present the read address in the next cycle
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      write_ptr[v*(PTR_W+1) +: PTR_W+1] = wp[v];
      write_vc[v] = stored[v];
    end
  end

  // drop counter
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else if (drop && drops != 16'hffff) begin
      drops <= drops + 1'b1;
    end
  end

  // read address register at the macros, bank select beside it
  logic [BANKS-1:0] read_enable_q;
  logic [5:0]       read_address_q;
  logic [BANKS-1:0] bank_select_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        read_enable_q[b] <= 1'b0;
      end else begin
        read_enable_q[b] <= rd_en && read_bank == 2'(b);
      end
    end
    if (rd_en) begin
      read_address_q <= read_address;
    end
    if (rst) begin
      bank_select_q <= '0;
    end else if (read_enable_q != '0) begin
      bank_select_q <= read_enable_q;
    end
  end

  // flit macros, bits 63:0 and 127:64 of each bank
  logic [FLIT_W-1:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_enable;

    assign write_enable = store & (store_bank == b);

    ipg_flit_ram u_low (
      .clk           (clk),
      .read_enable   (read_enable_q[b]),
      .read_address  (read_address_q),
      .read_data     (bank_data[b][63:0]),
      .write_enable  (write_enable),
      .write_address (store_address),
      .write_data    (store_flit[63:0])
    );

    ipg_flit_ram u_high (
      .clk           (clk),
      .read_enable   (read_enable_q[b]),
      .read_address  (read_address_q),
      .read_data     (bank_data[b][127:64]),
      .write_enable  (write_enable),
      .write_address (store_address),
      .write_data    (store_flit[127:64])
    );
  end

  // bank mux
  always_comb begin
    rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_select_q[b]) begin
        rd_data = rd_data | bank_data[b];
      end
    end
  end

  // credits owed, FLITS_PER_VC per VC when the link comes up
  logic [VCS-1:0]  owed_any;
  logic            credit_pick;
  logic [VC_W-1:0] credit_last;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      owed_any[v] = owed[v] != '0;
    end
  end

  always_comb begin
    credit_pick = 1'b0;
    credit_vc = credit_last;
    for (int i = 1; i <= VCS; i++) begin
      if (!credit_pick && owed_any[credit_last + VC_W'(i)]) begin
        credit_pick = 1'b1;
        credit_vc = credit_last + VC_W'(i);
      end
    end
    credit_pick = credit_pick & ~stop;
  end

  // The credit of a take falls due with its registered free, one cycle
  // after the take. A flit on an unused index was sent without a credit and
  // earns none back.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        owed[v] <= OWED_W'(FLITS_PER_VC);
      end else begin
        owed[v] <= owed[v]
                   + OWED_W'(freed[v])
                   + OWED_W'(drop && in_used && in_vc == VC_W'(v) && owed[v] != {OWED_W{1'b1}})
                   - OWED_W'(credit_pick && credit_vc == VC_W'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_last <= '0;
      rx_credit_valid <= 1'b0;
      rx_credit_vc <= '0;
    end else begin
      if (credit_pick) begin
        credit_last <= credit_vc;
      end
      rx_credit_valid <= credit_pick;
      rx_credit_vc <= credit_link_vc;
    end
  end

endmodule
