.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

hussar_aar hand-off
===================

This folder holds the views of ``hussar_aar`` for chip integration: layout, abstract, timing models, netlists, parasitics, constraints by mode, and the timing and IR reports of the final layout, with the power-virus activity that the power and IR figures rest on. ``make handoff`` writes it from the final database and the sign-off run, and checks first that every layout and view file is the one that the sign-off run judged. ``SHA256SUMS`` lists the checksum of every file but this one. Of the folder, only this manifest, the two summaries and the drop maps are kept in ``runs/handoff/hussar_aar/``; ``make handoff`` builds the rest.

Origin
------

================  =======================================================================
item              value
================  =======================================================================
commit            883b37c05ab5bf3632954a89caf479d207d82750, with 12 modified files
flow run          t33
final database    build/hussar_aar/6_final.odb, written 2026-12-28 07:22
sign-off run      build/signoff/hussar_aar, s73
sign-off verdict  SIGNOFF FAIL, started 2026-12-28 07:42, report written 2026-12-28 08:09
hand-off written  2026-12-28 08:27
================  =======================================================================

Files
-----

The constraints are written once for each mode and corner, because the port budgets count from the register nearest the clock's mean arrival, which sign-off finds at each corner. Each file is the mode's SDC with the files that it sources inlined and that register written in, and it reads the same as the mode read through the sign-off helper (checked by ``write_sdc`` on both). Read it after the parasitics and propagate the clocks, as sign-off does. Times are in ps and capacitance in fF, the units of the ASAP7 Liberty. The three parasitics files come from one set of extraction rules.

=======================  =========================================================================  ==============================  ================================================================
file                     purpose                                                                    corner or mode                  made from
=======================  =========================================================================  ==============================  ================================================================
hussar_aar.gds           layout                                                                     ..                              build/hussar_aar/6_final.gds
netlist/hussar_aar.v     final netlist                                                              ..                              build/hussar_aar/6_final.v
netlist/hussar_aar_pg.v  final netlist with supply connections, for LVS                             ..                              build/hussar_aar/6_final_pg.v
spef/hussar_aar_SS.spef  extracted parasitics of the sign-off run                                   SS extraction corner            build/signoff/hussar_aar/parasitics/SS.spef
spef/hussar_aar_TT.spef  extracted parasitics of the sign-off run                                   TT extraction corner            build/signoff/hussar_aar/parasitics/TT.spef
spef/hussar_aar_FF.spef  extracted parasitics of the sign-off run                                   FF extraction corner            build/signoff/hussar_aar/parasitics/FF.spef
activity/activity.tcl    power-virus activity of every pin and port                                 workload run                    build/signoff/hussar_aar/activity/activity.tcl
activity/workload.log    log of the workload run                                                    workload run                    build/signoff/hussar_aar/activity/run.log
activity/workload.cmd    command line of the workload run                                           workload run                    build/signoff/hussar_aar/activity/run.log.cmd
lib/hussar_aar_ss.lib    timing model, written from the final database and the sign-off parasitics  SS                              scripts/handoff/top_views.tcl on build/hussar_aar/6_final.odb
hussar_aar.lef           abstract with pins, obstructions and supply pins                           ..                              scripts/handoff/top_views.tcl on build/hussar_aar/6_final.odb
lib/hussar_aar_tt.lib    timing model, written from the final database and the sign-off parasitics  TT                              scripts/handoff/top_views.tcl on build/hussar_aar/6_final.odb
lib/hussar_aar_ff.lib    timing model, written from the final database and the sign-off parasitics  FF                              scripts/handoff/top_views.tcl on build/hussar_aar/6_final.odb
sdc/func_ss.sdc          constraints as sign-off reads them, self-contained                         func at SS                      constraints/hussar_aar/func.sdc and the files that it sources
sdc/func_tt.sdc          constraints as sign-off reads them, self-contained                         func at TT                      constraints/hussar_aar/func.sdc and the files that it sources
sdc/func_ff.sdc          constraints as sign-off reads them, self-contained                         func at FF                      constraints/hussar_aar/func.sdc and the files that it sources
sdc/shift_ss.sdc         constraints as sign-off reads them, self-contained                         shift at SS                     constraints/hussar_aar/shift.sdc and the files that it sources
sdc/shift_tt.sdc         constraints as sign-off reads them, self-contained                         shift at TT                     constraints/hussar_aar/shift.sdc and the files that it sources
sdc/shift_ff.sdc         constraints as sign-off reads them, self-contained                         shift at FF                     constraints/hussar_aar/shift.sdc and the files that it sources
sdc/capture_ss.sdc       constraints as sign-off reads them, self-contained                         capture at SS                   constraints/hussar_aar/capture.sdc and the files that it sources
sdc/capture_tt.sdc       constraints as sign-off reads them, self-contained                         capture at TT                   constraints/hussar_aar/capture.sdc and the files that it sources
sdc/capture_ff.sdc       constraints as sign-off reads them, self-contained                         capture at FF                   constraints/hussar_aar/capture.sdc and the files that it sources
timing/func_ss.rpt       worst paths of each clock and interface                                    func at SS                      scripts/handoff/timing.tcl
timing/func_tt.rpt       worst paths of each clock and interface                                    func at TT                      scripts/handoff/timing.tcl
timing/func_ff.rpt       worst paths of each clock and interface                                    func at FF                      scripts/handoff/timing.tcl
timing/shift_ss.rpt      worst paths of each clock and interface                                    shift at SS                     scripts/handoff/timing.tcl
timing/shift_tt.rpt      worst paths of each clock and interface                                    shift at TT                     scripts/handoff/timing.tcl
timing/shift_ff.rpt      worst paths of each clock and interface                                    shift at FF                     scripts/handoff/timing.tcl
timing/capture_ss.rpt    worst paths of each clock and interface                                    capture at SS                   scripts/handoff/timing.tcl
timing/capture_tt.rpt    worst paths of each clock and interface                                    capture at TT                   scripts/handoff/timing.tcl
timing/capture_ff.rpt    worst paths of each clock and interface                                    capture at FF                   scripts/handoff/timing.tcl
ir/VDD_1.25.voltage.csv  voltage at every supply pin                                                VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VDD_1.25.txt          worst drop and the 20 worst instances                                      VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir_drop_VDD.png          drop map on M1                                                             VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VSS_1.25.voltage.csv  voltage at every supply pin                                                VSS at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VSS_1.25.txt          worst drop and the 20 worst instances                                      VSS at 1.25 times the workload  scripts/handoff/ir.tcl
ir_drop_VSS.png          drop map on M1                                                             VSS at 1.25 times the workload  scripts/handoff/ir.tcl
timing_summary.rst       setup and hold by mode, corner, clock and interface                        every mode and corner           scripts/handoff/timing.tcl
ir_summary.rst           IR method, drop, worst instances, both levels                              1.25 times the workload         ir/*.txt and the sign-off reports
=======================  =========================================================================  ==============================  ================================================================

Timing
------

Slack in ps on the final netlist and the sign-off parasitics. ``timing_summary.rst`` adds the figures by clock and interface, and ``timing/`` holds the worst paths.

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      13.9       0.0        0             24.8      0.0       0            13.9            24.8
func     TT      145.0      0.0        0             13.1      0.0       0            145.0           13.1
func     FF      197.5      0.0        0             5.5       0.0       0            197.4           5.5
shift    SS      826.5      0.0        0             24.8      0.0       0            826.5           24.8
shift    TT      884.8      0.0        0             13.1      0.0       0            884.8           13.1
shift    FF      915.7      0.0        0             5.5       0.0       0            915.7           5.5
capture  SS      267.4      0.0        0             24.8      0.0       0            267.4           24.8
capture  TT      464.5      0.0        0             13.1      0.0       0            464.6           13.1
capture  FF      570.5      0.0        0             5.5       0.0       0            570.5           5.5
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

IR drop
-------

Static drop at 1.25 times the workload power, from an ``analyze_power_grid`` run of its own, in % of 0.7 V. ``ir_summary.rst`` gives the method, the worst instances and the drop maps.

===  ===================  ===========  ============  ======  =============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  =============================
VDD  0.952                1.189        8.32          1.2484  264 bump points of 2 um on M9
VSS  0.800                0.998        6.99          1.2478  264 bump points of 2 um on M9
===  ===================  ===========  ============  ======  =============================

Power-virus activity
--------------------

The power and IR figures rest on the sign-off run's workload run ``test=workload`` (+verilator+seed+1 +test=workload +period_ns=1), counted from 0 ns to the end of the run (11288 ns counted), at 148.39 mW. The run counts the transitions of every pin and port of the final netlist in a simulation without cell delays, so glitches are left out. ``activity/activity.tcl`` gives each pin's transitions per second and the share of the time that it is high, and applies them with ``sta::set_power_pin_activity`` and ``sta::set_power_input_port_activity``. No VCD or SAIF file is written by that run.

Notes
-----

- The SRAMs have a typical view alone, so their timing and power, and with it the IR drop, are estimates.
- The hardened blocks are timed by their timing views, so the paths inside them are left out here. ``make flat-timing`` times both levels flat.
- The level is not signed off: SIGNOFF FAIL, with electrical open.
