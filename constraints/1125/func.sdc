# FUNCTIONAL MODE: THE 1.125 GHZ GRADE
# The port budgets count from the mean clock arrival, which moves with the
# block's drivers, loads and derates, so those are read before the ports.
source constraints/1125/clocks_func.sdc
source constraints/block.sdc
source constraints/1125/ports_func.sdc
