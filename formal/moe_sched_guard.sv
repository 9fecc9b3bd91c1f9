module moe_sched_guard
  import moe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_base,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_count,
  input  logic [2*EXPERTS-1:0]            ctx_nonempty,
  input  logic [1:0]                      abuf_full,
  input  logic [5:0]                      abuf_meta,
  input  logic [1:0]                      abuf_release,
  input  logic                            drain_slot_read,
  input  logic [SLOT_BITS-1:0]            drain_slot,
  input  logic                            drain_done,
  input  logic                            acc_valid,
  input  logic                            acc_batch_end,
  input  logic [SLOT_BITS-1:0]            group_last [2][EXPERTS],
  input  logic                            slice_valid,
  input  logic                            slice_q,
  input  logic                            slice_pair,
  input  logic                            slice_first,
  input  logic                            slice_last,
  input  logic [SLOT_BITS-1:0]            slot,
  input  logic [SLOT_BITS-1:0]            slot_group_last,
  input  logic                            next_valid,
  input  logic [EXPERT_BITS-1:0]          next_expert,
  input  logic [SLOT_BITS-1:0]            next_last,
  input  logic [SLOTS-1:0]                pending,
  input  logic [1:0]                      drains_owed,
  input  logic                            slot_issue,
  input  logic                            slice_done,
  input  logic                            batch_done,
  input  logic                            load,
  input  logic                            load_q,
  input  logic                            issue_valid,
  input  logic                            issue_batch_end
);

  logic       fill_next;
  logic       expect_later;
  logic       expect_pair;
  logic [1:0] batches_owed;
  logic       slot0_read;

  moe_sched_environment u_environment (
    .clk             (clk),
    .reset           (reset),
    .ctx_base        (ctx_base),
    .ctx_count       (ctx_count),
    .ctx_nonempty    (ctx_nonempty),
    .abuf_full       (abuf_full),
    .abuf_meta       (abuf_meta),
    .abuf_release    (abuf_release),
    .drain_slot_read (drain_slot_read),
    .drain_slot      (drain_slot),
    .drain_done      (drain_done),
    .acc_valid       (acc_valid),
    .acc_batch_end   (acc_batch_end),
    .fill_next       (fill_next),
    .expect_later    (expect_later),
    .expect_pair     (expect_pair),
    .batches_owed    (batches_owed),
    .slot0_read      (slot0_read)
  );

  // last slot of a pair's highest nonempty group
  function automatic logic [SLOT_BITS-1:0] final_slot(logic pair);
    logic [EXPERT_BITS-1:0] highest;
    highest = '0;
    for (int e = 0; e < EXPERTS; e++) begin
      if (ctx_nonempty[pair*EXPERTS + e]) begin
        highest = e[EXPERT_BITS-1:0];
      end
    end
    return group_last[pair][highest];
  endfunction

  // successor of a slice {pair, first, last}
  function automatic logic [1:0] successor(logic [2:0] meta);
    return {meta[2] ^ meta[0], meta[0]};
  endfunction

  // slice loaded since reset, running slice issued, batch issued slot 0, slice ended a cycle ago
  logic loaded;
  logic issued;
  logic batch_open;
  logic past_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded     <= 1'b0;
      issued     <= 1'b0;
      batch_open <= 1'b0;
      past_done  <= 1'b0;
    end else begin
      loaded     <= loaded | load;
      issued     <= load ? 1'b0 : issued | slot_issue;
      batch_open <= (batch_open | (slot_issue & slice_first & slot == '0)) & ~batch_done;
      past_done  <= slice_done;
    end
  end

  logic       other;
  logic [2:0] running;
  logic [2:0] meta [2];
  logic [1:0] expected;
  logic [1:0] after_running;
  logic [1:0] after_last;
  logic [2:0] in_flight;
  logic [2:0] open_slot0;
  logic       mutant_load;

  assign other         = ~slice_q;
  assign running       = {slice_pair, slice_first, slice_last};
  assign meta[0]       = abuf_meta[2:0];
  assign meta[1]       = abuf_meta[5:3];
  assign expected      = {expect_pair, ~expect_later};
  assign after_running = successor(running);
  assign after_last    = loaded ? after_running : 2'b01;
  assign in_flight     = 3'(issue_valid & issue_batch_end) + 3'(acc_valid & acc_batch_end);
  assign open_slot0    = 3'(drains_owed) + 3'(batch_open) - 3'(slot0_read);
  assign mutant_load   = (slice_done | ~slice_valid) & abuf_full[load_q];

  always_comb begin
    // buffers against the running slice
    release_of_other: assert (!abuf_release[slice_q] && (abuf_release[other] -> abuf_full[other]));
    running_buffer:   assert (slice_valid -> abuf_full[slice_q] && meta[slice_q] == running && loaded);
    other_empty:      assert ((slice_valid && (!abuf_full[other] || abuf_release[other]))
                              -> fill_next == other && expected == after_running);
    other_next:       assert ((slice_valid && abuf_full[other] && !abuf_release[other])
                              -> fill_next == slice_q && {meta[other][2], meta[other][1]} == after_running
                                 && expected == successor(meta[other]));
    idle_other:       assert (!slice_valid -> !abuf_full[other] || abuf_release[other]);
    idle_full:        assert ((!slice_valid && abuf_full[slice_q])
                              -> fill_next == other && {meta[slice_q][2], meta[slice_q][1]} == after_last
                                 && expected == successor(meta[slice_q]));
    idle_empty:       assert ((!slice_valid && !abuf_full[slice_q]) -> fill_next == slice_q && expected == after_last);

    // slice shape against the pair's context
    final_group:      assert ((slice_valid && !next_valid) -> slot_group_last == final_slot(slice_pair));
    next_group:       assert ((slice_valid && next_valid)
                              -> next_last == group_last[slice_pair][next_expert]
                                 && ctx_nonempty[slice_pair*EXPERTS + 32'(next_expert)]);
    first_issue:      assert ((slice_valid && !issued) -> slot == '0);

    // slot 0 is pending exactly while one batch that issued it has not had it read by the drain
    open_batch:       assert (batch_open == (slice_valid ? (!slice_first || issued) : (loaded && !slice_last)));
    owed:             assert (3'(drains_owed) == 3'(batches_owed) + in_flight);
    walk_owed:        assert (slot0_read -> batches_owed != '0);
    slot0_pending:    assert (open_slot0 <= 3'd1 && pending[0] == (open_slot0 == 3'd1));

    // mutant 109 removes the release guard from load
    single_end:       assert (!(slice_done && past_done));
    release_guard:    assert (load == mutant_load);
  end

endmodule

bind moe_sched moe_sched_guard u_guard (.*);
