# ============================================================================
# flash_off_its_function.sed : flash data in moved to DOUT/CSON
# ============================================================================
# expect: flash_mosi: pin AK3 (DOUT/CSON, bank 8), flash_mosi belongs on D0/MOSI/IO0
s/^\(LOCATE COMP "flash_mosi" *SITE\) "[A-Z0-9]*"/\1 "AK3"/
