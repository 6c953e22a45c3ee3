# SHIFT MODE: THE 1.125 GHZ GRADE
# Shift runs at the tester's 10 ns in both grades.
source constraints/shift.sdc
