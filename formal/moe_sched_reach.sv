module moe_sched_reach
  import moe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [1:0]           abuf_full,
  input  logic [1:0]           abuf_release,
  input  logic                 drain_slot_read,
  input  logic [SLOT_BITS-1:0] drain_slot,
  input  logic                 drain_done,
  input  logic                 slice_valid,
  input  logic                 slice_first,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 slot_issue,
  input  logic                 slice_done,
  input  logic                 batch_done,
  input  logic                 load
);

  // a batch, the drain's walk of it, and the next batch
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
    end else if ((stage == 3'd0 && batch_done) || (stage == 3'd1 && drain_slot_read && drain_slot == '0)
                 || (stage == 3'd2 && drain_done) || (stage == 3'd3 && slot_issue && slice_first && slot == '0)
                 || (stage == 3'd4 && batch_done)) begin
      stage <= stage + 3'd1;
    end
  end

  always_comb begin
    load_at_end: cover (load && slice_done);
    both_full:   cover (slice_valid && abuf_full == 2'b11 && abuf_release == 2'b00);
    two_batches: cover (stage == 3'd5);
  end

endmodule

bind moe_sched moe_sched_reach u_reach (.*);
