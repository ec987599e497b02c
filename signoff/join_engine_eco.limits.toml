# Join engine ECO revision limits
kind = "block"
kit = "ihp-sg13g2"

# Coefficient-in, ECO revision
# Read ahead of the base limits, so that this entry binds coef_in_* in func.
[[timing.port]]
name = ["coef_in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Coefficient-out, ECO revision
[[timing.port]]
name = ["coef_out_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Cells added or moved, at most 5% of the derivative base's 143,852 standard cells (run 36)
# The count is taken from the base's final DEF and holds every standard cell (clock tree, tie cells and
# antenna diodes included) but the fillers and the 24 SRAM macros.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 7192

# Base budgets put back into the ECO's constraints
[[fault]]
name = "base_coefficient_budgets"
build = "sed -i -e 's/^set coefficient_in_budget 3.1$/set coefficient_in_budget 2.5/' -e 's/^set coefficient_out_budget 3.3$/set coefficient_out_budget 2.5/' eco/func.sdc"
fails = "sdc"
