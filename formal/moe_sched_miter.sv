module moe_sched_miter
  import moe_pkg::*;
#(
  parameter bit WEIGHT_DATA_WITH_VALID = 1'b0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_base,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_count,
  input  logic [2*EXPERTS-1:0]            ctx_nonempty,
  input  logic [1:0]                      abuf_full,
  input  logic [5:0]                      abuf_meta,
  input  logic [ACT_WIDTH-1:0]            abuf_rd_data,
  input  logic                            wgt_head_valid,
  input  logic [WGT_WIDTH-1:0]            wgt_head_data,
  input  logic [COL_BITS-1:0]             wgt_head_col,
  input  logic                            drain_slot_read,
  input  logic [SLOT_BITS-1:0]            drain_slot,
  input  logic                            drain_done
);

  localparam int PORT_WIDTH = 2 * SLOT_BITS + COL_BITS + ACT_WIDTH + 13;

  logic [PORT_WIDTH-1:0] ports [2];
  logic [WGT_WIDTH-1:0]  weights [2];
  logic                  weights_valid;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 abuf_rd_en;
    logic                 abuf_rd_q;
    logic [SLOT_BITS-1:0] abuf_rd_slot;
    logic [1:0]           abuf_release;
    logic                 wgt_pop;
    logic                 skew_valid;
    logic                 skew_bank;
    logic [ACT_WIDTH-1:0] skew_act;
    logic                 skew_wvalid;
    logic                 skew_wbank;
    logic [COL_BITS-1:0]  skew_wcol;
    logic [WGT_WIDTH-1:0] skew_wgt;
    logic                 acc_valid;
    logic [SLOT_BITS-1:0] acc_slot;
    logic                 acc_first;
    logic                 acc_last;
    logic                 acc_batch_end;

    if (copy == 0) begin : g_original
      moe_sched u_sched (.*);
    end else begin : g_mutant
      moe_sched_mutant u_sched (.*);
    end

    assign ports[copy] = {abuf_rd_en, abuf_rd_q, abuf_rd_slot, abuf_release, wgt_pop, skew_valid, skew_bank,
                          skew_act, skew_wvalid, skew_wbank, skew_wcol, acc_valid, acc_slot, acc_first, acc_last,
                          acc_batch_end};
    assign weights[copy] = skew_wgt;
  end

  assign weights_valid = g_copy[0].skew_wvalid;

  always_comb begin
    outputs_equal: assert (ports[0] == ports[1]);
    if (!WEIGHT_DATA_WITH_VALID || weights_valid) begin
      weights_equal: assert (weights[0] == weights[1]);
    end
  end

endmodule
