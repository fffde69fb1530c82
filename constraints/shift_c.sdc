# revision C: the 130 MHz grade
# The shift clocks stay at 40 ns. The crossing and reset bounds follow the core period.
set core_period 7.692
source constraints/shift.sdc
