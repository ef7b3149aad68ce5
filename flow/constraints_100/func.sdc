# 100 MHZ GRADE, FUNC MODE
# The same constraints as the 87.5 MHz grade's func mode, with CORE_CLK at 10.0 ns: the front-end bus keeps 65% of
# the period, the ring 45% of its own, and the north outputs 4.0 ns.
set core_period 10.0
source flow/constraints/func.sdc
