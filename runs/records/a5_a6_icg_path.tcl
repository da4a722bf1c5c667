# Worst setup path at SS into one clock gate's enable on a final database
#
#   LEVEL=aar_partition B=build/aar_partition \
#     openroad -exit -no_init -threads 2 runs/records/a5_a6_icg_path.tcl
#
# Reads B/6_final.odb and B/6_final.spef with the flow's constraints and both
# corners, as the final report does, and prints the path into _31173_/ENA.
# Written for record a5_a7_t26_t29_missed_targets; run from the project's root.

source flow/lib/setup.tcl
read_db $::env(B)/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef $::env(B)/6_final.spef
report_checks -to _31173_/ENA -path_delay max -corner ss -format full_clock_expanded -digits 1
