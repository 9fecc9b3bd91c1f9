module moe_tile
  import moe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  // scan is stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           scan_out,

  input  logic [8*TILE_ROWS-1:0]         west_act,
  input  logic [8*TILE_ROWS-1:0]         west_wgt,
  input  logic [TILE_ROWS-1:0]           west_valid,
  input  logic [TILE_ROWS-1:0]           west_bank,
  input  logic [TILE_ROWS-1:0]           west_wvalid,
  input  logic [TILE_ROWS-1:0]           west_wbank,
  input  logic [COL_BITS*TILE_ROWS-1:0]  west_wcol,

  output logic [8*TILE_ROWS-1:0]         east_act,
  output logic [8*TILE_ROWS-1:0]         east_wgt,
  output logic [TILE_ROWS-1:0]           east_valid,
  output logic [TILE_ROWS-1:0]           east_bank,
  output logic [TILE_ROWS-1:0]           east_wvalid,
  output logic [TILE_ROWS-1:0]           east_wbank,
  output logic [COL_BITS*TILE_ROWS-1:0]  east_wcol,

  input  logic [32*COLS_PER_TILE-1:0]    north_sum,
  output logic [32*COLS_PER_TILE-1:0]    south_sum
);

  // The last valid input reaches the east pass registers after COLS_PER_TILE
  // edges, one more edge clears them and writes the last product, and one
  // more writes its sum. Two spare cycles are kept on top of that.
  localparam int HOLD_CYCLES = COLS_PER_TILE + 3;
  localparam int HOLD_BITS   = $clog2(HOLD_CYCLES + 1);

  logic                 reset;
  logic                 arrival;
  logic [HOLD_BITS-1:0] hold;
  logic                 datapath_enable;
  logic                 datapath_clk;

  logic [COLS_PER_TILE-1:0] bank_enable;
  logic [COLS_PER_TILE-1:0] bank_clk;

  logic [TILE_ROWS-1:0][7:0]          act_bus    [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0][7:0]          wgt_bus    [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0]               valid_bus  [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0]               bank_bus   [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0]               wvalid_bus [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0]               wbank_bus  [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0][COL_BITS-1:0] wcol_bus   [COLS_PER_TILE+1];
  logic [TILE_ROWS-1:0]               capture    [COLS_PER_TILE];
  logic [COLS_PER_TILE-1:0][31:0]     sum_bus    [TILE_ROWS+1];

  assign scan_out = 1'b0;

  // stage c reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // datapath clock gate
  assign arrival = (|west_valid) || (|west_wvalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else if (arrival) begin
      hold <= HOLD_BITS'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign datapath_enable = reset || arrival || (hold != '0);

  moe_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // weight bank clock gates
  for (genvar c = 0; c < COLS_PER_TILE; c++) begin : g_bank_gate
    assign bank_enable[c] = reset || (|capture[c]);

    moe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[c])
    );
  end

  // west and east edges
  assign act_bus[0]    = west_act;
  assign wgt_bus[0]    = west_wgt;
  assign valid_bus[0]  = west_valid;
  assign bank_bus[0]   = west_bank;
  assign wvalid_bus[0] = west_wvalid;
  assign wbank_bus[0]  = west_wbank;
  assign wcol_bus[0]   = west_wcol;

  assign east_act    = act_bus[COLS_PER_TILE];
  assign east_wgt    = wgt_bus[COLS_PER_TILE];
  assign east_valid  = valid_bus[COLS_PER_TILE];
  assign east_bank   = bank_bus[COLS_PER_TILE];
  assign east_wvalid = wvalid_bus[COLS_PER_TILE];
  assign east_wbank  = wbank_bus[COLS_PER_TILE];
  assign east_wcol   = wcol_bus[COLS_PER_TILE];

  // north and south edges
  assign sum_bus[0] = north_sum;
  assign south_sum  = sum_bus[TILE_ROWS];

  // element grid
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS_PER_TILE; c++) begin : g_col
      moe_pe u_pe (
        .clk         (datapath_clk),
        .bank_clk    (bank_clk[c]),
        .reset       (reset),
        .west_act    (act_bus[c][r]),
        .west_wgt    (wgt_bus[c][r]),
        .west_valid  (valid_bus[c][r]),
        .west_bank   (bank_bus[c][r]),
        .west_wvalid (wvalid_bus[c][r]),
        .west_wbank  (wbank_bus[c][r]),
        .west_wcol   (wcol_bus[c][r]),
        .east_act    (act_bus[c+1][r]),
        .east_wgt    (wgt_bus[c+1][r]),
        .east_valid  (valid_bus[c+1][r]),
        .east_bank   (bank_bus[c+1][r]),
        .east_wvalid (wvalid_bus[c+1][r]),
        .east_wbank  (wbank_bus[c+1][r]),
        .east_wcol   (wcol_bus[c+1][r]),
        .north_sum   (sum_bus[r][c]),
        .south_sum   (sum_bus[r+1][c]),
        .capture     (capture[c][r])
      );
    end
  end

  // no valid bit may stay behind a closed gate
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !datapath_enable |-> (valid_bus[COLS_PER_TILE] == '0) && (wvalid_bus[COLS_PER_TILE] == '0));

endmodule
