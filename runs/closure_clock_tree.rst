Clock slew, scan order and hold buffers
=======================================

The runs below are the clock tree stage (``make cts``, 8 threads) on the
placed database of commit fffe7a1, first with the tree script of the
second sign-off run plus the scan ordering, then with each fix below.
Slews are the flow's figures at the slow corner on estimated wires, which
bound the typical corner that sign-off judges. Sign-off's figures are in
``closure_signoff.rst``.

Clock slew
----------

Sign-off found 90.5 ps against 60 ps at TT on 31 clock pins of spatial
column 1. Two causes showed up in the tree.

* The alignment pass, which moves a gate's or port register's clock pin
  to a tree net whose arrival makes up its offset from the registers'
  mean, could put any number of pins onto one net. Eleven moved pins on a
  leaf of 20 give the 31 pins that sign-off reported.
* The leaves under the column clock gates are clustered coarsely. After
  the first run the worst pin hung on a leaf whose driver, already a
  ``BUFx16f``, fed 9 sinks spread over 21 x 70 um:

  .. code-block:: text

     cts: worst clock pin slew at the slow corner 96.5 ps at
          u_spatial.gen_column[5].u_column.first_s4_q$_DFF_P_/CLK, 50 pins over 60 ps
     net clknet_4_3_0_u_spatial.gen_column\[5\].u_column.column_clock
         driver BUFx16f_ASAP7_75t_L fanout 10 bbox x 42.973-64.384 y 53.319-123.255

The tree script now accepts a move only while the target net keeps at
most 22 pins within a 40 um span (80 um for a memory's own buffer),
buffers every clock wire over 60 um (``repair_clock_nets
-max_wire_length 60``, after the tree and again after the moves), and
upsizes a leaf driver while any of its sinks passes 70 ps at the slow
corner. It prints the worst clock pin slew before and after repair.

.. list-table::
   :header-rows: 1

   * - run
     - worst clock pin slew, slow corner
     - pins over 60 ps
   * - tree script of the second sign-off run, scan ordered
     - 96.5 ps
     - 50
   * - with the load bound, the wire limit and leaf upsizing
     - 69.1 ps (``u_in_buf0`` clock pin)
     - 1

Hold buffers
------------

``scripts/hold_buffers.tcl`` walks forward from every hold buffer through
buffers and logic to the register or memory pins it delays, and sorts the
buffers into those that delay only scan inputs, only functional pins, or
both. It fails on a database without hold buffers (seen on the placed
database). On the trees of this session:

.. code-block:: text

   first run (scan ordered by leaf)   9423 hold buffers: scan 955, functional 8014, mixed 454
   last run                           7976 hold buffers: scan 991, functional 6686, mixed 299
     u_slots memory functional   7270 delayed pins
     u_reader memory functional  2555
     u_reader functional         2472
     u_loader functional         1401
     clknet_memory_u_reader_u_in_buf0_u_macro functional   1668
     clknet_memory_u_slots_u_slot2_u_bank_a_u_macro functional   1312

Scan hops do not dominate. With the chains visiting one clock leaf at a
time (leaf changes along the chains fell from 5,551 to 888, hop length
rose from 19,510 to 23,965 um) a little over a tenth of the buffers serve
scan only. No census was taken of chains in placement order, so the
share that the ordering removed is not measured.

The memory inputs dominate. The memory models ask for 50 ps of hold at
every corner, against a clock-to-output of about 20 ps at the fast corner
and short wires, so each of the 1,508 memory input pins needs about
40 ps of delay when the memory is clocked with its registers. Two fixes
went in:

* The memories' own clock gates (``u_buffer0_gate``, ``u_buffer1_gate``,
  ``u_memory_gate``) are taken off ``clk`` before the tree, like the
  ungated memories. The tree builder had put them on a macro tree that
  clocked ``u_in_buf1`` 160 ps before its registers and left its write
  data 11 ps short of setup.
* Every memory aims 35 ps ahead of the registers' mean arrival. Their
  write paths had 38 ps or more of setup slack and their read paths over
  200 ps.

The lead is not reached. The alignment finds no earlier net within its
search radius and span bound for most memories, which stay 11 to 95 ps
behind the mean:

.. code-block:: text

   cts: clkbuf_memory_u_slots_u_slot2_u_bank_a_u_macro/A stays +87.7 ps off the mean over 1 registers
   cts: u_reader.u_buffer0_gate.u_icg/CLK stays +129.6 ps off the mean over 1 registers

(offsets include the 35 ps lead). Hold buffers fell from 9,423 to 7,976.
A memory clock fed from a trunk net through a delay chain of its own,
sized to the lead, is the fix that remains, and the README lists it as
open work.

Port skew, third run
--------------------

The bound above stopped the moves that had met port skew at the second
sign-off run, and sign-off then found 129 ps against 46.9 ps on 12 port
registers (worst ``spare_35_flop0``, ``closure_signoff.rst``). The tree
stage at commit d9af053 (placement of the same commit) showed why:

* The span bound compared a move with the net's whole extent. The upper
  nets, whose early arrivals a late register needs, span the die, so no
  move to them passed. The bound is now the wire that the move adds: the
  moved pin must lie within 20 um of a pin of the target net (40 um for a
  memory's buffer), and the net must keep fewer than 22 pins.
* ``spare_35_flop0`` starts chain 0 from the die's northwest corner, 250
  um from its port ``scan_in[0]`` on the south edge. Every net within
  reach of that corner arrives late, so no move could help:

  .. code-block:: text

     spare_35_flop0 at 9.277 264.2 net net6471 arr 561.5 (mean 474.5)
       nearest earlier nets: net6472 517.1 ps at 54.8 um, net6473 474.5 ps at 63.7 um

Scan ordering (``scan_order.tcl``) now runs before the alignment and keeps
each chain's ends; once the alignment is done, ``move_chain_ends`` moves
an end that is more than 10 ps off the mean to the flop of its chain
within 60 um of its port (else of the old end) whose clock arrives
nearest the mean, keeping spares inside the chains and no synchronizer
first stage at the end. From the tree stage of commit 12cd423:

.. code-block:: text

   scan_order: chain 0 ends on u_spatial.gen_column\[2\].u_column.activation_q\[13\]$_DFF_P_ (-7.8 ps) and ... from spare_35_flop0 (+74.2 ps) and ...
   scan_order: chain 3 ends on ... (-5.2 ps) against the mean, from ... u_temporal.product_q\[3\]\[17\]$_DFF_P_ (-43.6 ps)
   scan_order: chain 4 ends on ... (-16.7 ps) and ... (-1.6 ps), from ... (-36.3 ps) and ... (-37.9 ps)
   scan_order: chain 5 ends on ... (+0.0 ps) and ... (-0.0 ps), from spare_91_flop0 (+33.7 ps) and ... (-41.9 ps)
   scan_order: chain 6 ends on ... (-0.0 ps) and ... (+9.5 ps), from ... (-15.6 ps) and ... (+9.5 ps)
   scan_order: chain 7 ends on ... (+9.3 ps) and spare_119_flop1 (+24.4 ps), from spare_107_flop0 (+28.6 ps) and spare_119_flop1 (+24.4 ps)
   scan_order: 6 chains got new ends

Clock slew, third run
---------------------

The slew pass could not upsize the buffers that the wire repair inserts
(``BUFx12f`` and others were not in its size list), and a memory's own
``BUFx16f`` stayed slow behind the ``ICGx1`` that drives its large input.
The list now holds every buffer size, a driver at its largest size gets
its own driver upsized, the pass runs up to six times, and the slow-corner
target is 64 ps (70 ps gave 61 ps at TT on 9 routed pins):

.. code-block:: text

   cts: clkbuf_memory_u_reader_u_in_buf0_u_macro has no larger size, its driver u_reader.u_buffer0_gate.u_icg is upsized
   cts: worst clock pin slew at the slow corner 65.5 ps at u_reader.u_in_buf0.u_macro/clk, 13 pins over 60 ps

(70.0 ps before these changes on the same placement.) Hold buffers after
the tree: 6,240, against 7,976 in the run above.

Clock slew, fourth run: lone buffers
------------------------------------

The third sign-off run (commit 039997b) left 12 clock pins at 72.4 ps of
slew at TT, all on ``net6483`` of spatial column 5. Its driver was the
wire-repair buffer ``wire6492`` (``BUFx24``, 16 ps at its own output) at
(45.2, 144.9) um, while 12 of its 14 sinks lay at y = 184 to 201 um: the
slew was the 45 um of loaded wire, which no upsizing changes. The tree
stage now moves a clock buffer that is the only load of its input net to
the median of its sinks when it stands more than 15 um away, then
legalizes. Tree stage of the merged flow (commit 2fa4a56, same placement
as commit 12cd423's flow):

.. code-block:: text

   cts: 29 lone clock buffers moved to the middle of their sinks
   cts: slew pass 1, 0 clock drivers upsized
   cts: worst clock pin slew at the slow corner 59.8 ps at spare_60_flop1/CLK, 0 pins over 60 ps

(65.5 ps and 13 pins over 60 ps in the tree of the third sign-off run.)
The routed result is in ``closure_signoff.rst``, fourth run.
