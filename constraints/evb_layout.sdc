# Top level for the layout steps: functional clocks, test inputs left free

set core_period 6.25
set reg_period 25.0
set test_share 0.2

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints evb_clocks.sdc]]} { set constraints constraints }

source [file join $constraints evb_clocks.sdc]

# No case analysis here: with scan_en, test_mode and bist_mode free, the
# layout also times and repairs the scan, reset-bypass and BIST paths at the
# functional clock, and the sign-off modes then hold each input constant.

source [file join $constraints evb_ports.sdc]
source [file join $constraints evb_test.sdc]

# Every sign-off mode holds scan_en and test_mode constant, so their own
# paths are timed in none. Left free here only to keep the paths behind them
# active, they would otherwise be repaired as if they switched at 160 MHz
# across the whole die. bist_mode is free in scan shift, so it stays timed.
set_false_path -from [get_ports {scan_en test_mode}]
