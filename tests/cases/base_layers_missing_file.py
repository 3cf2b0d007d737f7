# No AFTER file is written.
# expect: ^base layers not compared: .* not found$
