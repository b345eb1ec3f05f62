# The 1.6 GHz grade: release 1.1's function constraints at a core period of 625 ps. This file
# is read ahead of constraints/func.sdc, which takes the period from it. The port budgets
# outside the block stay as they are in picoseconds.
set core_period_ps 625
