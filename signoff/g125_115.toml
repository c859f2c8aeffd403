# The 125 MHz grade's RTL under the fix revision's bench at 115 MHz, for its
# design and bench checks alone (make g125-bench-115): the grade's RTL patch
# keeps the function cycle for cycle, so the patched bench passes at both
# clocks. It names no layout and is no sign-off of a revision.
design = "eco/g125_115_design.json"
