# Bad input of the 137.5 MHz copy of the constraints: the func core_clk
# period is written 6.667, so the one line that the copy changes is missing
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 6.667
}
