/if (reset) begin/,/end else begin/ {
  /east_valid *<= 1'b0;/d
}
