module moe_reset_tree #(
  parameter int TILE_COUNT = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  reset,
  output logic [TILE_COUNT-1:0] tile_rst_n,
  output logic                  core_up
);

  logic       rst_n_sync;
  logic [2:0] up_delay;

  moe_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // stage a for the top, stage b for the tiles
  always_ff @(posedge clk) begin
    reset      <= ~rst_n_sync;
    tile_rst_n <= {TILE_COUNT{~reset}};
  end

  // the tiles add their own stage, so core_up must not rise before three cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      up_delay <= 3'd0;
    end else begin
      up_delay <= {up_delay[1:0], 1'b1};
    end
  end

  assign core_up = up_delay[2];

endmodule
