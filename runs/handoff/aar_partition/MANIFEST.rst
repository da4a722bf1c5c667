.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

aar_partition hand-off
======================

This folder holds the views of ``aar_partition`` for chip integration: layout, abstract, timing models, netlists, parasitics, constraints by mode, and the timing and IR reports of the final layout, with the power-virus activity that the power and IR figures rest on. ``make handoff`` writes it from the final database and the sign-off run, and checks first that every layout and view file is the one that the sign-off run judged. ``SHA256SUMS`` lists the checksum of every file but this one. Of the folder, only this manifest, the two summaries and the drop maps are kept in ``runs/handoff/aar_partition/``; ``make handoff`` builds the rest.

Origin
------

================  =======================================================================
item              value
================  =======================================================================
commit            883b37c05ab5bf3632954a89caf479d207d82750, with 12 modified files
flow run          r22
final database    build/aar_partition/6_final.odb, written 2026-12-28 05:27
sign-off run      build/signoff/aar_partition, s72
sign-off verdict  SIGNOFF PASS, started 2026-12-28 07:31, report written 2026-12-28 07:42
hand-off written  2026-12-28 08:27
================  =======================================================================

Files
-----

The constraints are written once for each mode and corner, because the port budgets count from the register nearest the clock's mean arrival, which sign-off finds at each corner. Each file is the mode's SDC with the files that it sources inlined and that register written in, and it reads the same as the mode read through the sign-off helper (checked by ``write_sdc`` on both). Read it after the parasitics and propagate the clocks, as sign-off does. Times are in ps and capacitance in fF, the units of the ASAP7 Liberty. The three parasitics files come from one set of extraction rules.

==========================  ===================================================  ==============================  ===================================================================
file                        purpose                                              corner or mode                  made from
==========================  ===================================================  ==============================  ===================================================================
aar_partition.gds           layout                                               ..                              build/aar_partition/6_final.gds
netlist/aar_partition.v     final netlist                                        ..                              build/aar_partition/6_final.v
netlist/aar_partition_pg.v  final netlist with supply connections, for LVS       ..                              build/aar_partition/6_final_pg.v
spef/aar_partition_SS.spef  extracted parasitics of the sign-off run             SS extraction corner            build/signoff/aar_partition/parasitics/SS.spef
spef/aar_partition_TT.spef  extracted parasitics of the sign-off run             TT extraction corner            build/signoff/aar_partition/parasitics/TT.spef
spef/aar_partition_FF.spef  extracted parasitics of the sign-off run             FF extraction corner            build/signoff/aar_partition/parasitics/FF.spef
aar_partition.lef           abstract with pins, obstructions and supply pins     ..                              build/aar_partition/aar_partition.lef
lib/aar_partition_ss.lib    timing model, as the top reads it                    SS                              build/aar_partition/aar_partition_ss.lib
lib/aar_partition_tt.lib    timing model, as the top reads it                    TT                              build/aar_partition/aar_partition_tt.lib
lib/aar_partition_ff.lib    timing model, as the top reads it                    FF                              build/aar_partition/aar_partition_ff.lib
activity/activity.tcl       power-virus activity of every pin and port           workload run                    build/signoff/aar_partition/activity/activity.tcl
activity/workload.log       log of the workload run                              workload run                    build/signoff/aar_partition/activity/run.log
activity/workload.cmd       command line of the workload run                     workload run                    build/signoff/aar_partition/activity/run.log.cmd
sdc/func_ss.sdc             constraints as sign-off reads them, self-contained   func at SS                      constraints/aar_partition/func.sdc and the files that it sources
sdc/func_tt.sdc             constraints as sign-off reads them, self-contained   func at TT                      constraints/aar_partition/func.sdc and the files that it sources
sdc/func_ff.sdc             constraints as sign-off reads them, self-contained   func at FF                      constraints/aar_partition/func.sdc and the files that it sources
sdc/shift_ss.sdc            constraints as sign-off reads them, self-contained   shift at SS                     constraints/aar_partition/shift.sdc and the files that it sources
sdc/shift_tt.sdc            constraints as sign-off reads them, self-contained   shift at TT                     constraints/aar_partition/shift.sdc and the files that it sources
sdc/shift_ff.sdc            constraints as sign-off reads them, self-contained   shift at FF                     constraints/aar_partition/shift.sdc and the files that it sources
sdc/capture_ss.sdc          constraints as sign-off reads them, self-contained   capture at SS                   constraints/aar_partition/capture.sdc and the files that it sources
sdc/capture_tt.sdc          constraints as sign-off reads them, self-contained   capture at TT                   constraints/aar_partition/capture.sdc and the files that it sources
sdc/capture_ff.sdc          constraints as sign-off reads them, self-contained   capture at FF                   constraints/aar_partition/capture.sdc and the files that it sources
timing/func_ss.rpt          worst paths of each clock and interface              func at SS                      scripts/handoff/timing.tcl
timing/func_tt.rpt          worst paths of each clock and interface              func at TT                      scripts/handoff/timing.tcl
timing/func_ff.rpt          worst paths of each clock and interface              func at FF                      scripts/handoff/timing.tcl
timing/shift_ss.rpt         worst paths of each clock and interface              shift at SS                     scripts/handoff/timing.tcl
timing/shift_tt.rpt         worst paths of each clock and interface              shift at TT                     scripts/handoff/timing.tcl
timing/shift_ff.rpt         worst paths of each clock and interface              shift at FF                     scripts/handoff/timing.tcl
timing/capture_ss.rpt       worst paths of each clock and interface              capture at SS                   scripts/handoff/timing.tcl
timing/capture_tt.rpt       worst paths of each clock and interface              capture at TT                   scripts/handoff/timing.tcl
timing/capture_ff.rpt       worst paths of each clock and interface              capture at FF                   scripts/handoff/timing.tcl
ir/VDD_1.25.voltage.csv     voltage at every supply pin                          VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VDD_1.25.txt             worst drop and the 20 worst instances                VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir_drop_VDD.png             drop map on M1                                       VDD at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VSS_1.25.voltage.csv     voltage at every supply pin                          VSS at 1.25 times the workload  scripts/handoff/ir.tcl
ir/VSS_1.25.txt             worst drop and the 20 worst instances                VSS at 1.25 times the workload  scripts/handoff/ir.tcl
ir_drop_VSS.png             drop map on M1                                       VSS at 1.25 times the workload  scripts/handoff/ir.tcl
timing_summary.rst          setup and hold by mode, corner, clock and interface  every mode and corner           scripts/handoff/timing.tcl
ir_summary.rst              IR method, drop, worst instances                     1.25 times the workload         ir/*.txt and the sign-off reports
==========================  ===================================================  ==============================  ===================================================================

Timing
------

Slack in ps on the final netlist and the sign-off parasitics. ``timing_summary.rst`` adds the figures by clock and interface, and ``timing/`` holds the worst paths.

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      16.3       0.0        0             25.3      0.0       0            16.3            25.3
func     TT      155.4      0.0        0             17.1      0.0       0            155.4           17.1
func     FF      211.5      0.0        0             9.2       0.0       0            211.5           9.2
shift    SS      8025.2     0.0        0             25.3      0.0       0            8025.2          25.3
shift    TT      8367.9     0.0        0             17.1      0.0       0            8367.9          17.1
shift    FF      8560.0     0.0        0             9.2       0.0       0            8560.0          9.2
capture  SS      9016.3     0.0        0             25.3      0.0       0            9016.3          25.3
capture  TT      9155.4     0.0        0             17.1      0.0       0            9155.4          17.1
capture  FF      9211.5     0.0        0             9.2       0.0       0            9211.5          9.2
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

IR drop
-------

Static drop at 1.25 times the workload power, from an ``analyze_power_grid`` run of its own, in % of 0.7 V. ``ir_summary.rst`` gives the method, the worst instances and the drop maps.

===  ===================  ===========  ============  ======  ===================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  ===================
VDD  0.207                0.259        1.81          1.2495  22 pin shapes on M7
VSS  0.186                0.233        1.63          1.2500  22 pin shapes on M7
===  ===================  ===========  ============  ======  ===================

Power-virus activity
--------------------

The power and IR figures rest on the sign-off run's workload run ``test=workload`` (+verilator+seed+1 +test=workload +period_ns=1, with the level as ``dut.u_partition_0`` of ``hussar_aar_tb``), counted from 0 ns to the end of the run (11288 ns counted), at 32.15 mW. The run counts the transitions of every pin and port of the final netlist in a simulation without cell delays, so glitches are left out. ``activity/activity.tcl`` gives each pin's transitions per second and the share of the time that it is high, and applies them with ``sta::set_power_pin_activity`` and ``sta::set_power_input_port_activity``. No VCD or SAIF file is written by that run.

Notes
-----

- The SRAMs have a typical view alone, so their timing and power, and with it the IR drop, are estimates.
