# A session's figure is written in another form.
# file: dof_tile/filled/func_slow.txt
# expect: fill timing: FAIL unparsed line 1 of .*/dof_tile/filled/func_slow\.txt
s/^setup /setup: /
