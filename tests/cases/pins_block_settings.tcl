# Block settings that name a pin table of their own over the common one
set pin_table tests/cases/pins_table.txt
