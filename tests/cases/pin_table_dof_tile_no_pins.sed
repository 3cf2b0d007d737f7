# Every pin is taken out of the DEF, which leaves the table nothing to show.
# expect: FAIL \S+ has no pins
/^PINS /,/^END PINS/{
  /^PINS /c\
PINS 0 ;
  /^END PINS/!d
}
