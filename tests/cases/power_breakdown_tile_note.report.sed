# the top counting its tiles at another tile run's figure
# expect: the top counts each tile at 21.05 mW, the tile run gives 20.05 mW
s/each dof_tile counts with the 20\.05 mW/each dof_tile counts with the 21.05 mW/
