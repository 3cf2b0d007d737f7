# The settings lose the macros' keep-out.
# expect: setting macro_halo missing
/^set macro_halo /d
