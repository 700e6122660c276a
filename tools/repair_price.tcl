# The top's strip holds about fifteen times its cells' area in free sites, so its repairs may spend area
# for slack. On the default price the first ECO round of run l13-5 stopped 2.5 ps short with "further
# steps gained less than they cost", so 1% of the period is priced at 10% of area here.
set_opt_config -area_per_period 10
