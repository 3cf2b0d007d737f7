# run: 6.734ns/u_tile3
# The power check of u_tile3's run did not pass.
# expect: power check fail
/^  "power": {/,/"status"/s/"status": "pass"/"status": "fail"/
