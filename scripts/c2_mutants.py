#!/usr/bin/env python3
# C2 settings handshake mutants

import sys

from c1_mutants import Mutant, main

SETTINGS = "cieza_settings_sync.sv"
RING = "cieza_ring_segment.sv"

ACK_BRANCHES = """\
    if (core_reset)
      ack <= 1'b1;
    else if (take)
"""


def ack_in_reset(value):
    return f"    if (core_reset)\n      ack <= {value};\n    else if (take)\n"


TAKE = "assign take = request_sync & ~ack & ~pending_full & ~core_reset;"
REQUEST_RAISE = """\
    if (update_accept)
      request <= 1'b1;
"""
REQUEST_DROP = "    else if (ack_sync)\n"


def ring_reset_sets(value):
    return f"    if (ring_reset)\n      request <= 1'b{value};\n    else if (update_accept)\n      request <= 1'b1;\n"


# Every mutant is one literal substitution that must match exactly once.
# A mutant marked equivalent changes no port in any cycle, for the reason
# given. It still runs, and the script fails if a run kills it.
TAKE_UNREAD = ("in reset the acknowledge and pending_full load their reset values ahead of take, so take only "
               "reloads pending_settings, and those reach the running settings only through apply, which needs "
               "pending_full, which only a take after the reset sets, and that take loads pending_settings again")
SETTLE_COVERS = ("the settle count holds commit_open at 1 and refuses ring_update during a ring reset and for 4 "
                 "ring_clk cycles after it, the core's acknowledge stays high until the kept request drops at the "
                 "first ring edge after the reset, so no second take follows, and at the specification's clocks the "
                 "acknowledge falls within three clk cycles and has left its synchronizer two ring edges later, "
                 "before the settle count ends, so commit_open and every status bit read as before")
MUTANTS = [
    Mutant("ack_reset_cleared", "acknowledge", SETTINGS, ACK_BRANCHES, ack_in_reset("1'b0")),
    Mutant("ack_reset_follows_request", "acknowledge", SETTINGS, ACK_BRANCHES, ack_in_reset("request_sync")),
    Mutant("ack_reset_unsynchronized", "acknowledge", SETTINGS, ACK_BRANCHES, ack_in_reset("request")),
    Mutant("ack_reset_held", "acknowledge", SETTINGS, ACK_BRANCHES, ack_in_reset("ack")),
    Mutant("ack_reset_removed", "acknowledge", SETTINGS, ACK_BRANCHES, "    if (take)\n"),
    Mutant("take_in_reset", "acknowledge", SETTINGS,
           TAKE, "assign take = request_sync & ~ack & ~pending_full;", TAKE_UNREAD),

    Mutant("request_cleared_by_ring_reset", "request", RING, REQUEST_RAISE, ring_reset_sets(0)),
    Mutant("request_set_by_ring_reset", "request", RING, REQUEST_RAISE, ring_reset_sets(1)),
    Mutant("request_held_in_ring_reset", "request", RING,
           REQUEST_DROP, "    else if (ack_sync & ~ring_reset)\n", SETTLE_COVERS),
]

if __name__ == "__main__":
    sys.exit(main(MUTANTS, "scripts/c2_mutants.py",
                  "Run C2's bench on targeted mutants of the settings handshake at the core and ring resets",
                  "C2 design file; its RTL, bench and runs are used"))
