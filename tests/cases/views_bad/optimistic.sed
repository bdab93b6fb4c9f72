# tx0_data leaves the top's view 1 to 4 ns early: every delay of 4 ns and more becomes 3.x ns
/bus("tx0_data")/,/bus("tx0_flags")/s/\([",]\)[4-7]\./\13./g
