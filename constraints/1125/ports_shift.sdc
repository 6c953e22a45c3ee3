# The tester's budgets are the same in both grades.
source constraints/ports_shift.sdc
