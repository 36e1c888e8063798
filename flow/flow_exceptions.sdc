# Flow exceptions after the clock tree

# Hold scan_mode static
# Both sign-off modes fix scan_mode by case analysis (0 in func, 1 in shift),
# so no sign-off path starts at it. With the tree built, its 6 ns flow
# budget against the mean arrival fails at the clock gates, which are clocked
# a gate and a subtree ahead of their registers, and on the reset bypass.
set_false_path -setup -from [get_ports scan_mode]

# Cut the scan_en budget that crosses to the other clock
# scan_en carries a budget against clk and another against hclk. The clk
# budget into an hclk register, and the reverse, fall under the 12 ns bound
# between the clocks, which ignores latency at the capture end only, so the
# launch latency of the tree alone uses half of it. Each register keeps the
# budget of its own clock.
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -setup -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
