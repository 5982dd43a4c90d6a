# Options of the place-and-route tool's own

# Build each clock tree for latency and skew alone, without timing the data paths. Timed against the
# data paths at the faster grade's period, the tree builder stopped with CTS-0900 on the clk_core and
# clk_ref trees; the clock tree stage's timing repair follows the tree instead.
set cts_tool_options {-no_timing}
