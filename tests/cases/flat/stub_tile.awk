# moe_tile with its ports alone, as a synthesis stub would give it
/^module/ { header = 1 }
header { print; if (/;/) header = 0; next }
/^ *(input|output) / { print }
END { print "endmodule" }
