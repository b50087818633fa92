# The ECO layout with its first macro by name moved 1 um east
check = frozen
layout = eco
edit = macro_moved
