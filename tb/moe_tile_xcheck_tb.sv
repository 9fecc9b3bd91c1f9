module moe_tile_xcheck_tb;
  import moe_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [8*TILE_ROWS-1:0]        west_act = '0;
  logic [8*TILE_ROWS-1:0]        west_wgt = '0;
  logic [TILE_ROWS-1:0]          west_valid = '0;
  logic [TILE_ROWS-1:0]          west_bank = '0;
  logic [TILE_ROWS-1:0]          west_wvalid = '0;
  logic [TILE_ROWS-1:0]          west_wbank = '0;
  logic [COL_BITS*TILE_ROWS-1:0] west_wcol = '0;
  logic [8*TILE_ROWS-1:0]        east_act;
  logic [8*TILE_ROWS-1:0]        east_wgt;
  logic [TILE_ROWS-1:0]          east_valid;
  logic [TILE_ROWS-1:0]          east_bank;
  logic [TILE_ROWS-1:0]          east_wvalid;
  logic [TILE_ROWS-1:0]          east_wbank;
  logic [COL_BITS*TILE_ROWS-1:0] east_wcol;
  logic [32*COLS_PER_TILE-1:0]   south_sum;
  logic                          scan_out;

  bit checked = 1'b0;
  int cycles = 0;
  int unknown = 0;
  int seen_valid = 0;
  int seen_wvalid = 0;

  always #0.4705 clk = ~clk;

  moe_tile u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .west_act    (west_act),
    .west_wgt    (west_wgt),
    .west_valid  (west_valid),
    .west_bank   (west_bank),
    .west_wvalid (west_wvalid),
    .west_wbank  (west_wbank),
    .west_wcol   (west_wcol),
    .east_act    (east_act),
    .east_wgt    (east_wgt),
    .east_valid  (east_valid),
    .east_bank   (east_bank),
    .east_wvalid (east_wvalid),
    .east_wbank  (east_wbank),
    .east_wcol   (east_wcol),
    .north_sum   ('0),
    .south_sum   (south_sum)
  );

  // control outputs, every cycle after reset
  always @(negedge clk) begin
    if (checked) begin
      cycles++;
      if ($isunknown({east_valid, east_wvalid})) begin
        if (unknown < 5) $display("%t: unknown control: east_valid %b east_wvalid %b", $time, east_valid, east_wvalid);
        unknown++;
      end
      if (east_valid !== '0) seen_valid++;
      if (east_wvalid !== '0) seen_wvalid++;
    end
  end

  // reset from an unknown state, one weight beat and one slot on every row, then idle
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checked = 1'b1;
    repeat (20) @(negedge clk);
    west_wgt = {TILE_ROWS{8'h03}};
    west_wvalid = '1;
    @(negedge clk);
    west_wvalid = '0;
    west_act = {TILE_ROWS{8'h02}};
    west_valid = '1;
    @(negedge clk);
    west_valid = '0;
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("tile: %0d cycles checked, %0d unknown, east_valid seen %0d, east_wvalid seen %0d", cycles, unknown,
             seen_valid, seen_wvalid);
    if (unknown || seen_valid != 1 || seen_wvalid != 1) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
