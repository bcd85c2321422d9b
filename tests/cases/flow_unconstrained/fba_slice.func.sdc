# Slice clock without port budgets

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# The port delays are left out on purpose: every input and output of the slice stays untimed.
