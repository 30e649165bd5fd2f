# Cieza-CE C0 post-route repair: pin slew and clock pin slew alone

# The routed C0 database misses only pin slew at SS, on nets whose slew the
# global route's estimate put under its 20% repair margin (C0 closure
# record). The route stage's extraction gives those pins the slew that
# sign-off reads, so this stage repairs slew on it with a small margin and
# leaves setup and hold to the threshold swap that follows.
# Two registers of u_sp_requant that the clock tree left on a branch net,
# 31 and 42 um from its BUFx24, read 59.5 and 57.2 ps at FF (TT within
# 0.1 ps) on the route stage's wires, and 61.6 ps and 59.2 ps once the block was routed
# again, against sign-off's 60 ps: they take a clock buffer of their own
# (clock_sinks, over 55 ps at the fast corner).
set eco_repairs {clock_sinks design}
set slew_margin 3
set cap_margin 0

# Route the whole block again from the guides
# Routing the touched nets alone on the routed block stopped on DRT-1231 at
# a pin of an untouched net, as the A0 and B0 repair stages did.
set eco_reroute all
