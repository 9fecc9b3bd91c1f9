module moe_drain_miter
  import moe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            batch_done,
  input  logic [2*COUNT_BITS-1:0]         ctx_assignments,
  input  logic [2*EXPERTS*COUNT_BITS-1:0] ctx_base,
  input  logic [2*EXPERTS*16-1:0]         ctx_scale,
  input  logic [ENTRY_WIDTH-1:0]          drain_rd_data,
  input  logic [32*COLS-1:0]              drain_rdata,
  input  logic                            res_ready
);

  localparam int PORT_WIDTH = 3 * SLOT_BITS + 16 + RES_WIDTH;

  logic [PORT_WIDTH-1:0] ports [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 drain_rd_en;
    logic                 drain_rd_pair;
    logic [SLOT_BITS-1:0] drain_rd_index;
    logic                 drain_ren;
    logic [SLOT_BITS-1:0] drain_raddr;
    logic                 drain_slot_read;
    logic [SLOT_BITS-1:0] drain_slot;
    logic                 drain_done;
    logic [1:0]           pair_release;
    logic [7:0]           batches_sent;
    logic                 res_valid;
    logic [RES_WIDTH-1:0] res_data;

    if (copy == 0) begin : g_original
      moe_drain u_drain (.*);
    end else begin : g_mutant
      moe_drain_mutant u_drain (.*);
    end

    assign ports[copy] = {drain_rd_en, drain_rd_pair, drain_rd_index, drain_ren, drain_raddr, drain_slot_read,
                          drain_slot, drain_done, pair_release, batches_sent, res_valid, res_data};
  end

  // every output in every cycle, valid or not
  always_comb begin
    outputs_equal: assert (ports[0] == ports[1]);
  end

endmodule
