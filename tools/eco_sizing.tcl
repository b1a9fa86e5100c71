# last setup misses on the routed top, by the layout tool's sizing and
# threshold swaps alone, which leave the routes where they are
repair_timing -setup -setup_margin 0 -sequence {size vt_swap}
