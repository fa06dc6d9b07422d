module ipg_ahb
  import ipg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst,
  input  logic scan_en,
  input  logic ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic underflow,
  output logic underflow_clear,
  output logic [PORTS-1:0] cfg_valid,
  output logic cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic [PORTS-1:0] cfg_rvalid,
  input  logic [PORTS*CFG_DATA_W-1:0] cfg_rdata,
  input  logic [PORTS-1:0] cfg_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4950_4701;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // writable registers held in the top
  localparam logic [1:0] TOP_NONE = 2'd0;
  localparam logic [1:0] TOP_TABLE_PORT = 2'd1;
  localparam logic [1:0] TOP_TRACKER = 2'd2;
  localparam logic [1:0] TOP_TABLE_LO = 2'd3;

  // ports reached by a configuration request
  localparam logic [1:0] SCOPE_GLOBAL = 2'd0;
  localparam logic [1:0] SCOPE_PORT = 2'd1;
  localparam logic [1:0] SCOPE_TABLE = 2'd2;

  logic accept;
  logic live;
  logic decode_error;
  logic decode_top;
  logic decode_port;
  logic [1:0] decode_reg;
  logic [1:0] decode_scope;
  logic [CFG_ADDR_W-1:0] decode_cfg_addr;

  logic data_valid;
  logic data_write;
  logic data_error;
  logic data_top;
  logic data_port;
  logic [1:0] data_reg;
  logic [1:0] data_scope;
  logic [CFG_ADDR_W-1:0] data_cfg_addr;
  logic [2:0] data_index;
  logic [1:0] data_word;
  logic data_high;
  logic data_end;

  logic top_write;
  logic [2:0] table_port;
  logic [2:0] table_port_next;
  logic [31:0] table_low;
  logic [31:0] top_rdata;
  logic [1:0] top_read_word;

  logic issue;
  logic issued;
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0] pending_next;
  logic [PORTS-1:0] issue_ports;
  logic [2:0] issue_read_port;
  logic [2:0] read_port;
  logic [PORTS-1:0] rvalid_q;
  logic [PORTS*CFG_DATA_W-1:0] rdata_q;
  logic [PORTS-1:0] busy_q;
  logic rdata_enable;
  logic rdata_clk;
  logic port_done;
  logic [CFG_DATA_W-1:0] read_word;
  logic [31:0] port_rdata;

  // the logic behind the front end leaves reset two cycles after rst_n
  assign live = ~rst;

  // address phase decode, IDLE and BUSY are not taken
  assign accept = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  always_comb begin
    decode_error = 1'b0;
    decode_top = 1'b0;
    decode_port = 1'b0;
    decode_reg = TOP_NONE;
    decode_scope = SCOPE_GLOBAL;
    decode_cfg_addr = '0;

    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0) begin
      decode_error = 1'b1;
    end else if (ahb_haddr[12]) begin
      if (ahb_haddr[11]) begin
        decode_error = 1'b1;
      end else if (ahb_hwrite & ~ahb_haddr[2]) begin
        decode_top = 1'b1;
        decode_reg = TOP_TABLE_LO;
      end else begin
        decode_port = 1'b1;
        decode_scope = SCOPE_TABLE;
        decode_cfg_addr = {1'b1, ahb_haddr[10:3]};
      end
    end else if (ahb_haddr[11:4] == 8'h00) begin
      decode_top = 1'b1;
      case (ahb_haddr[3:2])
        2'd1: decode_reg = TOP_TABLE_PORT;
        2'd2: decode_reg = TOP_TRACKER;
        default: decode_reg = TOP_NONE;
      endcase
    end else if (ahb_haddr[11:5] == 7'b000_0010 && ahb_haddr[4:2] <= 3'd4) begin
      decode_port = 1'b1;
      decode_scope = SCOPE_GLOBAL;
      decode_cfg_addr = {4'd0, REG_OWN + 5'(ahb_haddr[4:2])};
    end else if (ahb_haddr[11:7] == 5'b0_0001 && ahb_haddr[3:2] != 2'd3) begin
      // DROPS is read-only, so a write to it ends in the top
      if (ahb_hwrite && ahb_haddr[3:2] == 2'd2) begin
        decode_top = 1'b1;
      end else begin
        decode_port = 1'b1;
        decode_scope = SCOPE_PORT;
        decode_cfg_addr = {4'd0, REG_CTRL + 5'(ahb_haddr[3:2])};
      end
    end else begin
      decode_error = 1'b1;
    end
  end

  // Address-phase register and response, reset by rst_n directly. In reset
  // a transfer that is presented, or whose data phase still waits, gets the
  // two-cycle ERROR response and is not performed. A high bus HREADY means no
  // data phase of this slave waits, which also clears the power-up state.
  assign data_end = data_valid & ahb_hreadyout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (ahb_hready) begin
        data_valid <= accept;
      end
      data_write <= 1'b0;
      data_error <= 1'b1;
      data_top <= 1'b0;
      data_port <= 1'b0;
    end else if (accept) begin
      data_valid <= 1'b1;
      data_write <= ahb_hwrite;
      data_error <= decode_error;
      data_top <= decode_top;
      data_port <= decode_port;
    end else if (data_end) begin
      data_valid <= 1'b0;
    end
  end

  // the payload follows every completed address phase, data_valid qualifies it
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_reg <= decode_reg;
      data_scope <= decode_scope;
      data_cfg_addr <= decode_cfg_addr;
      data_index <= ahb_haddr[6:4];
      data_word <= ahb_haddr[3:2];
      data_high <= ahb_haddr[2];
    end
  end

  // top registers answer at once unless the logic behind is still in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (ahb_hready) begin
        ahb_hreadyout <= ~accept;
        ahb_hresp <= accept;
      end else if (data_valid) begin
        ahb_hreadyout <= ahb_hresp;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else if (accept) begin
      ahb_hreadyout <= decode_top & live;
      ahb_hresp <= decode_error;
    end else if (data_end) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (data_valid) begin
      ahb_hreadyout <= data_error | (data_top & live) | (data_port & port_done);
    end
  end

  // top register writes at the end of the data phase
  assign top_write = data_end & data_top & data_write;
  assign underflow_clear = top_write & (data_reg == TOP_TRACKER) & ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_port <= '0;
    end else if (top_write && data_reg == TOP_TABLE_PORT) begin
      table_port <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (top_write && data_reg == TOP_TABLE_LO) begin
      table_low <= ahb_hwdata;
    end
  end

  // top register reads see a write that ends in the same cycle, and select
  // on the word address alone because other transfers overwrite or ignore hrdata
  assign table_port_next = (top_write && data_reg == TOP_TABLE_PORT) ? ahb_hwdata[2:0] : table_port;
  assign top_read_word = ahb_hready ? ahb_haddr[3:2] : data_word;

  always_comb begin
    case (top_read_word)
      2'd0: top_rdata = BLOCK_ID;
      2'd1: top_rdata = {29'd0, table_port_next};
      2'd2: top_rdata = {31'd0, underflow & ~underflow_clear};
      default: top_rdata = {24'd0, busy_q};
    endcase
  end

  // configuration request, one at a time to each port
  assign issue = data_valid & data_port & ~ahb_hreadyout & ~issued;

  always_comb begin
    issue_ports = '0;
    issue_read_port = '0;
    case (data_scope)
      SCOPE_PORT: begin
        issue_ports[data_index] = 1'b1;
        issue_read_port = data_index;
      end
      SCOPE_TABLE: begin
        if (data_write) begin
          issue_ports = '1;
        end else begin
          issue_ports[table_port] = 1'b1;
        end
        issue_read_port = table_port;
      end
      default: begin
        if (data_write) begin
          issue_ports = '1;
        end else begin
          issue_ports[0] = 1'b1;
        end
      end
    endcase
  end

  // returns are registered at the top edge because they cross the whole row
  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_q <= '0;
      busy_q <= '0;
    end else begin
      rvalid_q <= cfg_rvalid;
      busy_q <= cfg_busy;
    end
  end

  // read data is captured only while a request is outstanding
  assign rdata_enable = rst | issued;

  ipg_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_enable),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= cfg_rdata;
  end

  assign pending_next = pending & ~rvalid_q;
  assign port_done = issued & ~|pending_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
      issued <= 1'b0;
      pending <= '0;
    end else if (issue) begin
      cfg_valid <= issue_ports;
      issued <= 1'b1;
      pending <= issue_ports;
    end else begin
      cfg_valid <= '0;
      issued <= issued & ~port_done;
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cfg_write <= data_write;
      cfg_addr <= data_cfg_addr;
      read_port <= issue_read_port;
      if (data_scope == SCOPE_TABLE) begin
        cfg_wdata <= {ahb_hwdata[1:0], table_low};
      end else begin
        cfg_wdata <= {2'd0, ahb_hwdata};
      end
    end
  end

  // read data of the one port that was read
  assign read_word = rdata_q[read_port*CFG_DATA_W +: CFG_DATA_W];
  assign port_rdata = (data_scope == SCOPE_TABLE && data_high) ? {30'd0, read_word[33:32]} : read_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (ahb_hready) begin
      ahb_hrdata <= top_rdata;
    end else if (data_valid & ~ahb_hreadyout & data_top & live) begin
      ahb_hrdata <= top_rdata;
    end else if (data_valid & ~ahb_hreadyout & data_port & port_done) begin
      ahb_hrdata <= port_rdata;
    end
  end

endmodule
