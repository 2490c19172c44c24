# ============================================================================
# reload_on_driven_pin.sed : reload pin on the CSSPIN output
# ============================================================================
# expect: flash_reload_n: pin AJ3 (HOLDN/DI/BUSY/CSSPIN/CEN, bank 8), flash_reload_n belongs on WRITEN
s/^\(LOCATE COMP "flash_reload_n" *SITE\) "[A-Z0-9]*"/\1 "AJ3"/
