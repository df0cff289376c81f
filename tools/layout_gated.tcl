# laypnr repair options of revision 1.2's layout (release 4.0)
#
# On the first layout the repair stopped with the read ID match 1.8 ps
# short after routing and 8,700 um2 of the core free, since near the target
# it priced 1% of the period at 2.8% of cell area (RSZ-9933). The die is
# fixed and the core has room, so 1% of the period is priced at 20% of area,
# within the 10 to 30 that laypnr's help gives for that case.
set_opt_config -area_per_period 20
