module moe_weight_in
  import moe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 core_up,
  input  logic                 cfg_valid,

  input  logic                 wgt_valid,
  output logic                 wgt_ready,
  input  logic [WGT_WIDTH-1:0] wgt_data,

  output logic                 wgt_head_valid,
  output logic [WGT_WIDTH-1:0] wgt_head_data,
  output logic [COL_BITS-1:0]  wgt_head_col,
  input  logic                 wgt_pop
);

  // the skid's two entries are the weight queue
  moe_skid #(
    .WIDTH (WGT_WIDTH)
  ) u_wgt_skid (
    .clk       (clk),
    .reset     (reset),
    .allow     (core_up & cfg_valid),
    .in_valid  (wgt_valid),
    .in_ready  (wgt_ready),
    .in_data   (wgt_data),
    .out_valid (wgt_head_valid),
    .out_ready (wgt_pop),
    .out_data  (wgt_head_data)
  );

  // column within the group
  always_ff @(posedge clk) begin
    if (reset) begin
      wgt_head_col <= '0;
    end else if (wgt_pop) begin
      if (wgt_head_col == COL_BITS'(COLS - 1)) begin
        wgt_head_col <= '0;
      end else begin
        wgt_head_col <= wgt_head_col + 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) wgt_pop |-> wgt_head_valid);

endmodule
