# The DEF stops inside its PINS section.
# expect: FAIL PINS section without its END PINS
/^END PINS/,$d
