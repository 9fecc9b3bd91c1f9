module moe_dispatch
  import moe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                core_up,
  input  logic                                cfg_valid,

  input  logic                                act_valid,
  output logic                                act_ready,
  input  logic [ACT_WIDTH-1:0]                act_data,

  input  logic [1:0]                          ctx_ready,
  input  logic [2*COUNT_BITS-1:0]             ctx_assignments,
  input  logic [2*SLICE_BITS-1:0]             ctx_slices,
  input  logic [2*EXPERTS*COUNT_BITS-1:0]     ctx_base,

  output logic                                disp_rd_en,
  output logic                                disp_rd_pair,
  output logic [5:0]                          disp_rd_addr,
  input  logic [2*ENTRY_WIDTH-1:0]            disp_rd_data,

  output logic [1:0]                          abuf_full,
  output logic [5:0]                          abuf_meta,
  input  logic                                abuf_rd_en,
  input  logic                                abuf_rd_q,
  input  logic [SLOT_BITS-1:0]                abuf_rd_slot,
  output logic [ACT_WIDTH-1:0]                abuf_rd_data,
  input  logic [1:0]                          abuf_release
);

  // ten entries keep three visible while two reads are in flight at full rate, which the run-end
  // look-ahead needs for one beat a cycle
  localparam int DEPTH      = 10;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 run_start;
    logic                 slice_end;
    logic                 first;
    logic                 last;
    logic                 pair;
  } entry_t;

  // activation stream
  logic                 beat_valid;
  logic                 beat_pop;
  logic [ACT_WIDTH-1:0] beat_data;

  moe_skid #(
    .WIDTH (ACT_WIDTH)
  ) u_act_skid (
    .clk       (clk),
    .reset     (reset),
    .allow     (core_up & cfg_valid),
    .in_valid  (act_valid),
    .in_ready  (act_ready),
    .in_data   (act_data),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  (beat_data)
  );

  // slot-map walk
  logic                  walk_pair;
  logic [5:0]            walk_addr;
  logic [SLICE_BITS-1:0] walk_slice;
  logic [1:0]            pair_walked;
  logic [SLOT_BITS-1:0]  walk_last_index;
  logic [SLICE_BITS-1:0] walk_last_slice;
  logic                  walk_final;
  logic                  walk_second;
  logic                  walk_issue;

  logic [LEVEL_BITS-1:0] queue_level;
  logic                  read_valid;
  logic                  read_second;
  logic                  read_end;
  logic                  read_start;
  logic                  read_first;
  logic                  read_last;
  logic                  read_pair;
  logic                  hold_valid;
  logic                  hold_second;
  logic                  hold_end;
  logic                  hold_start;
  logic                  hold_first;
  logic                  hold_last;
  logic                  hold_pair;
  logic [2*ENTRY_WIDTH-1:0] hold_data;

  assign walk_last_index = SLOT_BITS'(ctx_assignments[walk_pair*COUNT_BITS +: COUNT_BITS] - 1'b1);
  assign walk_last_slice = ctx_slices[walk_pair*SLICE_BITS +: SLICE_BITS] - 1'b1;
  assign walk_final      = walk_addr == walk_last_index[SLOT_BITS-1:1];
  assign walk_second     = ~walk_final | walk_last_index[0];

  // credit counts every entry already read but not yet queued
  assign walk_issue = ctx_ready[walk_pair] & ~pair_walked[walk_pair]
                    & (32'(queue_level) + 2 * 32'(read_valid) + 2 * 32'(hold_valid) + 2 <= DEPTH);

  assign disp_rd_en   = walk_issue;
  assign disp_rd_pair = walk_pair;
  assign disp_rd_addr = walk_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pair   <= 1'b0;
      walk_addr   <= '0;
      walk_slice  <= '0;
      pair_walked <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (~ctx_ready[p]) begin
          pair_walked[p] <= 1'b0;
        end
      end
      if (walk_issue) begin
        if (walk_final) begin
          walk_addr <= '0;
          if (walk_slice == walk_last_slice) begin
            walk_slice             <= '0;
            walk_pair              <= ~walk_pair;
            pair_walked[walk_pair] <= 1'b1;
          end else begin
            walk_slice <= walk_slice + 1'b1;
          end
        end else begin
          walk_addr <= walk_addr + 1'b1;
        end
      end
    end
  end

  // read tags, then the registered slot-map word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= walk_issue;
      hold_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      read_second <= walk_second;
      read_end    <= walk_final;
      read_start  <= walk_addr == '0;
      read_first  <= walk_slice == '0;
      read_last   <= walk_slice == walk_last_slice;
      read_pair   <= walk_pair;
    end
    if (read_valid) begin
      hold_second <= read_second;
      hold_end    <= read_end;
      hold_start  <= read_start;
      hold_first  <= read_first;
      hold_last   <= read_last;
      hold_pair   <= read_pair;
      hold_data   <= disp_rd_data;
    end
  end

  // rank recount, restarted at every slice
  logic [COUNT_BITS-1:0]  rank [EXPERTS];
  logic [COUNT_BITS-1:0]  rank_now [EXPERTS];
  logic [EXPERT_BITS-1:0] expert0;
  logic [EXPERT_BITS-1:0] expert1;
  logic [SLOT_BITS-1:0]   slot0;
  logic [COUNT_BITS-1:0]  slot1;
  entry_t                 push_entry [2];
  logic [1:0]             push_count;

  assign expert0 = hold_data[18:16];
  assign expert1 = hold_data[ENTRY_WIDTH+18:ENTRY_WIDTH+16];

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      rank_now[e] = hold_start ? '0 : rank[e];
    end
  end

  assign slot0 = SLOT_BITS'(ctx_base[(hold_pair*EXPERTS + 32'(expert0))*COUNT_BITS +: COUNT_BITS] + rank_now[expert0]);
  assign slot1 = ctx_base[(hold_pair*EXPERTS + 32'(expert1))*COUNT_BITS +: COUNT_BITS] + rank_now[expert1]
               + COUNT_BITS'(expert0 == expert1);

  always_comb begin
    push_entry[0].slot      = slot0;
    push_entry[0].run_start = hold_data[26];
    push_entry[0].slice_end = hold_end & ~hold_second;
    push_entry[0].first     = hold_first;
    push_entry[0].last      = hold_last;
    push_entry[0].pair      = hold_pair;
    push_entry[1].slot      = slot1[SLOT_BITS-1:0];
    push_entry[1].run_start = hold_data[ENTRY_WIDTH+26];
    push_entry[1].slice_end = hold_end;
    push_entry[1].first     = hold_first;
    push_entry[1].last      = hold_last;
    push_entry[1].pair      = hold_pair;
    push_count              = hold_valid ? (hold_second ? 2'd2 : 2'd1) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < EXPERTS; e++) begin
        rank[e] <= '0;
      end
    end else if (hold_valid) begin
      for (int e = 0; e < EXPERTS; e++) begin
        rank[e] <= rank_now[e] + COUNT_BITS'(expert0 == e[EXPERT_BITS-1:0])
                 + COUNT_BITS'(hold_second & expert1 == e[EXPERT_BITS-1:0]);
      end
    end
  end

  // entry queue, head at place 0
  entry_t queue [DEPTH];
  entry_t head0;
  entry_t head1;
  logic   head2_run_start;
  logic   have0;
  logic   have1;
  logic   have2;

  assign head0 = queue[0];
  assign head1 = queue[1];
  assign head2_run_start = queue[2].run_start;
  assign have0 = queue_level >= LEVEL_BITS'(1);
  assign have1 = queue_level >= LEVEL_BITS'(2);
  assign have2 = queue_level >= LEVEL_BITS'(3);

  // beat writes
  // a run's end is seen one entry ahead. When that entry is not queued yet the beat is kept and
  // dropped later in a cycle without writes (stale)
  logic        fill_q;
  logic        beat_used;
  logic        stale;
  logic        write0;
  logic        write1;
  logic        run_end;
  logic        slice_done;
  logic [2:0]  slice_meta;
  logic [1:0]  pop_count;

  assign stale   = beat_used & have0 & head0.run_start;
  assign write0  = have0 & ~stale & beat_valid & ~abuf_full[fill_q];
  assign write1  = write0 & have1 & ~head1.run_start & (head1.slot[0] != head0.slot[0]);
  assign run_end = write1 ? (head1.slice_end | (have2 & head2_run_start))
                          : (head0.slice_end | (have1 & head1.run_start));

  assign beat_pop    = stale | (write0 & run_end);
  assign slice_done  = write1 ? head1.slice_end : (write0 & head0.slice_end);
  assign slice_meta  = write1 ? {head1.pair, head1.first, head1.last} : {head0.pair, head0.first, head0.last};
  assign pop_count   = {1'b0, write0} + {1'b0, write1};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_level <= '0;
      beat_used   <= 1'b0;
      fill_q      <= 1'b0;
      abuf_full   <= '0;
      abuf_meta   <= '0;
    end else begin
      queue_level <= queue_level + LEVEL_BITS'(push_count) - LEVEL_BITS'(pop_count);

      if (beat_pop) begin
        beat_used <= 1'b0;
      end else if (write0) begin
        beat_used <= 1'b1;
      end

      for (int q = 0; q < 2; q++) begin
        if (abuf_release[q]) begin
          abuf_full[q] <= 1'b0;
        end
      end

      // the meta halves are written separately. An offset of 3*fill_q becomes a shift by a negative
      // amount in the synthesized netlist, and the simulator reads that part-select wrongly
      if (slice_done) begin
        abuf_full[fill_q] <= 1'b1;
        if (fill_q) begin
          abuf_meta[5:3] <= slice_meta;
        end else begin
          abuf_meta[2:0] <= slice_meta;
        end
        fill_q <= ~fill_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    int source;
    for (int i = 0; i < DEPTH; i++) begin
      source = i + 32'(pop_count);
      if (source < 32'(queue_level)) begin
        queue[i] <= queue[source % DEPTH];
      end else if (source - 32'(queue_level) < 32'(push_count)) begin
        queue[i] <= push_entry[(source - 32'(queue_level)) % 2];
      end
    end
  end

  // activation buffer, pair q bank b holds slot 2a+b at address a
  logic [ACT_WIDTH-1:0] abuf_rdata [2][2];
  logic                 read_sel_q;
  logic                 read_sel_bank;
  logic [1:0]           bank_write;
  logic [5:0]           bank_addr [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = (write0 & head0.slot[0] == b[0]) | (write1 & head1.slot[0] == b[0]);
      bank_addr[b]  = (write0 & head0.slot[0] == b[0]) ? head0.slot[SLOT_BITS-1:1] : head1.slot[SLOT_BITS-1:1];
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_abuf
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic write;
      logic read;

      assign write = bank_write[b] & fill_q == q[0];
      assign read  = abuf_rd_en & abuf_rd_q == q[0] & abuf_rd_slot[0] == b[0];

      moe_sram_64x256 u_abuf (
        .clk   (clk),
        .ce    (write | read),
        .we    (write),
        .addr  (write ? bank_addr[b] : abuf_rd_slot[SLOT_BITS-1:1]),
        .wdata (beat_data),
        .rdata (abuf_rdata[q][b])
      );

      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write && read));
    end
  end

  always_ff @(posedge clk) begin
    if (abuf_rd_en) begin
      read_sel_q    <= abuf_rd_q;
      read_sel_bank <= abuf_rd_slot[0];
    end
  end

  assign abuf_rd_data = abuf_rdata[read_sel_q][read_sel_bank];

  // invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write0 && write1 && head0.slot[0] == head1.slot[0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (write0 && !head0.run_start) |-> beat_used);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) 32'(queue_level) + 32'(push_count) - 32'(pop_count) <= DEPTH);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write1 |-> !head0.slice_end);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) abuf_rd_en |-> abuf_full[abuf_rd_q]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (abuf_release & ~abuf_full) == 2'b00);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) hold_valid |-> 32'(slot1) < SLOTS || !hold_second);

endmodule
