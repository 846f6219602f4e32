source constraints/func.sdc

# a clock-path transition limit that no tree in the kit can meet
set_max_transition -clock_path 5 [get_clocks pix_clk]
