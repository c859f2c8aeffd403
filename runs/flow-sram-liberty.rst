SRAM output capacitance limit
=============================

The first timing-driven global placement stopped at once::

    [ERROR RSZ-0169] Max cap for driver u_lane1.u_bank3.u_sram/A_DOUT[9] of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The kit's views of the 512x64 macro declare ``max_capacitance : "6.4e-14"``
on A_DOUT, in a library whose capacitance unit is the picofarad. The 256x16
views give ``0.064`` for the same pins, so the 512x64 figure is a unit slip
for 0.064 pF. The flow now reads run-time copies of the SRAM views under
build/flow/kit with 0.064 pF, and the sign-off configuration lists the
A_DOUT pins under ``[[timing.macro_pin]]`` with that reason, so that they are
held to the SDC's limits. The kit's files are unchanged.

========================  ==============  ==================
view                      A_DOUT limit    global placement
========================  ==============  ==================
kit                       6.4e-14 pF      stops (RSZ-0169)
run-time copy             0.064 pF        completes
========================  ==============  ==================

Whether sign-off's electrical check accepts the listed pins is seen only in
a whole run, which needs the routed database.
