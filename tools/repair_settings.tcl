# Setup repair at the higher effort, with speed priced at 10% of area for 1% of the period in place of the
# default 1.2%, which suits a core short of room. At 826.72 ps the default left the engines' kernels 45 ps
# short after the clock tree, where this closed them for about 3% more standard-cell area.
set_effort high
set_opt_config -area_per_period 10
