# the clock gate of the control shadows is no longer forced on in reset, so that a pixel reset
# leaves CTRL's shadows (BLACK_EN among them) as they were instead of clearing them
/u_control_gate \(/,/gated_clk/ s/\.enable\(rst \| copy\)/.enable(copy)/
