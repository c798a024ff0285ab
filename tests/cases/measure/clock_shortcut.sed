# South bank of pair 0 clocked straight from the core_clk port
s/ ( g_pair\\\[0\\\]\.u_bank_pair\.g_bank\\\[0\\\]\.u_bank\.u_ram clk )//
/^ *- core_clk ( PIN core_clk )/s/( PIN core_clk )/& ( g_pair\\[0\\].u_bank_pair.g_bank\\[0\\].u_bank.u_ram clk )/
# A pass-through register clocked straight from the group 0 gate
s/ ( u_passthru_east\.stage_entry\\\[0\\\]\$_DFF_P_ CLK )//
s/( u_clock_ctrl\.u_gate_g0\.u_icg GCLK )/& ( u_passthru_east.stage_entry\\[0\\]$_DFF_P_ CLK )/
