# Clock balance on the routed wires
source $::env(CTS_LEVEL_TCL)

# Delay the register tree's early branches again with the extracted wires
# The tree is balanced on placement estimates. On the routed top of r17 the
# registers of the middle gap's dense leaves came 0.2 ns later than those
# estimates, the end blocks' taps did not, and the flat skew of clk at ss
# reached 0.722 ns.
set ::clock_wires_reader [list read_wires $::env(ECO_INPUT)]
balance_register_tree $::env(CLOCK_PORT) routed_skew
report_clock_sinks $::env(REPORTS_DIR)/eco_clock_arrivals.txt
