# The port budgets count from the mean clock arrival, which moves with the
# block's drivers, loads and derates, so those are read before the ports.
source constraints/clocks_func.sdc
source constraints/block.sdc
source constraints/ports_func.sdc
