# Shift runs at the tester's 10 ns in both grades.
source constraints/clocks_shift.sdc
