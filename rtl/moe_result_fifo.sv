module moe_result_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [WIDTH-1:0] res_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        fifo_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    output_load;
  logic                    fifo_write;
  logic                    fifo_read;

  // the result register is the head, so res_ready only moves pointers and enables
  assign output_load = !res_valid || res_ready;
  assign fifo_read   = output_load && count != '0;
  assign fifo_write  = push && !(output_load && count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (output_load) begin
        res_valid <= count != '0 || push;
      end
      if (fifo_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (fifo_read) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      count <= count + {{POINTER_BITS{1'b0}}, fifo_write} - {{POINTER_BITS{1'b0}}, fifo_read};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer] <= push_data;
    end
    if (fifo_read) begin
      res_data <= fifo_data[read_pointer];
    end else if (output_load && push) begin
      res_data <= push_data;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(fifo_write && count == (POINTER_BITS + 1)'(DEPTH)));

endmodule
