Trials a5 to a7, t26 and t29: further attempts at release 1.4's missed targets
===============================================================================

Release 1.4 (partition r13, top t25) missed three targets, each after one
attempt: the partition's utilization (54.55% against 54% within half a
point), the partition's static VDD drop at the workload (0.208%, where
release 1.3's 0.152% plus 0.05 points is allowed) and free spares at the top
(t25's hold change uses eight). This record gives the further
attempts, each made as a trial on a scratch copy of the release build, from
the stage that the change touches. The trials are not release 1.4: its base
stays r13 and t25, whose repeat is record r16_r17_base_repeat. Each trial's
changes against ``6ca17cc`` are in ``runs/records/trials_1_4/`` as patches
(written by ``git diff``; the first line of each names the command).

Figures are sign-off's, from ``signoff run --only`` on the trial's build
(runs s59 to s63, each with its own output folder), and utilization is
sign-off's ``placement`` figure. Free spares come from ``make spares-<level>``.

The partition: trials a5, a6 and a7
-----------------------------------

Causes, read on r13 against release 1.3's r10:

- The VDD drop's worst instances were ``clkbuf_macro_14`` and ``_15``
  (1.45 mV at the workload, 1.82 mV at 1.25 times), the BUFx8 buffers of
  one register file's two clock pins. The clock stage places each at its
  pin, and both pins lie in one row, so the legalizer stacked the two
  buffers in adjacent rows on one VDD rail, at the end of the rows beside
  the register file's halo (x 107.35 um, rows at y 31.59 and 31.86 um). On
  r10 the second buffer landed two rows up (y 32.40 um), and the two read
  1.04 and 1.01 mV at 1.25 times.
- r13 holds 3,789 hold cells of 276.3 um2, all but eight of them
  ``BUFx2_ASAP7_75t_R``, against r10's 3,620 of 263.9 um2, and 88
  ``BUFx4`` capture-delay buffers of 9.0 um2 that r10 did not need. The
  kit's dont-use list bars every ``xp67`` cell and with it the hold cells
  ``HB1xp67`` to ``HB4xp67``, which the top's clock stage already offers to
  its hold repair (record r5_t15_clean_build).

Changes:

- a5 to a7: each SRAM clock buffer stands two M5 pitches (2.7 um) from
  its pin, toward its leaf, and the two buffers of one register file stand
  one row below and one row above their pins' row, so they share no rail
  (``attach_macro_clocks`` in ``flow/lib/clock.tcl``; the top keeps a
  setback of 0, and its SRAM buffers would take the row offsets, which no
  trial built).
- a5 to a7: the partition's clock and routing stages offer the HB cells
  to hold repair (``flow/stages/4_cts.tcl``, ``flow/stages/5_route.tcl``);
  the port hold sessions are unchanged.
- a5 only: the capture-delay buffers are ``BUFx2`` in place of ``BUFx4``.

Each ran from the clock stage on a copy of the release build, by ``make
final-aar_partition``, beside other runs.

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - VDD, VSS drop at the workload
     - setup at SS
     - hold at SS, FF
     - hold cells
     - port skew, clock slew
   * - r13 (release, s53)
     - 54.55%
     - 0.208%, 0.187%
     - +17.8 ps
     - +27.3, +10.2 ps
     - 3,789 (276.3 um2)
     - 31.6, 55.4 ps
   * - a5 (s59)
     - 53.99%
     - 0.140% (0.98 mV at ``clkbuf_2_1_0_clk_regs``), 0.152%
     - +10.4 ps, on ``decide_entries[63]_reg`` to the clock gate ``_31173_/ENA``
     - +24.5, +10.3 ps
     - 2,245: 1,720 ``HB4xp67``, 525 ``BUFx2`` (213.8 um2)
     - 31.9, 54.1 ps
   * - a6 (s61)
     - 54.04%
     - 0.140% (0.98 mV at ``clkbuf_2_1_0_clk_regs``), 0.151%
     - +10.3 ps, on the same path
     - +24.8, +7.3 ps
     - 2,286: 1,761 ``HB4xp67``, 525 ``BUFx2`` (218.0 um2)
     - 37.3, 53.1 ps
   * - a7 (s63)
     - 54.04%
     - 0.148% (1.04 mV at ``clkbuf_macro_11``), 0.152%
     - +21.4 ps, on ``u_bist.busy_reg`` to a register file's ``waddr_in[1]``
     - +27.8, +7.4 ps
     - 2,292: 1,769 ``HB4xp67``, 522 ``BUFx2``, 1 ``BUFx4`` (218.7 um2)
     - 11.8, 56.1 ps

a5 met the utilization and VDD targets and missed the setup target at SS
(+14.0 ps) by 3.6 ps. The worst path runs from a register on an ordinary
leaf (``clkbuf_leaf_10__16217_``, not a capture-delay buffer) into a clock
gate's enable, which r13 timed at +20.7 ps; its data arrived 21 ps later
than on r13. Which of the two a5 changes slowed it was not traced; a6 takes
``BUFx2`` out to tell them apart.

a6 came out as a5 on all three targets, so ``BUFx2`` was not the cause.
The path, timed on each final database with its SPEF
(``runs/records/a5_a6_icg_path.txt``), runs on a6 from ``decide_entries[63]_reg``, whose
clock arrives at 417.4 ps behind two clock gates, through 22 LVT cells into
the enable of ``_31173_``, whose clock arrives at 276.8 ps behind ten
``delaybuf`` cells; its data arrive at 1,193.7 ps. On r13 the worst path
into the same enable came from ``decide_entries[234]_reg`` through another
cone and arrived at 1,175.4 ps (+20.7 ps). Both cones are all LVT, which
the ECO's Vt swaps cannot speed, and the clock stage's capture-register
delay leaves clock gates out. So the changes, by moving the placement, cost
this one enable path 18 ps, and the flow had no step that could win it
back.

A fourth trial, a7, extends the capture-register delay to clock gates:
a gate whose enable ends a path under the target gets the buffer ahead of
its clock pin, when every register behind it, through buffers and further
gates, keeps the guard of 40 ps of setup on its output (``_31173_``'s keep
57.4 ps on a6's final database with placement estimates).

On a7 the clock stage's three rounds put a buffer ahead of 13 clock gates,
``_31173_`` among them (in the third round), beside the registers of
r13's and a6's rounds (the log counts both as capture registers: 258, 107
and 51 pins on 58, 30 and 19 leaf nets). Setup at SS rose to +21.4 ps, and
utilization, both rails' drop, hold, port skew and clock slew met release
1.4's targets in the checks that s63 ran; clock slew (56.1 ps) stands
closest to its limit of 60 ps. a7 is the first of the trials to meet all
three of the partition's targets that it was judged on. It was not built
from an empty folder, its top was not built on it, and flat timing was not
run, so it is a recipe for the next base, not a release.

The top: trials t26 and t29
---------------------------

Cause: on t24, four scan paths from a QN or a scan buffer straight into an
SI pin ended under the hold targets, since the routing rounds no longer
repair hold (they ran past their 20-minute limit on t24) and the ECO's Vt
swaps cannot slow such a path. t25 mended them with eight spares in its
final stage (record h1_port_hold).

Changes:

- t26: the routing stage's detail phase, after its global route, puts an
  ``HB1xp67`` in front of each SI pin with less than the hold margin (15
  ps) at either corner, in up to three rounds with a full global route
  after each, and the final stage's spare change is gone. The rounds'
  watchdog now kills its ``sleep`` with its shell.
- t29: t26 with the top ECO's setup target at SS, below which its SS
  session takes back FF hold swaps, at 15 ps in place of 20 ps.

.. list-table::
   :header-rows: 1

   * - run
     - spares used
     - setup at SS
     - hold at SS, FF
     - scan-input hold cells
   * - t25 (release, s56)
     - 8 (groups 12, 22, 28, 35)
     - +19.9 ps
     - +15.4, +4.5 ps
     - n/a
   * - t26 (s60)
     - 0 (767 free in 59 groups, 17.4 um)
     - +17.4 ps
     - +21.3, +1.4 ps, on ``m_axis_tready`` to ``u_hub.u_stream.place_2[80]_reg/D`` (and +3.5 ps to ``place_2[68]``)
     - 268: 133, 105 and 30 pins in three rounds
   * - t29 (s62)
     - 0 (as t26)
     - +17.4 ps
     - +21.3, +1.4 ps, as t26
     - as t26

On t26 the scan inputs all met the hold targets, and the worst hold at FF
moved to a port path of the stream's first stage: the ECO's FF session
swapped five cells to RVT there (+6.4 ps in its own timing), and its SS
session took three of them back, since they left less than 20 ps of setup
at SS. t29 lowered that floor to 15 ps, 4 ps over release 1.0's +10.8 ps,
since this stage and sign-off read the same worst setup at SS to 0.1 ps on
t24 to t26; the SS session still took the same three back, each under 15
ps.

t29 came out as t26. The three swaps taken back are ``input3653``
(``BUFx12f``, the buffer of ``m_axis_tready``), ``_09463_`` and
``_09474_``; the first two lie on the missing path and also carry the
stream's worst setup path at SS (+17.4 ps into ``place_0[113]_reg``), so
no Vt swap of theirs can serve both. The two kept, ``input3660`` and
``place2733``, were not enough. A hold cell on the D branch of each short
register, where setup has room, needs a placed cell and new wires after
detailed routing: an ECO with new cells and an incremental route, or the
routing stage judging these paths on routed parasitics. Neither was tried.
On t26 the routing stage's FF session read +20.1 ps on the same path on
global-route parasitics, against an input budget that counts from
``u_hub.u_tile_buffer.read_address[4]_reg``; sign-off counts it from
``u_hub.u_gather.g_queue[2].u_queue.entry[0][6]_reg``, and reads +1.4 ps.

Not checked
-----------

The trials ran only the checks named above; their DRC, LVS, function,
power at the top, flat timing and views were not run, none of them was
built from an empty folder, and no top was built on a5 to a7. Whether the
HB cells or the SRAM clock buffers' new places moved the clock gate's
enable path was not told apart: no run with one of the two alone was
made.
