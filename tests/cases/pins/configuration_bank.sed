# ============================================================================
# configuration_bank.sed : PHY reset moved into the configuration bank
# ============================================================================
# expect: configuration bank 8
s/^\(LOCATE COMP "phy_reset_n\[1\]" *SITE\) "[A-Z0-9]*"/\1 "AG1"/
