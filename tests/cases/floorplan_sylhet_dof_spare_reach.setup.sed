# The reach of the spare groups is left out of the settings.
# expect: FAIL setting spare_reach missing
/^set spare_reach /d
