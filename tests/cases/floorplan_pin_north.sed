# ============================================================================
# floorplan_pin_north.sed : host_cmd_valid moved to the north edge
# ============================================================================
# expect: host_cmd_valid at (105.000, 253.218) is on the north edge, the plan puts it west

/^    - host_cmd_valid + NET/,/;$/ s/+ \(PLACED\|FIXED\) ( [0-9-]* [0-9-]* ) \([A-Z]*\) ;/+ \1 ( 105000 253218 ) \2 ;/
