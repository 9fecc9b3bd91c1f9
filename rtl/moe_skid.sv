module moe_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire  = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // the skid entry only fills when the output entry is held
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= allow & ~skid_valid_next;
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
    end
  end

  // data entries
  // The data registers load on in_ready alone, not on in_valid, so that a valid input never fans out to
  // the enable of every data bit. An entry that loads without a valid beat holds nothing that is read.
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_ready) begin
        out_data <= in_data;
      end
    end else if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
