# The window list holds only a comment.
# edit: LIST
# expect: window power: .* names no window
s/^/# /
