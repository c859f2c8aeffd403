# Sorong-PCL 125 MHz speed grade, func mode: core_clk at 8.0 ns, with the
# production margins of the ECO constraints (60 ps of hold uncertainty, a
# 1.0 ns transition limit). The port budgets, the crossing bound and the
# reset bound stay in nanoseconds, as the grade's limits give them.
set ::core_clk_period 8.0
source constraints/eco_func.sdc
