# revision C: the 130 MHz grade
set core_period 7.692
source constraints/func.sdc
