module moe_sched
  import moe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic [2*EXPERTS*COUNT_BITS-1:0]     ctx_base,
  input  logic [2*EXPERTS*COUNT_BITS-1:0]     ctx_count,
  input  logic [2*EXPERTS-1:0]                ctx_nonempty,

  input  logic [1:0]                          abuf_full,
  input  logic [5:0]                          abuf_meta,
  output logic                                abuf_rd_en,
  output logic                                abuf_rd_q,
  output logic [SLOT_BITS-1:0]                abuf_rd_slot,
  input  logic [ACT_WIDTH-1:0]                abuf_rd_data,
  output logic [1:0]                          abuf_release,

  input  logic                                wgt_head_valid,
  input  logic [WGT_WIDTH-1:0]                wgt_head_data,
  input  logic [COL_BITS-1:0]                 wgt_head_col,
  output logic                                wgt_pop,

  input  logic                                drain_slot_read,
  input  logic [SLOT_BITS-1:0]                drain_slot,
  input  logic                                drain_done,

  output logic                                skew_valid,
  output logic                                skew_bank,
  output logic [ACT_WIDTH-1:0]                skew_act,
  output logic                                skew_wvalid,
  output logic                                skew_wbank,
  output logic [COL_BITS-1:0]                 skew_wcol,
  output logic [WGT_WIDTH-1:0]                skew_wgt,

  output logic                                acc_valid,
  output logic [SLOT_BITS-1:0]                acc_slot,
  output logic                                acc_first,
  output logic                                acc_last,
  output logic                                acc_batch_end
);

  localparam int HISTORY = SLOT_SPACING - 1;

  // last slot of every group, and the first two groups of each pair
  logic [SLOT_BITS-1:0]   group_last [2][EXPERTS];
  logic [SLOT_BITS-1:0]   lead_last [2];
  logic                   follow_valid [2];
  logic [EXPERT_BITS-1:0] follow_expert [2];
  logic [SLOT_BITS-1:0]   follow_last [2];

  function automatic logic [EXPERT_BITS:0] lowest_above(logic [EXPERTS-1:0] mask, logic [EXPERT_BITS:0] floor);
    logic [EXPERT_BITS:0] found;
    found = '0;
    for (int e = EXPERTS - 1; e >= 0; e--) begin
      if (mask[e] && e >= 32'(floor)) begin
        found = {1'b1, e[EXPERT_BITS-1:0]};
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    logic [SLOT_BITS-1:0]   last;
    logic [EXPERT_BITS:0]   lead;
    logic [EXPERT_BITS:0]   follow;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < EXPERTS; e++) begin
        last = SLOT_BITS'(ctx_base[(p*EXPERTS+e)*COUNT_BITS +: COUNT_BITS] + ctx_count[(p*EXPERTS+e)*COUNT_BITS +: COUNT_BITS] - 1'b1);
        group_last[p][e] <= last;
      end
      lead   = lowest_above(ctx_nonempty[p*EXPERTS +: EXPERTS], '0);
      follow = lead[EXPERT_BITS] ? lowest_above(ctx_nonempty[p*EXPERTS +: EXPERTS], {1'b0, lead[EXPERT_BITS-1:0]} + 1'b1) : '0;
      lead_last[p]     <= group_last[p][lead[EXPERT_BITS-1:0]];
      follow_valid[p]  <= follow[EXPERT_BITS];
      follow_expert[p] <= follow[EXPERT_BITS-1:0];
      follow_last[p]   <= group_last[p][follow[EXPERT_BITS-1:0]];
    end
  end

  // slice being issued
  logic                   slice_valid;
  logic                   slice_q;
  logic                   slice_pair;
  logic                   slice_first;
  logic                   slice_last;
  logic [SLOT_BITS-1:0]   slot;
  logic [SLOT_BITS-1:0]   slot_group_last;
  logic                   next_valid;
  logic [EXPERT_BITS-1:0] next_expert;
  logic [SLOT_BITS-1:0]   next_last;
  logic                   slot_bank;

  // weight side, groups loaded ahead of the running group
  logic [1:0]             ahead;
  logic                   weight_bank;

  logic [SLOTS-1:0]       pending;
  logic [1:0]             drains_owed;
  logic [HISTORY-1:0]     recent_valid;
  logic [SLOT_BITS-1:0]   recent_slot [HISTORY];

  // decision
  logic                   weight_issue;
  logic                   weight_final;
  logic                   group_loaded;
  logic                   recent_hit;
  logic                   port_free;
  logic                   slot_issue;
  logic                   group_done;
  logic                   slice_done;
  logic                   batch_done;
  logic                   load_q;
  logic                   load;
  logic [EXPERT_BITS:0]   after_next;

  assign weight_issue = wgt_head_valid & (ahead < 2'd2);
  assign weight_final = weight_issue & (wgt_head_col == COL_BITS'(COLS - 1));
  assign group_loaded = (ahead != 2'd0) | weight_final;

  always_comb begin
    recent_hit = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      recent_hit = recent_hit | (recent_valid[i] & recent_slot[i] == slot);
    end
  end

  // first slices wait for the drain to read the slot, later slices for the accumulator read port
  assign port_free  = slice_first ? ~pending[slot] : (drains_owed == 2'd0);
  assign slot_issue = slice_valid & group_loaded & port_free & ~recent_hit;
  assign group_done = slot_issue & (slot == slot_group_last);
  assign slice_done = group_done & ~next_valid;
  assign batch_done = slice_done & slice_last;

  assign wgt_pop = weight_issue;

  // a new slice loads at the end of the last one, or once its buffer fills
  // a buffer whose release is still in flight reads as full for one more cycle and is skipped
  assign load_q = slice_done ? ~slice_q : slice_q;
  assign load   = (slice_done | ~slice_valid) & abuf_full[load_q] & ~abuf_release[load_q];

  assign after_next = lowest_above(ctx_nonempty[slice_pair*EXPERTS +: EXPERTS], {1'b0, next_expert} + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid     <= 1'b0;
      slice_q         <= 1'b0;
      slice_pair      <= 1'b0;
      slice_first     <= 1'b0;
      slice_last      <= 1'b0;
      slot            <= '0;
      slot_group_last <= '0;
      next_valid      <= 1'b0;
      next_expert     <= '0;
      next_last       <= '0;
      slot_bank       <= 1'b0;
      ahead           <= '0;
      weight_bank     <= 1'b0;
      drains_owed     <= '0;
      abuf_release    <= '0;
    end else begin
      abuf_release <= '0;
      if (slice_done) begin
        abuf_release[slice_q] <= 1'b1;
        slice_q               <= ~slice_q;
      end

      if (load) begin
        slice_valid     <= 1'b1;
        slice_pair      <= abuf_meta[3*load_q + 2];
        slice_first     <= abuf_meta[3*load_q + 1];
        slice_last      <= abuf_meta[3*load_q];
        slot            <= '0;
        slot_group_last <= lead_last[abuf_meta[3*load_q + 2]];
        next_valid      <= follow_valid[abuf_meta[3*load_q + 2]];
        next_expert     <= follow_expert[abuf_meta[3*load_q + 2]];
        next_last       <= follow_last[abuf_meta[3*load_q + 2]];
      end else if (slice_done) begin
        slice_valid <= 1'b0;
      end else if (slot_issue) begin
        slot <= slot + 1'b1;
        if (group_done) begin
          slot_group_last <= next_last;
          next_valid      <= after_next[EXPERT_BITS];
          next_expert     <= after_next[EXPERT_BITS-1:0];
          next_last       <= group_last[slice_pair][after_next[EXPERT_BITS-1:0]];
        end
      end

      if (group_done) begin
        slot_bank <= ~slot_bank;
      end
      if (weight_final) begin
        weight_bank <= ~weight_bank;
      end
      ahead       <= ahead + {1'b0, weight_final} - {1'b0, group_done};
      drains_owed <= drains_owed + {1'b0, batch_done} - {1'b0, drain_done};
    end
  end

  // drain and spacing bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      pending      <= '0;
      recent_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (drain_slot_read & drain_slot == k[SLOT_BITS-1:0]) begin
          pending[k] <= 1'b0;
        end else if (slot_issue & slice_first & slot == k[SLOT_BITS-1:0]) begin
          pending[k] <= 1'b1;
        end
      end
      recent_valid <= {recent_valid[HISTORY-2:0], slot_issue};
    end
  end

  always_ff @(posedge clk) begin
    recent_slot[0] <= slot;
    for (int i = 1; i < HISTORY; i++) begin
      recent_slot[i] <= recent_slot[i-1];
    end
  end

  // speculative read of the candidate slot, used only if it issues
  assign abuf_rd_en   = slice_valid;
  assign abuf_rd_q    = slice_q;
  assign abuf_rd_slot = slot;

  // decision stage
  logic                   issue_valid;
  logic                   issue_bank;
  logic [SLOT_BITS-1:0]   issue_slot;
  logic                   issue_first;
  logic                   issue_last;
  logic                   issue_batch_end;
  logic                   load_valid;
  logic                   load_bank;
  logic [COL_BITS-1:0]    load_col;
  logic [WGT_WIDTH-1:0]   load_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid   <= 1'b0;
      load_valid    <= 1'b0;
      skew_valid    <= 1'b0;
      skew_wvalid   <= 1'b0;
      acc_valid     <= 1'b0;
    end else begin
      issue_valid   <= slot_issue;
      load_valid    <= weight_issue;
      skew_valid    <= issue_valid;
      skew_wvalid   <= load_valid;
      acc_valid     <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      issue_bank      <= slot_bank;
      issue_slot      <= slot;
      issue_first     <= slice_first;
      issue_last      <= slice_last;
      issue_batch_end <= batch_done;
    end
    if (weight_issue) begin
      load_bank <= weight_bank;
      load_col  <= wgt_head_col;
      load_data <= wgt_head_data;
    end
  end

  // skew input, two cycles after the decision
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      skew_bank     <= issue_bank;
      skew_act      <= abuf_rd_data;
      acc_slot      <= issue_slot;
      acc_first     <= issue_first;
      acc_last      <= issue_last;
      acc_batch_end <= issue_batch_end;
    end
    if (load_valid) begin
      skew_wbank <= load_bank;
      skew_wcol  <= load_col;
      skew_wgt   <= load_data;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0) slot_issue |-> abuf_full[slice_q]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) slot_issue |-> (ahead != 2'd0 || weight_final));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) weight_issue |-> ahead < 2'd2);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) ahead <= 2'd2);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (slot_issue && slice_first) |-> !pending[slot]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (slot_issue && !slice_first) |-> drains_owed == 2'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_slot_read |-> pending[drain_slot]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(drain_done && !batch_done && drains_owed == 2'd0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(batch_done && !drain_done && drains_owed == 2'd3));

endmodule
