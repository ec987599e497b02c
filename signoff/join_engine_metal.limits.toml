# Join engine metal revision limits
kind = "block"
kit = "ihp-sg13g2"

# No cell added, removed, resized or moved: the change takes spare cells and wires alone
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
