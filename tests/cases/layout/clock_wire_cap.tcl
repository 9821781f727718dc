# Clock wires estimated at three times the capacitance of M5
# run: clock slow
# expect: FAIL slow: insertion delay
set_wire_rc -clock -resistance 1.93005E-02 -capacitance [expr {3 * 1.71593E-01}]
