# Cieza-CE C0 post-route repair: slew alone

# The routed C0 database misses only pin slew at SS, on nets whose slew the
# global route's estimate put under its 20% repair margin (C0 closure
# record). The route stage's extraction gives those pins the slew that
# sign-off reads, so this stage repairs slew on it with a small margin and
# leaves setup and hold to the threshold swap that follows.
set eco_repairs {design}
set slew_margin 3
set cap_margin 0

# Route the whole block again from the guides
# Routing the touched nets alone on the routed block stopped on DRT-1231 at
# a pin of an untouched net, as the A0 and B0 repair stages did.
set eco_reroute all
