# Sorong-PCL 125 MHz speed grade, shift mode: the 25 MHz scan shift on the
# same eight chains, with the production margins of the ECO constraints
source constraints/eco_shift.sdc
