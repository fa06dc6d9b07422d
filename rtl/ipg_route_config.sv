module ipg_route_config
  import ipg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  cfg_busy,
  input  logic                  head_read,
  input  logic [31:0]           lfsr_state,
  input  logic [15:0]           drops,
  output logic [INTER_W-1:0]    own,
  output logic [17:0]           size,
  output logic [17:0]           base,
  output logic [3:0]            min_weight,
  output logic [3:0]            val_weight,
  output logic [15:0]           bias,
  output logic                  enable,
  output logic                  seed_write,
  output logic [31:0]           seed,
  output logic                  table_enable,
  output logic                  table_write,
  output logic [DEST_W-1:0]     table_addr,
  output logic [TABLE_W-1:0]    table_wdata,
  input  logic [TABLE_W-1:0]    table_rdata
);

  // input registers at the partition edge
  logic                  edge_valid;
  logic                  edge_write;
  logic [CFG_ADDR_W-1:0] edge_addr;
  logic [CFG_DATA_W-1:0] edge_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_write <= cfg_write;
    edge_addr <= cfg_addr;
    edge_wdata <= cfg_wdata;
  end

  // request registers, held while a table access waits
  logic                  request;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [CFG_DATA_W-1:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      request_write <= edge_write;
      request_addr <= edge_addr;
      request_wdata <= edge_wdata;
    end
  end

  // register access one cycle after the request register, which gives the seed look-ahead a cycle
  logic       register_access;
  logic       register_write;
  logic [4:0] register_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_access <= 1'b0;
    end else begin
      register_access <= request & ~request_addr[8];
    end
  end

  assign register_write = register_access & request_write;
  assign register_index = request_addr[4:0];

  logic [4:0] own_x;
  logic [4:0] own_y;
  logic [4:0] own_z;
  logic [5:0] size_x;
  logic [5:0] size_y;
  logic [5:0] size_z;
  logic [5:0] base_x;
  logic [5:0] base_y;
  logic [5:0] base_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_x <= '0;
      own_y <= '0;
      own_z <= '0;
      size_x <= '0;
      size_y <= '0;
      size_z <= '0;
      base_x <= '0;
      base_y <= '0;
      base_z <= '0;
      min_weight <= 4'd1;
      val_weight <= 4'd1;
      bias <= '0;
      enable <= 1'b0;
    end else if (register_write) begin
      case (register_index)
        REG_OWN: begin
          own_x <= request_wdata[4:0];
          own_y <= request_wdata[12:8];
          own_z <= request_wdata[20:16];
        end
        REG_SIZE: begin
          size_x <= request_wdata[5:0];
          size_y <= request_wdata[13:8];
          size_z <= request_wdata[21:16];
        end
        REG_BASE: begin
          base_x <= request_wdata[5:0];
          base_y <= request_wdata[13:8];
          base_z <= request_wdata[21:16];
        end
        REG_WEIGHT: begin
          min_weight <= request_wdata[3:0];
          val_weight <= request_wdata[11:8];
        end
        REG_BIAS: begin
          bias <= request_wdata[15:0];
        end
        REG_CTRL: begin
          enable <= request_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  assign own = {own_x, own_y, own_z};
  assign size = {size_x, size_y, size_z};
  assign base = {base_x, base_y, base_z};

  assign seed_write = register_write & (register_index == REG_SEED);
  assign seed = request_wdata[31:0];

  logic [CFG_DATA_W-1:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (register_index)
      REG_OWN: begin
        register_rdata[4:0] = own_x;
        register_rdata[12:8] = own_y;
        register_rdata[20:16] = own_z;
      end
      REG_SIZE: begin
        register_rdata[5:0] = size_x;
        register_rdata[13:8] = size_y;
        register_rdata[21:16] = size_z;
      end
      REG_BASE: begin
        register_rdata[5:0] = base_x;
        register_rdata[13:8] = base_y;
        register_rdata[21:16] = base_z;
      end
      REG_WEIGHT: begin
        register_rdata[3:0] = min_weight;
        register_rdata[11:8] = val_weight;
      end
      REG_BIAS: begin
        register_rdata[15:0] = bias;
      end
      REG_CTRL: begin
        register_rdata[0] = enable;
      end
      REG_SEED: begin
        register_rdata[31:0] = lfsr_state;
      end
      REG_DROPS: begin
        register_rdata[15:0] = drops;
      end
      default: begin
      end
    endcase
  end

  // table access waits for a cycle with no head at the table
  logic table_pending;
  logic table_waiting;
  logic table_done;
  logic table_read_done;

  assign table_waiting = (request & request_addr[8]) | table_pending;
  assign table_enable = table_waiting & ~head_read;
  assign table_write = request_write;
  assign table_addr = request_addr[DEST_W-1:0];
  assign table_wdata = request_wdata[TABLE_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_done <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      table_pending <= table_waiting & head_read;
      table_done <= table_enable;
      cfg_busy <= table_waiting & head_read;
    end
  end

  assign table_read_done = table_done & ~request_write;

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= register_access | table_done;
      if (register_access) begin
        cfg_rdata <= request_write ? '0 : register_rdata;
      end else if (table_done) begin
        cfg_rdata <= table_read_done ? table_rdata : '0;
      end
    end
  end

endmodule
