eco check: FAIL slew
eco check: FAIL capacitance
eco check: FAIL fanout
