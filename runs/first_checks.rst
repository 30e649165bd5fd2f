Four-state and scan shift simulations
=====================================

Runs: ``make four_state`` and ``make scan_sim`` on the RTL of commit
77f42ff and its placed database.

The four-state simulation (Icarus, every register unknown at the start,
both resets at their minimum length) failed on the first run:

.. code-block:: text

   four_state: out_last unknown after reset (1761 cycles)

``out_last`` came from the output skid buffer's data registers, which
carry no reset. It is now qualified by ``out_valid``, and the run passes.

The scan shift simulation failed on every chain whose output bit was 1.
Synthesis had driven each ``scan_out`` port low through a tie cell and a
buffer. The stitching step reconnected the port to the chain's last flop
but removed only a tie that drove the port's net directly, so the buffer
and its net, still named after the port, stayed. ``write_verilog`` then
gave two drivers one name, which shorts the chain output in the
hand-off netlist. The stitching step now removes the whole dead driver
tree. On a database with those cells removed all nine chains shift
correctly (chains of 1,053, 1,054 x 7 and 169 flops).

Each check was seen to fail on a bad input: the four-state run on an RTL
copy without the ring request's reset (``unknown ring_out x`` from cycle
689), the scan run on a database with the scan input of one flop cut
(chain 3, 201 of 201 bits wrong).
