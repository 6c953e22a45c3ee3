source constraints/ports_shift.sdc
