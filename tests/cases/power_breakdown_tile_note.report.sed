# the top counting its tiles at another tile run's figure
# expect: the top counts each tile at 99.99 mW, the tile run gives
s/each dof_tile counts with the [0-9.]* mW/each dof_tile counts with the 99.99 mW/
