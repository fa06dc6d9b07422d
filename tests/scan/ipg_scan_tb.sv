`timescale 1ns/10ps

module ipg_scan_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // netlist under test, functional inputs held low
  `include "scan_dut.svh"

  always #5 clk = ~clk;

  // replay
  // Each pattern line gives rst_n and scan_in[7:0] for one cycle. scan_out
  // is recorded at the falling edge, before the next bits are applied, so
  // record line k holds the chains' outputs after k rising edges.
  integer pattern;
  integer record;
  integer cycles = 0;
  logic       reset;
  logic [7:0] bits;

  initial begin
    pattern = $fopen("scan_pattern.txt", "r");
    record = $fopen("scan_record.txt", "w");
    if (pattern == 0 || record == 0) begin
      $display("scan: cannot open scan_pattern.txt or scan_record.txt");
      $finish;
    end
    while ($fscanf(pattern, "%b %b\n", reset, bits) == 2) begin
      $fdisplay(record, "%b", scan_out);
      rst_n = reset;
      scan_in = bits;
      cycles = cycles + 1;
      @(negedge clk);
    end
    $fdisplay(record, "%b", scan_out);
    $fclose(record);
    $display("scan: replayed %0d cycles", cycles);
    $finish;
  end

endmodule
