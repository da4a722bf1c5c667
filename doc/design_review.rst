Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below gives a case that broke the
plan, its severity, the fix now in the specification, and the bench run or
flow run that shows the fix. Bench runs are named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A second fragment for one pixel arrives two or three cycles after the
       first. At two cycles the first result has left the decide stage and
       the read data is stale. At three cycles the read and the first write
       meet on one address on the same edge, so the second merge starts from
       old entries and overwrites the first.
     - high
     - The issue stage compares the pixel with all three older fragments.
       Capture takes the entries being written, or written one cycle
       earlier, in place of the read data. Decide keeps only a 2:1 select in
       its one-cycle loop. The macro model returns X for a read of an
       address written on the same edge.
     - ``pixel_distance`` (1 to 4 beats apart, one bank and alternating
       banks), ``cases``
   * - R2
     - The platform's register file model has single-port pins, and both
       macro models OR a write into the old word. Clearing writes then leave
       stale valid bits, a reused tile buffer streams the OR of two tiles,
       and March tests fail on good macros.
     - high
     - Own models of both macros, written from the LEF pins and the
       Liberty function: two-port with a bit mask for the register file,
       overwriting, used at RTL and on every netlist.
     - ``workload`` (twenty tiles through reused storage), ``bist``
   * - R3
     - A partition announces the end of its read pass early, then
       ``m_axis_tready`` drops and the gather credits stall the read pass.
       Fragments of the next tile reach the insert unit while the resolve
       still reads, or a fragment for pixel 255 reads before its clearing
       write lands.
     - high
     - No fragment of the next tile is issued before the last clearing write
       has landed. The announcement only admits beats into the input queue.
     - ``backpressure`` (next tile's first quad at local index 255,
       ``m_axis_tready`` low around the end of the read pass)
   * - R4
     - Power-virus beats with random pixels on random lanes collide on their
       owners, so the crossbar needs about 2.1 cycles a beat and the stall
       figure and the power activity are wrong.
     - high
     - Each workload beat is one whole quad in a random lane order. Owner
       collisions get a run of their own against the split rule's rate.
     - ``workload`` (``accumulate_stall_cycles`` at 0), ``collisions``
   * - R5
     - The 30-bit clear color takes several ring writes. Crossed one by one,
       the core can use a mixed color, and a change during a resolve splits a
       tile between two colors.
     - medium
     - Ring writes go to shadow registers, and one commit crosses the whole
       configuration. The core applies it only at a tile boundary.
     - ``ring_config``
   * - R6
     - With every partition port registered, ``scan_en`` passes a flop that
       is itself on a chain, so in shift that flop follows the shift data.
     - high
     - ``scan_en`` and ``test_mode`` are buffered only.
     - Scan shift simulation through every chain on the final netlist of
       both levels
   * - R7
     - In shift every clock gate's test enable is held at 1, so OpenSTA
       passes no edge through the gate and the flow neither times nor
       repairs the gated registers' shift paths.
     - high
     - The flow repairs against an SDC with ``scan_en`` and ``test_mode``
       free. See also S2.
     - ``signoff`` timing of ``shift`` at SS and FF
   * - R8
     - The core's toggle follower resets to 0. After a core reset alone an
       even number of ring commits is lost and an odd number is taken, and a
       BIST start can fire with no request.
     - high
     - The follower resets to the synchronized toggle, the core copies the
       held configuration when its reset ends, and BIST start is a request
       with an acknowledge.
     - ``resets`` (odd and even commit counts, a core reset in each cycle of
       the crossing window)
   * - R9
     - BIST started during traffic overwrites the tile being accumulated and
       leaves the last March background in every entry. A reset clearing
       pass built as a resolve would stream a tile nobody sent.
     - high
     - BIST runs only when the block is idle and ends with a write-only
       clearing pass. The reset clearing pass is write-only.
     - ``bist`` (requested during the workload)
   * - R10
     - ``rst_n`` asserts while a beat is offered. The synchronous logic
       resets only at the next edge, so ``frag_ready`` is still high there
       and the beat is lost. A ring byte right after ``ring_rst_n`` rises is
       dropped with no ready signal. A core reset cuts a tile off without
       ``m_axis_tlast``.
     - high
     - ``frag_ready`` and ``m_axis_tvalid`` are gated by the asynchronously
       asserted reset synchronizer output. The specification gives the
       ring's delay after reset. The integration notes require the stream's
       receiver to share the core reset.
     - ``resets``
   * - R11
     - At 110 mW of macros each VDD bump carries 20 to 25 mA, and stock
       straps drop 1.6% to 4.7% at the top against a 1.9% share.
     - high
     - The IR limit is split 0.5% in the partition and 1.9% at the top. M8
       and M9 straps are sized from the bump current, each bump feeds the
       grid over its pad footprint, and the drop is estimated on the
       floorplan.
     - IR estimate on the floorplan, ``signoff`` ir at both levels
   * - R12
     - A partition sized at 54% of its synthesized area ends at 59% to 66%
       after hold buffers, scan and placement growth.
     - medium
     - The outline is set from the first placement for 54% on the routed
       partition.
     - Utilization script on the routed partition
   * - R13
     - Fragment pins spread over the middle third put about 170 wires on a
       spine that is already 70% full above P1.
     - medium
     - Every fragment pin lies over the hub's width, and the spine is about
       16 um tall.
     - Global route of the top with no overflow, pin-side check
   * - R14
     - The register-to-register budget left out the scan flop's slower
       clock-to-output, and the floorplan left no gap between the partitions
       and the hub.
     - low
     - The budget reads about 810 ps and the gaps are stated.
     - Placed timing at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A BIST start arrives after 100 beats of a tile. Holding
       ``frag_ready`` low at once also blocks the tile-end marker, so the
       tile never resolves and the test never starts.
     - high
     - With a tile open, the hub keeps accepting beats until the tile-end
       marker has been accepted and only then holds ``frag_ready`` low.
     - ``bist`` (request with a tile open)
   * - S2
     - The ``shift`` SDC holds ``scan_en`` and ``test_mode`` at 1, which
       stops the clock at every clock gate, so the gated scan flops are not
       timed in shift and a hold miss between two of them is not seen.
     - high
     - The ``shift`` SDC sets its case on the scan flops' enable pins and
       leaves the clock gates' test enables free, so every scan flop is
       clocked in shift.
     - ``signoff`` timing of ``shift``
   * - S3
     - A ring reset alone returns the commit toggle to 0 after one commit,
       so the core copies held data that is being reset, and the copy can be
       torn.
     - high
     - The held configuration and the commit toggle are reset only while
       both resets are asserted.
     - ``resets`` (ring reset alone after one and two commits)
   * - S4
     - A clear color committed during tile N reaches the last pixels of tile
       N, which are still being blended when the hub releases tile N+1.
     - medium
     - Each partition latches the clear color when its resolve pass starts.
       The hub changes ``cfg_*`` after every partition's announcement and
       before the next tile's first beat.
     - ``ring_config``

Review of the test-control change
---------------------------------

After the first full build the test controls changed. Every clock gate's
test enable became ``scan_en`` alone, and ``test_mode`` now selects each
reset port in place of its synchronizer. The change was worked through the
same way, against the requirements and the built design, for faults in each
mode. Each row names the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With ``test_mode`` high each reset port drives synchronous resets
       directly, but the constraints bounded ``rst_n`` and ``ring_rst_n``
       only by a 1 ns maximum delay without hold, and no mode had
       ``scan_en`` at 0 with ``test_mode`` at 1. A reset edge launched with
       the other tester inputs can reach the nearest hub flops ahead of the
       clock at FF, so the tester's capture differs from the pattern.
     - high
     - A ``capture`` mode (``scan_en`` 0, ``test_mode`` 1, both clocks at
       100 MHz) times ``scan_in`` and each reset port against its own clock
       with a 4.0 ns budget, hold included. The 1 ns bound is kept only for
       the synchronizers' reset pins, and in ``func`` and ``shift`` for the
       ports that a synchronizer's flop gates.
     - ``signoff`` timing of ``capture`` at SS and FF; the reset ports'
       paths through a synchronizer flop's clear arc, which sign-off does not
       trace, in the flat timing's reset check with the arcs on, in ``func``
       and ``shift`` at SS and FF
   * - T2
     - Leaving test mode with both resets released, a select built as
       AND-OR with an inverter can pulse the reset low for 20 to 40 ps, so
       some synchronous flops reset and others do not.
     - high
     - The select is ``arst_n & (test_mode | sync_rst_n)`` in one
       ``OA21x2``, whose output holds while the port and the synchronizer
       are high. ``test_mode`` changes only while both reset ports are low,
       as the interface's section Test requires.
     - Four-state run on the netlist through a change of ``test_mode``
   * - T3
     - The partitions took ``test_mode`` on a port of their own and ORed it
       into their clock gates, so a change of the top's test enable alone
       left every partition gate open in capture. The ring's synchronizer
       had no ``test_mode`` input.
     - medium
     - ``scan_en`` is the test enable of every clock gate, in the wrappers
       and among the gates that synthesis inserts, at the top and in the
       partitions. The partition has no ``test_mode`` port, and the ring's
       synchronizer takes ``test_mode``.
     - Netlist check of the SE net of every ICG, capture cycle on the final
       netlists
   * - T4
     - ``test_mode`` at X early in a simulation gives 1 through the RTL's
       ``?:`` but X through the netlist's gate, so four-state runs of RTL
       and netlist disagree.
     - low
     - The RTL instantiates the same ``OA21x2`` cell as the netlist, and the
       benches drive ``scan_en`` and ``test_mode`` from time 0.
     - Four-state runs on RTL and netlist
   * - T5
     - With ``test_mode`` selecting the port, scan does not test the
       synchronizers or the select's synchronizer input, so a stuck
       synchronizer output passes scan.
     - low
     - None in hardware. The functional reset runs exercise the path, and
       the specification states the coverage gap.
     - ``resets`` on RTL and on the final netlists, four-state runs
   * - T6
     - ``frag_ready``, ``m_axis_tvalid`` and ``ring_out_valid`` were gated
       by the synchronizer's output. Once that output is the selected reset,
       ``ring_rst_n`` reaches ``ring_out_valid`` with no flop between, and
       under the 1 ns bound against the 4.0 ns output budget that path
       misses by about 3 ns in ``shift``. ``rst_n`` reaches ``frag_ready``
       and ``m_axis_tvalid`` the same way.
     - high
     - The three ports are gated by the synchronizer's own flop
       (``sync_rst_n``). The selected reset drives only the synchronous
       resets.
     - The flat timing's reset check (``make flat-timing``), with
       OpenSTA's set and clear arcs on: ``rst_n`` to ``frag_ready`` and
       ``m_axis_tvalid`` against the SDC's bound, ``ring_rst_n`` to
       ``ring_out_valid`` against one core period after its output budget,
       in ``func`` and ``shift`` at SS and FF; it fails when a path is not
       found or misses. The routed ECO speeds these paths with the arcs on.
   * - T7
     - With the test enable on ``scan_en`` alone, ``scan_en`` must fall
       before and rise after every capture edge at every clock gate, the
       partitions' included, across the spine, while each level times only
       its own part. The flow constraints' ten-cycle multicycle path on
       ``scan_en`` and ``test_mode`` gave a reason that no longer held for
       ``test_mode``.
     - medium
     - Flat timing checks ``scan_en`` into every SE pin at the shift period.
       Each multicycle path carries a reason that holds for its port. The
       tester changes the reset ports only while ``scan_en`` is 1.
     - Flat timing of ``shift`` and ``capture``

Review of the release 1.3 plan
------------------------------

Release 1.3 makes helper lanes (coverage 33 to 63) act as coverage 0 by a
metal-only change on release 1.2's routed top. The plan was worked through
against the requirements, the built flow and its records, for faults in
operation, at limits and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - make stamps the top's synthesis by the content of its RTL. Once the
       crossbar changes, a clean 1.3 checkout resynthesizes and rebuilds the
       whole top, so the change script meets a new database with other
       names, and ``frozen`` judges against that database instead of the
       1.2 layout.
     - high
     - The base of both levels comes from release 1.2's tree at its release
       commit, with 1.2's scripts, and make stops unless it matches the
       committed checksums of 1.2's databases, netlists and views. The RTL,
       model and bench carry the new rule. Release 1.2's tree does not
       rebuild its own partition on every machine, so the databases are
       taken from the release's archive and the rest is written from them.
     - ``make base`` in the release's clean clone (23 of 23 files match),
       the change seen to stop on a base that differs, record r12_t21
   * - E2
     - After a functional change, sign-off's ``equiv`` and gate simulation
       compare the final netlist with ``files.synth``. If that is still the
       1.2 synthesis, a coverage-63 lane gives ``in_coverage[5]`` 1 there
       and 0 in the changed netlist, and both checks fail.
     - high
     - make synthesizes the 1.3 RTL on its own, and the 1.3 sign-off
       configuration names that netlist as ``files.synth``.
     - ``signoff`` equiv, rtl and gatesim on the changed top; ``rtl`` on the
       1.2 top netlist against the 1.3 RTL fails on the four
       ``in_coverage`` bit-5 registers (record e5_e8_t23)
   * - E3
     - The 1.2 top was built once, in two steps (t19 to the clock stage,
       t20 from routing after a flow change). No clean rebuild had been
       compared with it, and no checksum of t20 was committed, so a drifted
       base would pass ``frozen`` against itself.
     - high
     - The top is rebuilt clean at the 1.2 commit on release 1.2's
       partition and compared with t20 before the change is written.
       Checksums of the base are committed.
     - Record r12_t21
   * - E4
     - The only earlier routed-top ECO (record e3) stopped on untouched pins
       (DRT-1231) and left a short. The metal-only stage wrote its database
       whatever the markers, its iteration limit sat in a file that the
       base's ECO stage reads, and the clock nets' markers of record e4
       never cleared.
     - medium
     - The metal-only settings live in ``eco/<level>/settings.tcl``. The
       change is tried on a scratch copy of the base first. The stage fails
       on any router marker, and keeps the clock nets' wires away from the
       router and puts them back exactly.
     - Record e5_e8_t23; the 1.3 top with 0 router markers, sign-off
       ``routing``, ``drc`` and ``lvs``
   * - E5
     - The workload drew coverage from 0 to 40, so under the new rule about
       a fifth of its 20,480 fragments become helper lanes and write
       nothing, and the power and IR figures of both levels would fall.
     - medium
     - The power virus draws coverage from 1 to 32, and power and IR are
       measured again at both levels on that activity.
     - ``workload``; power and IR before and after in the README

Review of the release 1.4 plan
------------------------------

Release 1.4 builds both levels again from the 1.3 RTL by make, as the base
of the next metal-only change. The plan was worked through against the
release 1.3 build, its records and the flow, for faults that would let a
build pass once and fail to repeat.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A committed netlist checksum compared where make's stamps cover the
       RTL and scripts, but not the Yosys binary or the session, passes
       without running Yosys in a checkout whose build folder already holds
       a netlist.
     - high
     - CI synthesizes both levels from their RTL into ``build/synth_check``,
       which it empties first, with the default heap and with the C
       library's thread cache off, and compares each netlist with
       ``flow/netlists.sha256``.
     - CI steps ``partition-synth`` and ``top-synth-check``; step
       ``partition-synth-swapped`` fails the check on the partition's netlist
       with the drivers of ``scan_out[2]`` and ``scan_out[3]`` exchanged
       (record y1_synthesis_order)
   * - F2
     - Sessions kept to one order (four of six on record gave r10's, two
       r12's). A fix that hides the symptom still matches in most later
       sessions, and a later session with the other order and a cause in
       the tool would leave no base once the archive is gone.
     - high
     - ``make synth-probe`` synthesizes release 1.2's partition at
       ``eab5285`` and states its order, and ``make base-check`` runs it
       ahead of the base checksums. The cause was found in the heap layout,
       which the environment moves, and the fix (``sort`` after each
       ``splitnets``) was shown against both orders in one session.
     - Record y1_synthesis_order (both probe orders, one 1.4 netlist); the
       probe's result in each build record; the second clean builds in the
       following session, r16 (probe r10's order) and r17 (probe r12's
       order), which matched all 25 checksums of the base (record
       r16_r17_base_repeat)
   * - F3
     - The routing stage's hold repair at global route reads the SDC with SS
       and FF loaded, so its one reference register lay 58 ps earlier at SS
       than sign-off's. With only the clock stage fixed, that repair would
       put the three ``HB4xp67`` cells back on the fragment inputs, with a
       setup guard reading +20 ps where sign-off reads -37.8 ps.
     - high
     - The clock, routing and ECO stages leave port paths out of their
       repair in the session of both corners and repair them in sessions of
       SS alone and FF alone (``flow/stages/port_hold.tcl``,
       ``flow/stages/5_eco_corner.tcl``). The ECO's sessions name their
       reference register on routed parasitics, and
       ``scripts/reference_check.py`` compares it with sign-off's.
     - ``build/<level>/5_route_port_hold_cells.txt`` (fragment inputs with
       their hold cells); setup at SS at the top and flat (record
       h1_port_hold)
   * - F4
     - Per-corner repair needs an FF-only session, whose setup guard sees
       only FF setup (+197.6 ps). The stream's first stage needs hold delay
       at FF, and trial a3 showed that delay landing where it cost 45.2 ps
       of SS setup.
     - high
     - After each FF-only repair a session at SS shortens or removes the
       FF session's hold cells that leave less than 20 ps of setup at SS,
       and the ECO's last session takes back its FF hold swaps that leave
       setup at SS under the level's target.
     - Setup at SS at the stream's first stage and the fragment inputs, top
       and flat, in the release run (record h1_port_hold)
   * - F5
     - Once the cause is removed, the 1.4 partition has a netlist that is
       neither r10's nor r12's, so routing those two says nothing about
       1.4's margin, and r12 showed one buffer exchange moving the clock
       stage by 35 ps and stopping routing.
     - medium
     - The routing stage routes every net again after its repair, and the
       fix is judged on the 1.4 netlist and two scripted variants (drivers
       exchanged, instances shuffled).
     - Three partition builds in record g1_incremental_route, with
       overflow, markers and timing
