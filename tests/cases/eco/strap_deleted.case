# The ECO layout with one strap of the power net deleted on its highest layer
check = frozen
layout = eco
edit = strap_deleted
