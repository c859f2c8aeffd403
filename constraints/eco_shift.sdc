# Sorong-PCL ECO, shift mode: the base constraints, 60 ps of hold uncertainty and a 1.0 ns transition limit
source constraints/shift.sdc
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
