# Moves the tester pins of port 0 rx from their group to group 1.
s/{p0_rx_data\[\*\]} p0_rx_eop p0_rx_sop p0_rx_valid //
s/^set shift_tester_pins(input,1) {/&{p0_rx_data[*]} p0_rx_eop p0_rx_sop p0_rx_valid /
