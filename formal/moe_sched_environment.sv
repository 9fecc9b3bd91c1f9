module moe_sched_environment
  import moe_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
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
  output logic                            fill_next,
  output logic                            expect_later,
  output logic                            expect_pair,
  output logic [1:0]                      batches_owed,
  output logic                            slot0_read
);

  localparam int CONTEXT_WIDTH = 2 * EXPERTS * COUNT_BITS + EXPERTS;

  // context history of each pair
  logic [CONTEXT_WIDTH-1:0] context_now [2];
  logic [CONTEXT_WIDTH-1:0] context_before [2];
  logic [1:0]               steady_before;
  logic [1:0]               steady;
  logic [1:0]               busy;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign context_now[p] = {ctx_base[p*EXPERTS*COUNT_BITS +: EXPERTS*COUNT_BITS],
                             ctx_count[p*EXPERTS*COUNT_BITS +: EXPERTS*COUNT_BITS],
                             ctx_nonempty[p*EXPERTS +: EXPERTS]};
    assign steady[p]      = context_now[p] == context_before[p];
    assign busy[p]        = (abuf_full[0] & abuf_meta[2] == p[0]) | (abuf_full[1] & abuf_meta[5] == p[0]);
  end

  // cycles since the start, as the scheduler's context registers have no reset
  logic [1:0] age;

  initial age = '0;

  always_ff @(posedge clk) begin
    context_before <= context_now;
    steady_before  <= steady;
    age            <= age + 2'(age != 2'd3);
  end

  // buffer history
  logic       past_reset;
  logic [1:0] past_full;
  logic [1:0] past_release;
  logic [5:0] past_meta;
  logic [1:0] rise;

  always_ff @(posedge clk) begin
    past_reset   <= reset;
    past_full    <= abuf_full;
    past_release <= abuf_release;
    past_meta    <= abuf_meta;
  end

  assign rise = abuf_full & ~past_full;

  // order of filled slices, the outputs with this cycle's fill counted
  logic [2:0] rise_meta;
  logic       fill_before;
  logic       later_before;
  logic       pair_before;

  assign rise_meta    = rise[1] ? abuf_meta[5:3] : abuf_meta[2:0];
  assign fill_next    = (rise != 2'b00) ? ~fill_before : fill_before;
  assign expect_later = (rise != 2'b00) ? ~rise_meta[0] : later_before;
  assign expect_pair  = (rise != 2'b00) ? rise_meta[2] ^ rise_meta[0] : pair_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_before  <= 1'b0;
      later_before <= 1'b0;
      pair_before  <= 1'b0;
    end else begin
      fill_before  <= fill_next;
      later_before <= expect_later;
      pair_before  <= expect_pair;
    end
  end

  // batches ended at the accumulator port and not yet drained, and whether the walk has read slot 0
  always_ff @(posedge clk) begin
    if (reset) begin
      batches_owed <= '0;
      slot0_read   <= 1'b0;
    end else begin
      batches_owed <= batches_owed + {1'b0, acc_valid & acc_batch_end} - {1'b0, drain_done};
      if (drain_done) begin
        slot0_read <= 1'b0;
      end else if (drain_slot_read && drain_slot == '0) begin
        slot0_read <= 1'b1;
      end
    end
  end

  // properties, assumed by the proof and asserted in simulation
  logic [8:0] holds;
  logic       armed;

  always_comb begin
    holds[0] = (busy[0] -> age >= 2'd2 && steady[0] && steady_before[0])
               && (busy[1] -> age >= 2'd2 && steady[1] && steady_before[1]);
    holds[1] = past_reset -> abuf_full == 2'b00;
    holds[2] = (abuf_full & past_release) == 2'b00;
    holds[3] = (past_full[0] && !past_release[0] && !past_reset) -> abuf_full[0] && abuf_meta[2:0] == past_meta[2:0];
    holds[4] = (past_full[1] && !past_release[1] && !past_reset) -> abuf_full[1] && abuf_meta[5:3] == past_meta[5:3];
    holds[5] = rise == 2'b00 || (rise[fill_before] && !rise[~fill_before] && rise_meta[1] == !later_before
                                 && rise_meta[2] == pair_before);
    holds[6] = (drain_slot_read || drain_done) -> batches_owed != '0;
    holds[7] = (drain_slot_read && drain_slot == '0) -> !slot0_read;
    holds[8] = drain_done -> slot0_read;
  end

  if (CHECK) begin : g_check
    // the bench's first cycles are unknown until its reset
    initial armed = 1'b0;

    always_ff @(posedge clk) begin
      if (reset) begin
        armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (armed) begin
        for (int i = 0; i < 9; i++) begin
          environment: assert (holds[i]) else $error("scheduler environment property %0d fails", i);
        end
      end
    end

    // how often the properties had something to check
    int busy_cycles;
    int fills;
    int slot0_reads;
    int walks;

    always_ff @(posedge clk) begin
      if (armed) begin
        busy_cycles <= busy_cycles + int'(busy != 2'b00);
        fills       <= fills + int'(rise != 2'b00);
        slot0_reads <= slot0_reads + int'(drain_slot_read && drain_slot == '0);
        walks       <= walks + int'(drain_done);
      end else begin
        busy_cycles <= 0;
        fills       <= 0;
        slot0_reads <= 0;
        walks       <= 0;
      end
    end

    final begin
      $display("scheduler environment: %0d busy cycles, %0d fills, %0d slot 0 reads, %0d walks", busy_cycles, fills,
               slot0_reads, walks);
    end
  end else begin : g_assume
    assign armed = 1'b1;

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        assume (holds[i]);
      end
    end
  end

endmodule
