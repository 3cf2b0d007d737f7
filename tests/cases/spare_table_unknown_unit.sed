# A group of a unit that the table does not know.
# expect: unknown unit e5_kontrol
s/ e5_control  / e5_kontrol  /
