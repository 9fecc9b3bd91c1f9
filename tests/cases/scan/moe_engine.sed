/u_skew\.g_row\[23\]\.act_line\[48\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
