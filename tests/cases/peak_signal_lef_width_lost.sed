# The technology LEF gives Metal3 no default width.
# edit: LEF
# expect: gives no width for Metal3
/^LAYER Metal3/,/^END Metal3/{/^ *WIDTH[	 ]*0\.20 *;/d}
