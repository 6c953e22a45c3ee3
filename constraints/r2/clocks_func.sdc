source constraints/clocks_func.sdc
