module moe_accum
  import moe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 acc_valid,
  input  logic [SLOT_BITS-1:0] acc_slot,
  input  logic                 acc_first,
  input  logic                 acc_last,
  input  logic                 acc_batch_end,

  input  logic [32*COLS-1:0]   array_sum,

  input  logic                 drain_ren,
  input  logic [SLOT_BITS-1:0] drain_raddr,
  output logic [32*COLS-1:0]   drain_rdata,

  output logic                 batch_done
);

  localparam int REGFILES = COLS / 2;

  // cycle, counted from the tag, in which both sums of regfile k are ready to add
  function automatic int arrival(int k);
    return ARRAY_LATENCY + 2 * k + 1 + ((2 * k < COLS_PER_TILE) ? 1 : 0);
  endfunction

  localparam int DONE_STAGE = arrival(REGFILES - 1) + 2;

  logic                 tag_valid [1:DONE_STAGE];
  logic [SLOT_BITS-1:0] tag_slot  [1:DONE_STAGE];
  logic                 tag_first [1:DONE_STAGE];
  logic                 tag_end   [1:DONE_STAGE];

  logic [REGFILES-1:0]  acc_ren;

  // tag delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= DONE_STAGE; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= acc_valid;
      for (int stage = 2; stage <= DONE_STAGE; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[1]  <= acc_slot;
    tag_first[1] <= acc_first;
    tag_end[1]   <= acc_batch_end;
    for (int stage = 2; stage <= DONE_STAGE; stage++) begin
      tag_slot[stage]  <= tag_slot[stage - 1];
      tag_first[stage] <= tag_first[stage - 1];
      tag_end[stage]   <= tag_end[stage - 1];
    end
  end

  // regfile k holds columns 2k and 2k+1
  for (genvar k = 0; k < REGFILES; k++) begin : g_rf
    localparam int READ_STAGE  = arrival(k) - 1;
    localparam int ADD_STAGE   = arrival(k);
    localparam int WRITE_STAGE = arrival(k) + 1;

    logic [31:0]          even_sum;
    logic [31:0]          odd_sum;
    logic                 ren;
    logic [SLOT_BITS-1:0] raddr;
    logic [63:0]          rdata;
    logic [63:0]          previous;
    logic [63:0]          wdata;

    // align the column pair
    if (2 * k < COLS_PER_TILE) begin : g_far
      logic [31:0] even_stage [2];
      logic [31:0] odd_stage;

      always_ff @(posedge clk) begin
        even_stage[0] <= array_sum[64*k +: 32];
        even_stage[1] <= even_stage[0];
        odd_stage     <= array_sum[64*k+32 +: 32];
      end

      assign even_sum = even_stage[1];
      assign odd_sum  = odd_stage;
    end else begin : g_near
      logic [31:0] even_stage;

      always_ff @(posedge clk) begin
        even_stage <= array_sum[64*k +: 32];
      end

      assign even_sum = even_stage;
      assign odd_sum  = array_sum[64*k+32 +: 32];
    end

    // read one cycle ahead of the sums
    assign acc_ren[k] = tag_valid[READ_STAGE] && !tag_first[READ_STAGE];
    assign ren        = acc_ren[k] || drain_ren;
    assign raddr      = drain_ren ? drain_raddr : tag_slot[READ_STAGE];

    // add, the first slice starts from zero
    assign previous = tag_first[ADD_STAGE] ? 64'd0 : rdata;

    always_ff @(posedge clk) begin
      if (tag_valid[ADD_STAGE]) begin
        wdata[31:0]  <= previous[31:0] + even_sum;
        wdata[63:32] <= previous[63:32] + odd_sum;
      end
    end

    moe_rf_128x64 u_rf (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata),
      .wen   (tag_valid[WRITE_STAGE]),
      .waddr (tag_slot[WRITE_STAGE]),
      .wdata (wdata)
    );

    assign drain_rdata[64*k +: 64] = rdata;

    // one read and one write per regfile and cycle
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(drain_ren && acc_ren[k]));

    // a drain read must not meet a write of the same slot still in flight
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(drain_ren && tag_valid[ADD_STAGE] && tag_slot[ADD_STAGE] == drain_raddr));
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(drain_ren && tag_valid[WRITE_STAGE] && tag_slot[WRITE_STAGE] == drain_raddr));
  end

  assign batch_done = tag_valid[DONE_STAGE] && tag_end[DONE_STAGE];

  // slot spacing, so that a read never overtakes the write-back of the same slot
  for (genvar stage = 1; stage < SLOT_SPACING; stage++) begin : g_spacing
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(acc_valid && tag_valid[stage] && tag_slot[stage] == acc_slot));
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(acc_valid && acc_batch_end && !acc_last));

endmodule
