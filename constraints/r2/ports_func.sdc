source constraints/ports_func.sdc
