/^        acc_hdr\[c\] <= 8'd0;$/d
