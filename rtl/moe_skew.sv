module moe_skew
  import moe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     skew_valid,
  input  logic                     skew_bank,
  input  logic [ACT_WIDTH-1:0]     skew_act,
  input  logic                     skew_wvalid,
  input  logic                     skew_wbank,
  input  logic [COL_BITS-1:0]      skew_wcol,
  input  logic [WGT_WIDTH-1:0]     skew_wgt,

  output logic [ACT_WIDTH-1:0]     row_act,
  output logic [WGT_WIDTH-1:0]     row_wgt,
  output logic [ROWS-1:0]          row_valid,
  output logic [ROWS-1:0]          row_bank,
  output logic [ROWS-1:0]          row_wvalid,
  output logic [ROWS-1:0]          row_wbank,
  output logic [COL_BITS*ROWS-1:0] row_wcol
);

  localparam int TAG_STAGES = CLIMB_STAGES + ROWS - 1;

  logic [TAG_STAGES-1:0]               valid_line;
  logic [TAG_STAGES-1:0]               wvalid_line;
  logic [TAG_STAGES-1:0]               bank_line;
  logic [TAG_STAGES-1:0]               wbank_line;
  logic [TAG_STAGES-1:0][COL_BITS-1:0] wcol_line;

  // shared tag line
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line  <= '0;
      wvalid_line <= '0;
    end else begin
      valid_line  <= {valid_line[TAG_STAGES-2:0], skew_valid};
      wvalid_line <= {wvalid_line[TAG_STAGES-2:0], skew_wvalid};
    end
  end

  always_ff @(posedge clk) begin
    bank_line  <= {bank_line[TAG_STAGES-2:0], skew_bank};
    wbank_line <= {wbank_line[TAG_STAGES-2:0], skew_wbank};
    wcol_line  <= {wcol_line[TAG_STAGES-2:0], skew_wcol};
  end

  // byte lanes, row r delayed CLIMB_STAGES + r
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int DEPTH = CLIMB_STAGES + r;

    localparam logic [7:0] ENTRY_INVERT = ((DEPTH - 1) % 2 == 0) ? 8'hFF : 8'h00;

    logic [DEPTH-1:0][7:0] act_line;
    logic [DEPTH-1:0][7:0] wgt_line;

    // Every stage holds the complement of the one before, and the last one holds the complement of the
    // byte. The kit's scan flops have only an inverted output, so each stage then drives the next
    // without an inverter.
    always_ff @(posedge clk) begin
      act_line[0] <= skew_act[8*r +: 8] ^ ENTRY_INVERT;
      wgt_line[0] <= skew_wgt[8*r +: 8] ^ ENTRY_INVERT;
      for (int stage = 1; stage < DEPTH; stage++) begin
        act_line[stage] <= ~act_line[stage-1];
        wgt_line[stage] <= ~wgt_line[stage-1];
      end
    end

    assign row_act[8*r +: 8] = ~act_line[DEPTH-1];
    assign row_wgt[8*r +: 8] = ~wgt_line[DEPTH-1];

    assign row_valid[r]  = valid_line[DEPTH-1];
    assign row_wvalid[r] = wvalid_line[DEPTH-1];
    assign row_bank[r]   = bank_line[DEPTH-1];
    assign row_wbank[r]  = wbank_line[DEPTH-1];
    assign row_wcol[COL_BITS*r +: COL_BITS] = wcol_line[DEPTH-1];
  end

endmodule
