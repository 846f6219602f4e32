set_units -time ps -capacitance fF

# pixel clock
create_clock -name pix_clk -period 833 [get_ports pix_clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM libraries have a typical view only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64 */fakeram_256x128}]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_edge [at_mean_arrival pix_clk]
set apb_edge [at_mean_arrival pclk]

# pixel input and output
set_input_delay {*}$pixel_edge -max 400 [get_ports {vin_de vin_hsync vin_vsync vin_pix0* vin_pix1*}]
set_input_delay {*}$pixel_edge -min 0 [get_ports {vin_de vin_hsync vin_vsync vin_pix0* vin_pix1*}]
set_output_delay {*}$pixel_edge -max 500 [get_ports {vout_de vout_hsync vout_vsync vout_pix0* vout_pix1*}]
set_output_delay {*}$pixel_edge -min 0 [get_ports {vout_de vout_hsync vout_vsync vout_pix0* vout_pix1*}]

# apb and interrupt
set_input_delay {*}$apb_edge -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# scan ports
# the chains' first and last flops are deselected by scan_en = 0 in this mode, so the
# scan ports are bounded like asynchronous pins and have no hold check
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# both resets assert asynchronously and are released through reset synchronizers
# in each receiving domain, so only the delay to the synchronizers is bounded
set_max_delay 833 -ignore_clock_latency -from [get_ports {pix_rst_n presetn}]
set_false_path -hold -from [get_ports {pix_rst_n presetn}]

# configuration request, acknowledge and status event counts
# these start at the other domain's registers rather than at its clock, so that the
# scan ports, which carry input delays on both clocks, keep their own budgets
# each enters a two-flop synchronizer, so the path is bounded to one pixel period
# and its hold check is left out. the bound also keeps a gray count changing one
# bit at a time at the synchronizer, since its changes are a pixel period apart
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock pix_clk] -to [get_cells {u_cfg_xfer.u_request_sync.meta* u_cfg_xfer.u_count_sync.meta*}]
set_false_path -hold -from [all_registers -clock pix_clk] -to [get_cells {u_cfg_xfer.u_request_sync.meta* u_cfg_xfer.u_count_sync.meta*}]
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_cells u_cfg_xfer.u_ack_sync.meta*]
set_false_path -hold -from [all_registers -clock pclk] -to [get_cells u_cfg_xfer.u_ack_sync.meta*]

# shadow copy and frame count
# the programming registers are held by the acknowledge while the shadows load, and
# the offered frame count, loaded as the request rises and not cleared by the pixel
# reset, holds until the next request while pclk captures it
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_cells {u_cfg_xfer.cfg_* u_cfg_xfer.hold_copy*}]
set_false_path -hold -from [all_registers -clock pclk] -to [get_cells {u_cfg_xfer.cfg_* u_cfg_xfer.hold_copy*}]
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock pix_clk] -to [get_cells u_cfg_xfer.apb_frame_count*]
set_false_path -hold -from [all_registers -clock pix_clk] -to [get_cells u_cfg_xfer.apb_frame_count*]
