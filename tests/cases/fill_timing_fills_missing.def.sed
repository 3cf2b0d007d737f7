# The final DEF has lost its FILLS section, so the database holds no fill.
# expect: fill timing: .*/final\.def holds no fill shapes
/^FILLS /,/^END FILLS/d
