Partition c1 and c2: hold repair behind shared scan inputs
==========================================================

The first clock tree of the partition (run c1) met setup after repair, but
hold repair stopped far short::

    [INFO RSZ-0046] Found 2643 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -155.985 | -41478.645 | u_resolve_unit.clear_pixel[5]_reg/SI
    final |       0 |      31 |            0 |    +5.7% |  -43.351 |   -731.398 | u_resolve_unit.clear_pixel[1]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every endpoint left was a scan input. The worst one is fed from
``u_bist.running_reg``, whose inverted output also drives three functional
loads. The resizer repairs hold at the driver, and declines wherever the
driver's other loads are short of setup slack. Setup had just been repaired
to within 2 ps, so almost every flop whose output also feeds the next scan
input was refused.

The tree itself was measured in scratch sessions on the placed database, on
the registers' clock-pin arrival at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - min (ps)
     - 5% (ps)
     - median (ps)
     - 95% (ps)
     - max (ps)
   * - stock builder, clusters of 20 within 40 um (kept)
     - 328
     - 372
     - 398
     - 418
     - 458
   * - the same with ``-no_insertion_delay``
     - 165
     - 168
     - 294
     - 323
     - 381
   * - clock gates moved onto the register tree by their branch delay
     - 390
     - 400
     - 418
     - 442
     - 458

The builder treats each clock gate as a macro sink and delays it to the
registers' insertion delay, so much of the 400 ps is delay buffers. Without
that delay the gated registers arrive about 130 ps after the others. Moving
each gate ahead by its own branch narrowed the spread, but each gate's enable
then lost as much of the cycle, and setup repair started from -144.6 ps at
a gate's enable and made no progress. That change was dropped and the stock
tree kept.

For run c2, every scan input whose driver has other loads gets a buffer of
its own ahead of hold repair (``flow/lib/hold.tcl``). Hold repair can then
delay the scan path alone.

.. list-table::
   :header-rows: 1

   * - run
     - scan input buffers
     - hold violations before repair
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
   * - c1
     - 0
     - 2643 (-156.0 ps)
     - 31
     - +1.7
     - -44.1
   * - c2
     - 3556
     - 1296
     - 2987
     - +1.7
     - +4.7

Both are at SS and FF with placement parasitics, after the SDC was read again
against the built tree. The scan input buffers and hold buffers add about
9% to the cell area.
