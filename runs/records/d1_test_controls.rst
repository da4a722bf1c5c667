Test controls and the capture mode (runs r3 and s8)
===================================================

Cause
-----

The clock gates' test enable was ``scan_en | test_mode``, at the top and in
each partition. In capture ``test_mode`` is high and ``scan_en`` low, so every
gate was held open: capture never tested the enable cones, and the netlists
did not behave as the RTL with ``test_mode`` high. The two reset
synchronizers had no bypass, so in capture each synchronized reset came from
flops off the chains and the tester could not assert it. The constraints had
no mode with ``scan_en`` at 0 and ``test_mode`` at 1 and bounded the reset
ports only by 1 ns without hold.

Fix
---

Every clock gate's SE is now ``scan_en`` (the wrappers and the gates that
synthesis inserts), and the partition has no ``test_mode`` port. Each
``aar_reset_sync`` selects its port in test mode through one ``OA21x2``
(``arst_n & (test_mode | stage2)``), and the output ports are gated by the
synchronizer's own flop. A ``capture`` mode at both levels holds ``scan_en``
at 0 and ``test_mode`` at 1, runs both clocks at 100 MHz, and times
``scan_in`` and the reset ports against their clocks with 4.0 ns, hold
included. The reset ports keep a 1 ns bound (plus the input delay where a
mode sets one) only into the synchronizers' reset pins and through them to
``frag_ready`` and ``m_axis_tvalid``. The review rows are T1 to T7 of the
design review document.

Two constraints written for the change matched no timing path, a bound from
``ring_rst_n`` through the ring synchronizer's reset arc to ``ring_out_valid``
and one from ``rst_n`` into the ring clock, because OpenSTA traces no path
through a reset arc. Sign-off's exceptions check failed them on the top's
synthesized netlist, and they were removed. A first flow run counted the
4.0 ns input delay into the 1 ns bound and read -3,043 ps at placement; the
bound now adds the input delay where a mode sets one.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - ``signoff run`` capture mode, partition (s8)
     - r3 final
     - setup +9.006 ns at SS, hold +18.3 ps at SS, +2.4 ps at FF, part of
       SIGNOFF PASS
   * - ``check_test_enable.py``, every ICG and scan flop SE from ``scan_en``
     - r3 partition final
     - pass, 3 of 3; fails on run r2's netlist (SE from an OR2)
   * - ``scan_shift.py``, shift and two capture phases
     - r3 partition final
     - pass, 13 of 13; 3,360 of 3,608 flops compared per capture
   * - ``four_state.py``, RTL and netlist
     - r3 partition final
     - pass, 27 of 27
   * - bench ``+test=test_mode`` (reset ports changed inside ``scan_en``
       pulses, core and ring reset alone)
     - RTL, sign-off bench
     - pass

The top's checks on its final netlist (capture cycle with ``test_mode``
high, ``rst_n`` and ``ring_rst_n`` asserted from their ports, the test-mode
change in four-state) ran only on a development netlist of the top written
from its placed database, where they passed (37 of 37 and 15 of 15). Their
run on the top's final netlist is listed in the README's status.

The capture expectations come from an evaluator of the netlist's own cell
functions, so they show that the netlist follows the new test controls, not
that it matches the RTL. A zero-delay simulation cannot show the 20 to 40 ps
pulse that T2 is about.
