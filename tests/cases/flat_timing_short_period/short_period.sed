# Cuts the mission's core period of the functional SDC from 7.35 ns to 4.0 ns.
s/^    set core_period 7\.35$/    set core_period 4.0/
