Bench b2: helper lanes in the model and the bench
=================================================

Release 1.3 takes a fragment lane of coverage 33 to 63 as a helper lane with
coverage 0 (specification, section Fragment lanes). The model, the bench's
model package, the case set and the benches carry the rule; the RTL change is
the crossbar's alone.

Tests of the old rule
---------------------

- The model's ``test_coverage_clamp`` became ``test_helper_lane_coverage``:
  coverage 0 to 32 passes unchanged and 33 to 63 gives 0.
  ``Stream.test_tile`` painted a pixel with coverage 40 and expected it
  fully covered; it now uses 32. Two tests were added: helper lanes placed
  before, between and after real fragments of one pixel leave the tile
  unchanged, and helper lanes still count for the beat's cycles. Against the
  old model the two new rule tests and the case-set test fail.
- The crossbar's unit bench (``tb/unit/aar_hub_crossbar_tb.sv``) expects a
  helper lane on its owner's spine at coverage 0 (it expected 32), and
  requires every value from 33 to 63. It passes on the 1.3 crossbar, with at
  least 379 helper lanes of each value, and fails on release 1.2's with
  13,000 errors.
- The case generator (``tests/cases/generate.py``) turned its clamping group
  into a helper-lane group: every coverage from 33 to 63, helper lanes on a
  matching entry, beside a free slot and on a full pixel. The case files were
  generated again and say so in their first line.

The directed run
----------------

``+test=helper_lanes`` sends eight tiles with 2,612 helper lanes among 6,048
fragments, every coverage from 33 to 63 in each of the four lanes. Helper
lanes come in the same beat as a real fragment of their pixel, one to four
cycles before and after one (in one bank and across banks), on held entries
and full pixels, in beats whose lanes share an owner, next to tile-end
markers, in the tiles around a memory test requested while a tile is open,
and while ``m_axis_tready`` is held low for 1,500 cycles around a resolve.
Every stream word is compared with the model, and for the first five tiles
every beat and marker is checked against the crossbar's split rule. Two
shadow models that take helper lanes as coverage 32 or as ``coverage[4:0]``
make the run fail if some tile's helper lanes would change no word.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - 1.3 RTL
     - BENCH PASS, 9,558 cycles
   * - 1.2 RTL (a scratch tree with release 1.2's ``aar_crossbar.v``)
     - FAIL, 40 errors (the bench's limit), all in the stream data
   * - release 1.2's final netlists (r10 and t20), Verilator, zero delay
     - FAIL, the same 40 errors
   * - a scratch crossbar that drops helper lanes
     - FAIL, 10 split errors
   * - release 1.3's final netlists (r10 and t22, then r10 and t23),
       ``make helper-lanes-sim``
     - PASS, in 842 s and 645 s with the Verilator build

The first failure on release 1.2's RTL and netlists::

    stream data: tile 1 word 8 ... partition 0 pixel (16,0) expected 11575fdd got 0ab42ad3

Sign-off allows at most twelve bench runs, and the list held twelve, so
``pixel_distance`` and ``tie_breaks`` run in turn as one entry,
``+test=pixel_distance,tie_breaks``, each from its own power-on and seed.

The workload
------------

The workload is the power virus that sign-off's power and IR checks
simulate. It drew coverage from 0 to 40, so under the new rule 4,011 of its
20,480 fragments (19.6%) would be helper lanes and write nothing. It now
draws 1 to 32. Activity over its 20 tiles, from the bench's counts and
Verilator's SAIF:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 RTL, 0 to 40
     - 1.3 RTL, 0 to 40
     - 1.3 RTL, 1 to 32
   * - helper lanes
     - 4,011 (taken as 32)
     - 4,011 (no effect)
     - 0
   * - mean coverage drawn
     - 20.07
     - 20.07
     - 16.47
   * - fragments that write an entry
     - 19,982
     - 15,980
     - 20,461
   * - fragments a cycle, all and writing
     - 2.033, 1.98
     - 2.033, 1.59
     - 2.033, 2.03
   * - toggles in the design
     - 81.3 M
     - 75.1 M
     - 82.3 M
   * - toggles on register-file write pins
     - 2.74 M
     - 2.42 M
     - 2.78 M
   * - tile end to next tile's first beat
     - 261 cycles
     - 261 cycles
     - 261 cycles

Power at TT on the workload (sign-off): the partition 31.98 mW on release
1.2 (s39) and 32.03 mW now (s45); the top 147.78 mW (s40) and 147.97 mW
(s44).

Sign-off's function checks
--------------------------

``signoff run --only lock,design,bench,coverage,mutants`` at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.2 to 1.3
     - partition, 1.2 to 1.3
   * - bench runs
     - 16 of 16, 16 of 16
     - 15 of 15, 15 of 15
   * - lines, branches
     - 99.773%, 99.341%, unchanged
     - 99.603%, 99.573%, unchanged
   * - mutants, all
     - 27 of 30, 27 of 30
     - 26 of 30, 27 of 30
   * - mutants, control
     - 19 of 20, 19 of 20
     - 18 of 20, 19 of 20

Every other run stays in and passes: the model's 42 unit tests, the
partition's unit bench as CI runs it (35 of 35), and every bench under
``tb/unit``.
