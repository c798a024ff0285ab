# South bank of pair 0 left unflipped
/g_pair\\\[0\\\]\.u_bank_pair\.g_bank\\\[0\\\]\.u_bank\.u_ram fakeram7_64x256/s/ ) S + HALO/ ) N + HALO/
# A north port pin moved to the south edge
/^    - p3_rx_data\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 48 )/
