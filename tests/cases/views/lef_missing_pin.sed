# Drops the pin pt_e_in[7] from the LEF abstract.
/^  PIN pt_e_in\[7\]$/,/^  END pt_e_in\[7\]$/d
