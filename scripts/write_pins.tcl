read_db $::env(PINS_LAYOUT)
write_pin_placement $::env(PINS_FILE)
