source constraints/clocks_shift.sdc
