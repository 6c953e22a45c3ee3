# The port budgets count from the mean clock arrival, which moves with the
# block's drivers, loads and derates, so those are read before the ports.
source constraints/clocks_shift.sdc
source constraints/block.sdc
source constraints/ports_shift.sdc
