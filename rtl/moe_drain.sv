module moe_drain
  import moe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            batch_done,

  // pair p at [p*8 +: 8], pair p expert e at [(p*8+e)*W +: W]
  input  logic [2*COUNT_BITS-1:0]         ctx_assignments,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_base,
  input  logic [2*EXPERTS*16-1:0]         ctx_scale,

  output logic                            drain_rd_en,
  output logic                            drain_rd_pair,
  output logic [SLOT_BITS-1:0]            drain_rd_index,
  // run start and the spare bit of an entry are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0]          drain_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                            drain_ren,
  output logic [SLOT_BITS-1:0]            drain_raddr,
  input  logic [32*COLS-1:0]              drain_rdata,

  output logic                            drain_slot_read,
  output logic [SLOT_BITS-1:0]            drain_slot,
  output logic                            drain_done,
  output logic [1:0]                      pair_release,
  output logic [7:0]                      batches_sent,

  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [RES_WIDTH-1:0]            res_data
);

  localparam int BEATS         = COLS / 4;
  localparam int LANE_LATENCY  = 5;
  // a pop reaches the next issued beat at the result register 16 cycles later, so the fifo and
  // the result register together must hold at least 16 beats to keep the stream at full rate
  localparam int FIFO_DEPTH    = 16;
  localparam int CAPACITY      = FIFO_DEPTH + 1;
  localparam int CREDIT_BITS   = $clog2(CAPACITY + 1);
  localparam int BEAT_BITS     = $clog2(BEATS);

  logic [1:0]                 batches_waiting;
  logic                       walking;
  logic                       walk_pair;
  logic [SLOT_BITS-1:0]       walk_index;
  logic [COUNT_BITS-1:0]      walk_assignments;
  logic [BEAT_BITS-1:0]       walk_gap;
  logic [CREDIT_BITS-1:0]     credits;
  logic                       start;
  logic                       issue;
  logic                       issue_last;
  logic                       pop;

  logic                       read_valid;
  logic                       read_first;
  logic                       read_last;

  logic                       entry_valid;
  logic                       entry_first;
  logic                       entry_last;
  logic                       entry_pair;
  logic [25:0]                entry;
  logic [EXPERT_BITS-1:0]     entry_expert;
  logic [EXPERT_BITS:0]       entry_context;
  logic [SLOT_BITS-1:0]       entry_base;
  logic [SLOT_BITS-1:0]       rank [EXPERTS];

  logic                       slot_valid;
  logic                       slot_last;
  logic                       slot_pair;
  logic [SLOT_BITS-1:0]       slot;
  logic [15:0]                slot_gate;
  logic [15:0]                slot_scale;
  logic [6:0]                 slot_token;
  logic [15:0]                factor;

  logic                       sums_ready;
  logic [32*COLS-1:0]         sums;

  logic                       beat_active;
  logic [BEAT_BITS-1:0]       beat;
  logic                       beat_last;
  logic [6:0]                 beat_token;

  logic                       lane_tag_valid [LANE_LATENCY];
  logic                       lane_tag_last  [LANE_LATENCY];
  logic [6:0]                 lane_tag_token [LANE_LATENCY];
  logic [3:0]                 lane_valid;
  logic [15:0]                lane_value [4];

  logic                       push;
  logic [RES_WIDTH-1:0]       push_data;

  // batch walk
  assign start      = !walking && batches_waiting != 2'd0;
  assign issue      = walking && walk_gap == '0 && credits >= CREDIT_BITS'(BEATS);
  assign issue_last = {1'b0, walk_index} == walk_assignments - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      batches_waiting <= 2'd0;
      walking         <= 1'b0;
      walk_pair       <= 1'b0;
      walk_gap        <= '0;
      drain_rd_en     <= 1'b0;
    end else begin
      batches_waiting <= batches_waiting + {1'b0, batch_done} - {1'b0, start};
      drain_rd_en     <= issue;

      if (start) begin
        walking <= 1'b1;
      end else if (issue && issue_last) begin
        walking   <= 1'b0;
        walk_pair <= !walk_pair;
      end

      if (issue) begin
        walk_gap <= BEAT_BITS'(BEATS - 1);
      end else if (walk_gap != '0) begin
        walk_gap <= walk_gap - BEAT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_index       <= '0;
      walk_assignments <= ctx_assignments[walk_pair*COUNT_BITS +: COUNT_BITS];
    end else if (issue) begin
      walk_index <= walk_index + SLOT_BITS'(1);
    end

    if (issue) begin
      drain_rd_pair  <= walk_pair;
      drain_rd_index <= walk_index;
      read_first     <= walk_index == '0;
      read_last      <= issue_last;
    end
  end

  // slot map entry
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_valid  <= drain_rd_en;
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry       <= drain_rd_data[25:0];
      entry_first <= read_first;
      entry_last  <= read_last;
      entry_pair  <= drain_rd_pair;
    end
  end

  // slot = base + rank
  assign entry_expert  = entry[18:16];
  assign entry_context = {entry_pair, entry_expert};
  assign entry_base    = ctx_base[entry_context*COUNT_BITS +: SLOT_BITS];

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      for (int e = 0; e < EXPERTS; e++) begin
        if (entry_first) begin
          rank[e] <= SLOT_BITS'(e == int'(entry_expert));
        end else if (e == int'(entry_expert)) begin
          rank[e] <= rank[e] + SLOT_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      slot       <= entry_base + (entry_first ? SLOT_BITS'(0) : rank[entry_expert]);
      slot_gate  <= entry[15:0];
      slot_scale <= ctx_scale[entry_context*16 +: 16];
      slot_token <= entry[25:19];
      slot_last  <= entry_last;
      slot_pair  <= entry_pair;
    end
  end

  assign drain_ren       = slot_valid;
  assign drain_raddr     = slot;
  assign drain_slot_read = slot_valid;
  assign drain_slot      = slot;

  // the pair is released once its context has been read for the last entry
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done   <= 1'b0;
      pair_release <= 2'b00;
    end else begin
      drain_done   <= slot_valid && slot_last;
      pair_release <= {slot_valid && slot_last && slot_pair, slot_valid && slot_last && !slot_pair};
    end
  end

  // scale times gate, ready with the sums
  moe_bf16_mul u_factor (
    .clk     (clk),
    .a       (slot_scale),
    .b       (slot_gate),
    .product (factor)
  );

  // regfile sums and beats of four columns
  always_ff @(posedge clk) begin
    if (reset) begin
      sums_ready <= 1'b0;
    end else begin
      sums_ready <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      sums       <= drain_rdata;
      beat_last  <= slot_last;
      beat_token <= slot_token;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_active <= 1'b0;
      beat        <= '0;
    end else if (sums_ready) begin
      beat_active <= 1'b1;
      beat        <= '0;
    end else if (beat_active) begin
      beat_active <= beat != BEAT_BITS'(BEATS - 1);
      beat        <= beat + BEAT_BITS'(1);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    moe_out_lane u_lane (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (beat_active),
      .in_sum    (sums[(4*beat+lane)*32 +: 32]),
      .in_factor (factor),
      .out_valid (lane_valid[lane]),
      .out_value (lane_value[lane])
    );
  end

  // token and last flag beside the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++) begin
        lane_tag_valid[stage] <= 1'b0;
      end
    end else begin
      lane_tag_valid[0] <= beat_active;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        lane_tag_valid[stage] <= lane_tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_tag_last[0]  <= beat_last && beat == BEAT_BITS'(BEATS - 1);
    lane_tag_token[0] <= beat_token;
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      lane_tag_last[stage]  <= lane_tag_last[stage - 1];
      lane_tag_token[stage] <= lane_tag_token[stage - 1];
    end
  end

  assign push      = lane_tag_valid[LANE_LATENCY-1];
  assign push_data = {lane_tag_last[LANE_LATENCY-1], lane_tag_token[LANE_LATENCY-1],
                      lane_value[3], lane_value[2], lane_value[1], lane_value[0]};

  // output fifo
  moe_result_fifo #(
    .WIDTH (RES_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  assign pop = res_valid && res_ready;

  // credits cover every beat from issue to the result register
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(CAPACITY);
    end else begin
      credits <= credits - (issue ? CREDIT_BITS'(BEATS) : '0) + {{(CREDIT_BITS-1){1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batches_sent <= 8'd0;
    end else if (pop && res_data[RES_WIDTH-1]) begin
      batches_sent <= batches_sent + 8'd1;
    end
  end

  // the lanes and the tag line have the same latency
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lane_valid == {4{push}});

endmodule
