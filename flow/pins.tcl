# a layout whose pins are already fixed takes them as listed; the placement below made
# release 1.0's list (make pin-list) and runs only with PIN_PLACEMENT empty
if {$::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
  return
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {$names eq ""} {
    error "no port matches $patterns"
  }
  return $names
}

# pixel clock at the south-west corner, next to the pixel PLL
place_pin -pin_name pix_clk -layer M5 -location [list $core_llx 0] -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [port_names {pix_rst_n vin_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {vout_*}]
set apb_ports [port_names {pclk presetn apb_* irq}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$apb_window_west + $halo}] [expr {$apb_window_east - $halo}]] \
  -pin_names $apb_ports

source [file dirname [info script]]/pins_south.tcl

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
