# The activity table lost every entry.
# edit: ACTIVITY
# expect: holds no activity
/^set "::so::activity(/d
