module moe_bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  logic       a_zero;
  logic       a_inf;
  logic       a_nan;
  logic       b_zero;
  logic       b_inf;
  logic       b_nan;

  logic        sign;
  logic        nan;
  logic        inf;
  logic        zero;
  logic [15:0] mantissa;
  logic [9:0]  exponent;

  logic       normalize;
  logic [6:0] fraction;
  logic       guard;
  logic       sticky;
  logic       round_up;
  logic [7:0] rounded;
  logic [9:0] result_exponent;

  // classify, subnormals read as zero
  assign a_zero = a[14:7] == 8'h00;
  assign a_inf  = a[14:7] == 8'hFF && a[6:0] == 7'h00;
  assign a_nan  = a[14:7] == 8'hFF && a[6:0] != 7'h00;
  assign b_zero = b[14:7] == 8'h00;
  assign b_inf  = b[14:7] == 8'hFF && b[6:0] == 7'h00;
  assign b_nan  = b[14:7] == 8'hFF && b[6:0] != 7'h00;

  // multiply
  always_ff @(posedge clk) begin
    sign     <= a[15] ^ b[15];
    nan      <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    inf      <= a_inf || b_inf;
    zero     <= a_zero || b_zero;
    mantissa <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exponent <= {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  end

  // normalize and round
  assign normalize = mantissa[15];
  assign fraction  = normalize ? mantissa[14:8] : mantissa[13:7];
  assign guard     = normalize ? mantissa[7] : mantissa[6];
  assign sticky    = normalize ? |mantissa[6:0] : |mantissa[5:0];
  assign round_up  = guard && (sticky || fraction[0]);
  assign rounded   = {1'b0, fraction} + {7'h00, round_up};

  // the exponent is signed here, so a small product shows as negative
  assign result_exponent = exponent + {9'h000, normalize} + {9'h000, rounded[7]};

  always_ff @(posedge clk) begin
    if (nan) begin
      product <= 16'h7FC0;
    end else if (inf || (!zero && !result_exponent[9] && result_exponent >= 10'd255)) begin
      product <= {sign, 8'hFF, 7'h00};
    end else if (zero || result_exponent[9] || result_exponent == 10'd0) begin
      product <= {sign, 15'h0000};
    end else begin
      product <= {sign, result_exponent[7:0], rounded[6:0]};
    end
  end

endmodule
