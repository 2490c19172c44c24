# ============================================================================
# slot_pin_in_configuration_bank.sed : slot parity on the DOUT/CSON pin
# ============================================================================
# expect: geo_parity_n: pin AK3 is in configuration bank 8
s/^\(LOCATE COMP "geo_parity_n" *SITE\) "[A-Z0-9]*"/\1 "AK3"/
