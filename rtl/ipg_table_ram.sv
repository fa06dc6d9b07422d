module ipg_table_ram
  import ipg_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [DEST_W-1:0]  addr,
  input  logic [TABLE_W-1:0] wdata,
  output logic [TABLE_W-1:0] rdata
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
