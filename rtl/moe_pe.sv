module moe_pe
  import moe_pkg::*;
(
  input  logic                clk,
  input  logic                bank_clk,
  input  logic                reset,

  input  logic [7:0]          west_act,
  input  logic [7:0]          west_wgt,
  input  logic                west_valid,
  input  logic                west_bank,
  input  logic                west_wvalid,
  input  logic                west_wbank,
  input  logic [COL_BITS-1:0] west_wcol,

  output logic [7:0]          east_act,
  output logic [7:0]          east_wgt,
  output logic                east_valid,
  output logic                east_bank,
  output logic                east_wvalid,
  output logic                east_wbank,
  output logic [COL_BITS-1:0] east_wcol,

  input  logic [31:0]         north_sum,
  output logic [31:0]         south_sum,

  output logic                capture
);

  logic [7:0]  weight [2];
  logic [15:0] product;

  // pass registers
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid  <= 1'b0;
      east_wvalid <= 1'b0;
    end else begin
      east_valid  <= west_valid;
      east_wvalid <= west_wvalid;
    end
  end

  always_ff @(posedge clk) begin
    east_act   <= west_act;
    east_wgt   <= west_wgt;
    east_bank  <= west_bank;
    east_wbank <= west_wbank;
    east_wcol  <= west_wcol - COL_BITS'(1);
  end

  // weight banks
  assign capture = west_wvalid && (west_wcol == '0);

  always_ff @(posedge bank_clk) begin
    if (capture) begin
      weight[west_wbank] <= west_wgt;
    end
  end

  // multiply and accumulate
  always_ff @(posedge clk) begin
    product   <= $signed(east_act) * $signed(weight[east_bank]);
    south_sum <= north_sum + {{16{product[15]}}, product};
  end

endmodule
