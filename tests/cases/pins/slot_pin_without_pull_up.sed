# ============================================================================
# slot_pin_without_pull_up.sed : pull-up removed from a slot pin
# ============================================================================
# expect: geo_address_n[3]: no pull-up
s/^\(IOBUF  *PORT "geo_address_n\[3\]" *IO_TYPE=LVCMOS25\) PULLMODE=UP;/\1;/
