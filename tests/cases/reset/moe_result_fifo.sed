/if (reset) begin/,/end else begin/ {
  /res_valid *<= 1'b0;/d
}
