source constraints/func.sdc

# clock gates ten times slower, so that gated and ungated registers split apart
set_timing_derate -late 10.0 -cell_delay [get_lib_cells */ICG*]
