# Bad input for the scope of the pending rows: clock-pin slew and fanout bars that no layout meets.
# Their items lie outside the rows for port skew and data slew, so the run must end SIGNOFF FAIL.
include = "signoff/pte.toml"
name = "pte"

[limits]
clock_slew_ps = 1

[timing]
max_fanout = 2
