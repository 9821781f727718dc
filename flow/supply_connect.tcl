# Cells that the repair added join the supply nets
global_connect
