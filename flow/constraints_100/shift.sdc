# 100 MHZ GRADE, SHIFT MODE
# The same constraints as the 87.5 MHz grade's shift mode, scan shift at 20 MHz; rst_n and trigger are bounded
# to one 10.0 ns core cycle, as in the functional modes.
set core_period 10.0
source flow/constraints/shift.sdc
