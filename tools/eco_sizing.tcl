# last setup misses on the routed top, by the layout tool's sizing and
# threshold swaps alone, which leave the routes where they are. laypnr stops
# this repair where a point of period costs more than its default price in
# area (RSZ-9933: 2.4 % of area for 1 % of period at -22 ps, with 37,000 um2
# free); sizing adds no cells, so it is priced at ten times that here.
set_opt_config -area_per_period 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size vt_swap}
