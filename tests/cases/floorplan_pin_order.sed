# ============================================================================
# floorplan_pin_order.sed : host_cmd_data[5] and host_cpl_data[5] swapped
# ============================================================================
# expect: pin 8 of stretch host from the north is host_cpl_data[5], the pin order has host_cmd_data[5]

/^    - host_cmd_data\[5\] + NET/,/;$/ s/+ FIXED ( 42 200748 ) N ;/+ FIXED ( 42 107676 ) N ;/
/^    - host_cpl_data\[5\] + NET/,/;$/ s/+ FIXED ( 42 107676 ) N ;/+ FIXED ( 42 200748 ) N ;/
