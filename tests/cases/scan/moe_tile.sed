/g_row\[3\]\.g_col\[1\]\.u_pe\/east_act\[2\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
