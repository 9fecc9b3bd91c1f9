module moe_out_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] in_sum,
  input  logic [15:0] in_factor,
  output logic        out_valid,
  output logic [15:0] out_value
);

  logic [3:0]  valid;

  logic        magnitude_sign;
  logic [31:0] magnitude;
  logic [15:0] magnitude_factor;

  logic [31:0] shift_16;
  logic [31:0] shift_8;
  logic [31:0] shift_4;
  logic [31:0] shift_2;
  logic [31:0] shift_1;
  logic [4:0]  leading_zeros;

  logic        normal_sign;
  logic        normal_zero;
  logic [30:0] normal;
  logic [4:0]  normal_exponent;
  logic [15:0] normal_factor;

  logic        x_round_up;
  logic [23:0] x_rounded;

  logic        x_sign;
  logic        x_zero;
  logic [22:0] x_fraction;
  logic [5:0]  x_exponent;
  logic [15:0] x_factor;

  logic        factor_zero;
  logic        factor_inf;
  logic        factor_nan;

  logic        product_sign;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;
  logic [31:0] product;
  logic [8:0]  product_exponent;

  logic        normalize;
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [7:0]  rounded;
  logic [8:0]  result_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[2:0], in_valid};
      out_valid <= valid[3];
    end
  end

  // absolute value
  always_ff @(posedge clk) begin
    if (in_valid) begin
      magnitude_sign   <= in_sum[31];
      magnitude        <= in_sum[31] ? 32'd0 - in_sum : in_sum;
      magnitude_factor <= in_factor;
    end
  end

  // leading zero shift
  assign shift_16 = magnitude[31:16] == 16'h0000 ? {magnitude[15:0], 16'h0000} : magnitude;
  assign shift_8  = shift_16[31:24] == 8'h00 ? {shift_16[23:0], 8'h00} : shift_16;
  assign shift_4  = shift_8[31:28] == 4'h0 ? {shift_8[27:0], 4'h0} : shift_8;
  assign shift_2  = shift_4[31:30] == 2'b00 ? {shift_4[29:0], 2'b00} : shift_4;
  assign shift_1  = shift_2[31] == 1'b0 ? {shift_2[30:0], 1'b0} : shift_2;

  assign leading_zeros[4] = magnitude[31:16] == 16'h0000;
  assign leading_zeros[3] = shift_16[31:24] == 8'h00;
  assign leading_zeros[2] = shift_8[31:28] == 4'h0;
  assign leading_zeros[1] = shift_4[31:30] == 2'b00;
  assign leading_zeros[0] = shift_2[31] == 1'b0;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      normal_sign     <= magnitude_sign;
      normal_zero     <= !shift_1[31];
      normal          <= shift_1[30:0];
      normal_exponent <= 5'd31 - leading_zeros;
      normal_factor   <= magnitude_factor;
    end
  end

  // round to fp32
  assign x_round_up = normal[7] && (|normal[6:0] || normal[8]);
  assign x_rounded  = {1'b0, normal[30:8]} + {23'h000000, x_round_up};

  // a carry out leaves the fraction at zero, so only the exponent moves
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      x_sign     <= normal_sign;
      x_zero     <= normal_zero;
      x_fraction <= x_rounded[22:0];
      x_exponent <= {1'b0, normal_exponent} + {5'd0, x_rounded[23]};
      x_factor   <= normal_factor;
    end
  end

  // multiply by the factor
  assign factor_zero = x_factor[14:7] == 8'h00;
  assign factor_inf  = x_factor[14:7] == 8'hFF && x_factor[6:0] == 7'h00;
  assign factor_nan  = x_factor[14:7] == 8'hFF && x_factor[6:0] != 7'h00;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_sign     <= x_sign ^ x_factor[15];
      product_nan      <= factor_nan || (factor_inf && x_zero);
      product_inf      <= factor_inf;
      product_zero     <= factor_zero || x_zero;
      product          <= {1'b1, x_fraction} * {1'b1, x_factor[6:0]};
      product_exponent <= {3'h0, x_exponent} + {1'b0, x_factor[14:7]};
    end
  end

  // normalize and round to bf16
  assign normalize = product[31];
  assign fraction  = normalize ? product[30:24] : product[29:23];
  assign guard     = normalize ? product[23] : product[22];
  assign sticky    = normalize ? |product[22:0] : |product[21:0];
  assign round_up  = guard && (sticky || fraction[0]);
  assign rounded   = {1'b0, fraction} + {7'h00, round_up};

  assign result_exponent = product_exponent + {8'h00, normalize} + {8'h00, rounded[7]};

  // no flush is needed here because |x| >= 1 and the factor is normal, so |y| >= 2^-126
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      if (product_nan) begin
        out_value <= 16'h7FC0;
      end else if (product_inf || (!product_zero && result_exponent >= 9'd255)) begin
        out_value <= {product_sign, 8'hFF, 7'h00};
      end else if (product_zero) begin
        out_value <= {product_sign, 15'h0000};
      end else begin
        out_value <= {product_sign, result_exponent[7:0], rounded[6:0]};
      end
    end
  end

endmodule
