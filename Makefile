# hussar-aar implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS := aar_partition hussar_aar
THREADS := 4
ROUTE_THREADS := 8
route_threads.aar_partition := $(ROUTE_THREADS)
route_threads.hussar_aar := 10
KLAYOUT := klayout
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Thread counts of each level's stages
# A run repeats exactly only at the thread count that made it, so each level's
# stages keep the count of its recorded runs: the top's stages ran with six
# threads and its routing stage with ten.
threads.aar_partition := $(THREADS)
threads.hussar_aar := 6
stage_openroad = openroad -exit -no_init -threads $(threads.$(1))
# The partition's clock stage runs on one thread. At four, optimize_mirroring
# in the stage's session mirrored 12,173, 12,174 and 12,175 cells in three runs
# from byte-identical databases, and the routed partition did not repeat (+13.7
# and +3.3 ps of setup at SS in two clean builds). The stages no longer call
# it; whether the stage repeats at four threads without it was not tried. The
# top's clock stage repeated at six threads.
cts_threads.aar_partition := 1
cts_threads.hussar_aar := $(threads.hussar_aar)
STAMP := flow/stamp.sh

# Sources of each level
rtl.aar_partition := $(sort $(wildcard rtl/common/*.v rtl/partition/*.v))
rtl.hussar_aar := $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/partition/aar_partition.v

# Partition views for the top
# The top is built against views of the routed partition, with its extracted
# parasitics, so its clock tree and repairs see the partition's final latency.
VIEW_CORNERS := ss tt ff
VIEW_SOURCE := 6_final
partition_views := build/aar_partition/aar_partition.lef \
  $(foreach corner,$(VIEW_CORNERS),build/aar_partition/aar_partition_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),build/aar_partition/aar_partition_$(corner).latency)
views.hussar_aar := $(partition_views)

# Clock tree script of each level
# The top feeds its partitions' clock pins through trunks of its own.
cts_script.aar_partition := flow/stages/4_cts.tcl
cts_script.hussar_aar := flow/hussar_aar/clock.tcl

# Clock tree settings of a level that uses the common stage
clock_settings.aar_partition := flow/aar_partition/clock.tcl

# Routing stage script of each level
# The top repairs on full global routes of its own, not incremental ones.
route_script.aar_partition := flow/stages/5_route.tcl
route_script.hussar_aar := flow/hussar_aar/route.tcl

# Port hold session script of each level
# The top's adds a setup repair to its SS session, and removes hold cells on
# placement parasitics, since on global-route parasitics remove_buffers
# stopped with EST-0104 after a swap. The partition's has neither, and swaps
# no cell before a removal.
port_hold_script.aar_partition := flow/stages/port_hold.tcl
port_hold_script.hussar_aar := flow/hussar_aar/port_hold.tcl

# ECO session of the paths through set and clear arcs, at the top alone
# The top's reset synchronizers are the only flops with a clear arc.
eco_clear_arcs.hussar_aar := flow/stages/5_eco_clear_arcs.tcl scripts/lib/clear_arcs.tcl

# Inputs of each stage
flow_lib := $(sort $(wildcard flow/lib/*.tcl))
synth.inputs = $(rtl.$(1)) flow/stages/1_synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl
floorplan.inputs = build/$(1)/1_synth.v flow/stages/2_floorplan.tcl $(filter-out flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/hold.tcl flow/lib/cts_stage.tcl,$(flow_lib)) \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
  $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
place.inputs = build/$(1)/2_floorplan.odb flow/stages/3_place.tcl $(filter-out flow/lib/clock.tcl flow/lib/hold.tcl flow/lib/cts_stage.tcl,$(flow_lib)) \
  flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
stage.inputs = build/$(1)/$(2).odb flow/stages/$(3).tcl $(flow_lib) \
  flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
cts.inputs = build/$(1)/3_place.odb $(cts_script.$(1)) $(clock_settings.$(1)) $(flow_lib) $(port_hold_script.$(1)) \
  flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
route.inputs = build/$(1)/4_cts.odb $(route_script.$(1)) $(flow_lib) $(port_hold_script.$(1)) $(wildcard flow/$(1)/route_constraints.tcl) \
  flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
eco.inputs = $(call stage.inputs,$(1),5_route,5_eco) flow/$(1)/eco.tcl \
  flow/stages/eco_swaps.tcl flow/stages/5_eco_corner.tcl $(eco_clear_arcs.$(1))
final.inputs = $(call stage.inputs,$(1),5_eco,6_final) flow/stages/6_report.tcl $(call final_changes,$(1))
gds.inputs = build/$(1)/6_final.def flow/stages/gds.sh $(gds.$(1))
gds.hussar_aar := build/aar_partition/6_final.gds
abstract.inputs = flow/stages/abstract.tcl $(flow_lib) flow/aar_partition/setup.tcl \
  $(sort $(wildcard constraints/aar_partition/*.sdc))

.PHONY: synth-probe synth-sums
.PHONY: all synth floorplan place cts route eco final abstract macro-views pictures ir maps ci clean flat-timing env-repeat signoff own-checks bist-sim helper-lanes-sim handoff FORCE
all: final

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: place-aar_partition place-hussar_aar
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
abstract: $(partition_views)

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
place-%: build/%/3_place.odb ;
cts-%: build/%/4_cts.odb ;
route-%: build/%/5_route.odb ;
eco-%: build/%/5_eco.odb ;
final-%: build/%/6_final.gds ;

# Stamp each stage's inputs by content
build/%/.inputs/synth.sha: FORCE
	@$(STAMP) $@ $(call synth.inputs,$*)

build/%/.inputs/floorplan.sha: build/%/1_synth.v FORCE
	@$(STAMP) $@ $(call floorplan.inputs,$*)

build/%/.inputs/place.sha: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call place.inputs,$*)

build/%/.inputs/cts.sha: build/%/3_place.odb FORCE
	@$(STAMP) $@ $(call cts.inputs,$*)

build/%/.inputs/route.sha: build/%/4_cts.odb FORCE
	@$(STAMP) $@ $(call route.inputs,$*)

build/%/.inputs/eco.sha: build/%/5_route.odb FORCE
	@$(STAMP) $@ $(call eco.inputs,$*)

build/%/.inputs/final.sha: build/%/5_eco.odb FORCE
	@$(STAMP) $@ $(call final.inputs,$*)

build/%/.inputs/gds.sha: build/%/6_final.spef FORCE
	@$(STAMP) $@ $(call gds.inputs,$*)

build/aar_partition/.inputs/abstract.sha: build/aar_partition/$(VIEW_SOURCE).odb \
  $(if $(filter 6_final,$(VIEW_SOURCE)),build/aar_partition/6_final.spef) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(abstract.inputs)

build/hussar_aar/.inputs/floorplan.sha build/hussar_aar/.inputs/place.sha \
  build/hussar_aar/.inputs/cts.sha build/hussar_aar/.inputs/route.sha \
  build/hussar_aar/.inputs/eco.sha build/hussar_aar/.inputs/final.sha: $(partition_views)
build/hussar_aar/.inputs/gds.sha: build/aar_partition/6_final.gds

# Synthesis
# SYNTH_VARIANT=swap or shuffle turns the partition's netlist into a routing
# trial's variant (scripts/netlist_variant.py), for a scratch clone only.
SYNTH_VARIANT :=
build/%/1_synth.v: build/%/.inputs/synth.sha
	@echo "synth: $*"
	LEVEL=$* timeout 2h $(YOSYS) -q -l build/$*/1_synth.log -c flow/stages/1_synth.tcl
	$(if $(and $(SYNTH_VARIANT),$(filter aar_partition,$*)),scripts/netlist_variant.py $(SYNTH_VARIANT) $@ $@)

# Synthesis repeat check, session probe and netlist checksums
# synth-check synthesizes into a folder of its own, so that no stamp skips Yosys.
synth-check-%: FORCE
	scripts/synth_check.sh $*

synth-probe: FORCE
	scripts/synth_probe.sh

synth-sums: FORCE
	for level in $(LEVELS); do \
	  rm -rf build/synth_sums/$$level && mkdir -p build/synth_sums/$$level && \
	  SYNTH_OUT=build/synth_sums/$$level LEVEL=$$level timeout 1h $(YOSYS) -q \
	    -l build/synth_sums/$$level/1_synth.log -c flow/stages/1_synth.tcl >/dev/null || exit 1; \
	done
	{ echo "# Checksums of the synthesized netlists, one a line: sha256 and the path under build/."; \
	  echo "# Written by make synth-sums from a synthesis of this tree's RTL; checked by scripts/synth_check.sh."; \
	  for level in $(LEVELS); do \
	    echo "$$(sha256sum build/synth_sums/$$level/1_synth.v | cut -d' ' -f1)  $$level/1_synth.v"; \
	  done; } > flow/netlists.sha256

# Each openroad stage runs a copy of its script, which openroad reads as it
# goes, so that the checkout can be edited during a run.
# OpenROAD buffers its -log file, and one routing stage's log showed nothing
# for two hours, so each session's output goes through tee instead.

# Synthesized netlist with the RTL's bus ports, for sign-off
build/%/1_synth_ports.v: build/%/1_synth.v flow/stages/1_ports.tcl flow/lib/ports.tcl
	LEVEL=$* PHASE=join timeout 10m $(call stage_openroad,$*) flow/stages/1_ports.tcl
	LEVEL=$* PHASE=write timeout 10m $(call stage_openroad,$*) flow/stages/1_ports.tcl

build/hussar_aar/1_synth_ports.v: $(partition_views)

# Floorplan and power grid
build/%/2_floorplan.odb: build/%/.inputs/floorplan.sha
	mkdir -p build/$*/.run && cp flow/stages/2_floorplan.tcl build/$*/.run/
	LEVEL=$* timeout 1h $(call stage_openroad,$*) build/$*/.run/2_floorplan.tcl 2>&1 | tee build/$*/2_floorplan.log

# Placement with scan
build/%/3_place.odb: build/%/.inputs/place.sha
	mkdir -p build/$*/.run && cp flow/stages/3_place.tcl build/$*/.run/
	LEVEL=$* timeout 2h $(call stage_openroad,$*) build/$*/.run/3_place.tcl 2>&1 | tee build/$*/3_place.log

# Port hold in sessions of one corner
# The port budgets' reference register is chosen for the corners that a
# session loads, and sign-off loads one. SS repairs first, then FF, and a
# second SS session shortens or takes back the FF session's cells that leave
# too little setup at SS. Arguments: level, stage, database prefix, output
# database, threads.
port_hold = \
  LEVEL=$(1) STAGE=$(2) CORNER=ss STEP=repair IN=$(3)_1 OUT=$(3)_2 timeout 1h openroad -exit -no_init \
    -threads $(5) build/$(1)/.run/port_hold.tcl 2>&1 | tee build/$(1)/$(3)_hold_ss.log; \
  LEVEL=$(1) STAGE=$(2) CORNER=ff STEP=repair IN=$(3)_2 OUT=$(3)_3 timeout 1h openroad -exit -no_init \
    -threads $(5) build/$(1)/.run/port_hold.tcl 2>&1 | tee build/$(1)/$(3)_hold_ff.log; \
  LEVEL=$(1) STAGE=$(2) CORNER=ss STEP=recover IN=$(3)_3 OUT=$(4) CELLS=$(3)_3_added.txt timeout 1h \
    openroad -exit -no_init -threads $(5) build/$(1)/.run/port_hold.tcl 2>&1 | tee build/$(1)/$(3)_hold_ss_recover.log

# Clock tree and repair
build/%/4_cts.odb: build/%/.inputs/cts.sha
	mkdir -p build/$*/.run && cp $(cts_script.$*) build/$*/.run/4_cts.tcl && cp $(port_hold_script.$*) build/$*/.run/port_hold.tcl
	LEVEL=$* timeout 2h openroad -exit -no_init -threads $(cts_threads.$*) build/$*/.run/4_cts.tcl 2>&1 | tee build/$*/4_cts.log
	$(call port_hold,$*,cts,4_cts,4_cts,$(cts_threads.$*))

# Global and detailed routing
build/%/5_route.odb: build/%/.inputs/route.sha
	mkdir -p build/$*/.run && cp $(route_script.$*) build/$*/.run/5_route.tcl && cp $(port_hold_script.$*) build/$*/.run/port_hold.tcl
	LEVEL=$* PHASE=global timeout 2h openroad -exit -no_init -threads $(route_threads.$*) build/$*/.run/5_route.tcl 2>&1 \
	  | tee build/$*/5_route_global.log
	$(call port_hold,$*,route,5_1_grt,5_1_grt_4,$(route_threads.$*))
	LEVEL=$* PHASE=detail timeout 4h openroad -exit -no_init -threads $(route_threads.$*) build/$*/.run/5_route.tcl 2>&1 \
	  | tee build/$*/5_route.log

# Timing ECO on the routed database
# The swaps are chosen in a session of both corners, then in sessions of one
# corner each (SS, FF and SS again), as sign-off times them, and applied in a
# last session. At the top a session of the paths through set and clear arcs
# follows the first SS session.
build/%/5_eco.odb: build/%/.inputs/eco.sha
	mkdir -p build/$*/.run && cp flow/stages/5_eco.tcl flow/stages/5_eco_corner.tcl build/$*/.run/
	LEVEL=$* PHASE=find timeout 3h openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  build/$*/.run/5_eco.tcl 2>&1 | tee build/$*/5_eco.log
	for session in ss:choose $(if $(eco_clear_arcs.$*),ss:clear_arcs) ff:choose ss:recover; do \
	  script=build/$*/.run/5_eco_corner.tcl; \
	  if [ "$$session" = ss:clear_arcs ]; then \
	    cp flow/stages/5_eco_clear_arcs.tcl build/$*/.run/ && script=build/$*/.run/5_eco_clear_arcs.tcl; \
	  fi; \
	  LEVEL=$* CORNER=$${session%:*} STEP=$${session#*:} timeout 1h openroad -exit -no_init -threads $(ROUTE_THREADS) \
	    $$script 2>&1 | tee build/$*/5_eco_$${session/:/_}.log; \
	done
	LEVEL=$* PHASE=apply timeout 1h $(call stage_openroad,$*) build/$*/.run/5_eco.tcl 2>&1 | tee build/$*/5_eco_apply.log

# Metal-only ECO trial on spare cells, from a routed database and a change script
# For example: make eco-trial-aar_partition CHANGES=eco/aar_partition/NAME.tcl
# BASE and OUT may name a scratch copy. The base is not rebuilt here, so that
# a change meets the database that it was written for.
BASE = build/$*/6_final.odb
CHANGES =
OUT = build/$*/eco/$(basename $(notdir $(CHANGES)))
ECO_METAL_THREADS := 8
eco-trial-%: FORCE
	test -f "$(CHANGES)" && test -f "$(BASE)"
	mkdir -p $(OUT)/.run && cp flow/stages/eco_metal.tcl flow/stages/eco_metal_edits.tcl $(OUT)/.run/
	LEVEL=$* BASE=$(BASE) CHANGES=$(CHANGES) OUT=$(OUT) timeout 3h \
	  openroad -exit -no_init -threads $(ECO_METAL_THREADS) $(OUT)/.run/eco_metal.tcl 2>&1 | tee $(OUT)/eco_metal.log

# Base of the next metal-only change
# A release's final databases, netlists, DEF, SPEF, GDS and views are the base
# of its next metal-only change. base-sums writes their checksums from a
# build, and base-check compares a build with them after the session's
# synthesis order probe (scripts/synth_probe.sh). SPEF and GDS are compared
# without their time stamps (scripts/base_sums.py). base-archive packs the
# files that no later stage writes from a database.
BASE_SUMS := eco/base/r22_t33.sha256
BASE_ARCHIVE := eco/base/r22_t33
base_files.aar_partition := 1_synth.v 1_synth_ports.v scan_chains.txt \
  6_final.odb 6_final.v 6_final_pg.v 6_final.def 6_final.spef 6_final.gds \
  aar_partition.lef $(foreach corner,$(VIEW_CORNERS),aar_partition_$(corner).lib aar_partition_$(corner).latency)
base_files.hussar_aar := 1_synth.v 1_synth_ports.v scan_chains.txt \
  6_final.odb 6_final.v 6_final_pg.v 6_final.def 6_final.spef 6_final.gds
base_files := $(foreach level,$(LEVELS),$(addprefix $(level)/,$(base_files.$(level))))
archived_files := $(foreach level,$(LEVELS),$(level)/1_synth.v $(level)/scan_chains.txt $(level)/6_final.odb)

.PHONY: base-sums base-check base-archive
base-sums: $(addprefix build/,$(base_files))
	scripts/base_sums.py write build $(base_files) > $(BASE_SUMS)

base-check: $(addprefix build/,$(base_files))
	scripts/synth_probe.sh 2>&1 | tee build/base_check.log
	scripts/base_sums.py check build $(BASE_SUMS) 2>&1 | tee -a build/base_check.log

base-archive: $(addprefix build/,$(archived_files))
	mkdir -p $(BASE_ARCHIVE)
	for file in $(archived_files); do \
	  xz -9 -T1 -c build/$$file > $(BASE_ARCHIVE)/$$(dirname $$file)_$$(basename $$file).xz; \
	done

# Final database, then its netlists, DEF, extraction and timing in a second session
# A level whose routed layout needs a metal-only change names its script in
# final_change.<level>. The final database then becomes 6_final_routed.odb,
# the metal-only stage applies the change to it and writes 6_final.odb, and
# the second session writes the files of the changed database. The stage
# checks every edit of the change against the layout before it makes one.
# The hold change of the top t24, eco/hussar_aar/hold_scan_inputs.tcl, names
# that layout's nets, and a build at 81cb4b7 applies it; no level of this
# flow's layout takes a change.
final_change.aar_partition :=
final_change.hussar_aar :=
final_changes = $(if $(final_change.$(1)),$(final_change.$(1)) eco/$(1)/settings.tcl \
  flow/stages/eco_metal.tcl flow/stages/eco_metal_edits.tcl)
build/%/6_final.spef: build/%/.inputs/final.sha
	mkdir -p build/$*/.run && cp flow/stages/6_final.tcl flow/stages/6_report.tcl \
	  flow/stages/eco_metal.tcl flow/stages/eco_metal_edits.tcl build/$*/.run/
	LEVEL=$* timeout 1h $(call stage_openroad,$*) build/$*/.run/6_final.tcl 2>&1 | tee build/$*/6_final.log
	$(if $(final_change.$*),mv build/$*/6_final.odb build/$*/6_final_routed.odb)
	$(if $(final_change.$*),LEVEL=$* BASE=build/$*/6_final_routed.odb CHANGES=$(final_change.$*) OUT=build/$* \
	  timeout 2h openroad -exit -no_init -threads $(ECO_METAL_THREADS) build/$*/.run/eco_metal.tcl 2>&1 \
	  | tee build/$*/eco_metal.log)
	LEVEL=$* timeout 1h $(call stage_openroad,$*) build/$*/.run/6_report.tcl 2>&1 | tee build/$*/6_report.log

build/%/6_final.odb build/%/6_final.v build/%/6_final.def: build/%/6_final.spef ;

# GDS, streamed by KLayout from the DEF with the cells' and blocks' GDS
build/%/6_final.gds: build/%/.inputs/gds.sha
	LEVEL=$* KLAYOUT=$(KLAYOUT) timeout 1h flow/stages/gds.sh

# Partition abstract and timing views, one corner a session
build/aar_partition/aar_partition_%.lib: build/aar_partition/.inputs/abstract.sha
	mkdir -p build/aar_partition/.run && cp flow/stages/abstract.tcl build/aar_partition/.run/abstract_$*.tcl
	LEVEL=aar_partition CORNER=$* SOURCE=$(VIEW_SOURCE) timeout 1h $(OPENROAD) \
	  build/aar_partition/.run/abstract_$*.tcl 2>&1 | tee build/aar_partition/abstract_$*.log

build/aar_partition/aar_partition.lef: build/aar_partition/aar_partition_ss.lib ;
build/aar_partition/aar_partition_%.latency: build/aar_partition/aar_partition_%.lib ;

# Layout pictures for the records, written from the placed and final databases
# The spare groups' highlight needs the GUI, which runs offscreen.
runs/pictures/%_place.png: build/%/3_place.odb scripts/picture.tcl
	mkdir -p runs/pictures
	LEVEL=$* STAGE=3_place RESOLUTION=$(if $(filter hussar_aar,$*),0.3,0.2) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen timeout 10m openroad -gui -no_init -threads $(THREADS) scripts/picture.tcl 2>&1 | tee build/$*/picture.log

runs/pictures/%_final.png: build/%/6_final.spef scripts/picture.tcl
	mkdir -p runs/pictures
	LEVEL=$* STAGE=6_final RESOLUTION=$(if $(filter hussar_aar,$*),0.3,0.2) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen timeout 10m openroad -gui -no_init -threads $(THREADS) scripts/picture.tcl 2>&1 | tee build/$*/picture_final.log

pictures: $(foreach level,$(LEVELS),runs/pictures/$(level)_place.png runs/pictures/$(level)_final.png)

# Static IR estimate on the placed levels, vectorless
build/%/ir_3_place.txt: build/%/3_place.odb scripts/ir_estimate.tcl scripts/lib/ir.tcl scripts/lib/bumps.tcl
	LEVEL=$* IR_STAGE=3_place timeout 30m $(call stage_openroad,$*) scripts/ir_estimate.tcl 2>&1 | tee build/$*/ir_3_place.log

build/hussar_aar/ir_3_place.txt: build/aar_partition/ir_3_place.txt

ir: $(foreach level,$(LEVELS),build/$(level)/ir_3_place.txt)

# Density, congestion and IR drop maps of a level's database, for the records
# MAP_STAGE names the database: 3_place, 5_1_grt or 6_final.
MAP_STAGE := 3_place
maps-%: build/%/$(MAP_STAGE).odb scripts/maps.tcl scripts/lib/ir.tcl scripts/lib/bumps.tcl
	LEVEL=$* ODB=build/$*/$(MAP_STAGE).odb OUT=build/$*/maps_$(MAP_STAGE) \
	  timeout 1h $(OPENROAD) scripts/maps.tcl 2>&1 | tee build/$*/maps_$(MAP_STAGE).log

maps-hussar_aar: build/aar_partition/ir_3_place.txt

maps: $(addprefix maps-,$(LEVELS))

# Floorplan and scan targets of the placed levels
check-floorplan-%: build/%/3_place.odb
	LEVEL=$* ODB=build/$*/3_place.odb CHAINS=build/$*/scan_chains.txt \
	  timeout 10m openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Flat timing of both levels' final netlists in sta, four sessions
flat-timing: build/hussar_aar/6_final.spef build/aar_partition/6_final.spef
	OUT_DIR=build/hussar_aar timeout 2h scripts/flat_timing.sh

# Scan shift through every chain, and four-state start-up, on the final netlists
scan-sim-%: build/%/6_final.spef
	timeout 1h scripts/scan_shift.py $*

four-state-%: build/%/6_final.spef
	timeout 30m scripts/four_state.py $*

check-test-enable-%: build/%/6_final.spef
	timeout 10m scripts/check_test_enable.py $*

scan-sim-hussar_aar four-state-hussar_aar: build/aar_partition/6_final.spef

# Memory test of all 34 macros from the register ring, on both levels' final netlists
bist-sim: build/hussar_aar/6_final.spef build/aar_partition/6_final.spef
	timeout 2h scripts/bist_netlist.py --build build

# Helper lane run of the top's bench, on both levels' final netlists
helper-lanes-sim: build/hussar_aar/6_final.spef build/aar_partition/6_final.spef
	timeout 1h scripts/helper_lanes_netlist.py --build build

# Measurements of the routed levels that sign-off does not make
measure-%: build/%/6_final.odb
	LEVEL=$* ODB=build/$*/6_final.odb REPORT=build/$*/measure.txt \
	  timeout 10m openroad -exit -no_init -threads 1 scripts/measure.tcl

# Spare cell groups of the routed levels, and their list for ECOs
spares-%: build/%/6_final.odb
	LEVEL=$* ODB=build/$*/6_final.odb LIST=runs/spares/$*.tsv RADIUS=20 \
	  timeout 10m openroad -exit -no_init -threads 1 scripts/spare_cells.tcl

# The ECO's port-budget reference registers against those of the level's sign-off run
reference-check-%: FORCE
	scripts/reference_check.py $* build/signoff/$*

# Paths from the fragment inputs with their hold cells, and the stream's first stage, one corner a session
port-paths-%: build/%/6_final.spef
	for corner in ss ff; do \
	  LEVEL=$* CORNER=$$corner ODB=build/$*/6_final.odb SPEF=build/$*/6_final.spef REPORT=build/$*/port_paths_$$corner.txt \
	    timeout 30m openroad -exit -no_init -threads $(threads.$*) scripts/port_paths.tcl 2>&1 | tee build/$*/port_paths_$$corner.log; \
	done

port-paths-hussar_aar: build/aar_partition/6_final.spef

# Decap count, capacitance and leakage of the routed levels
decap-%: build/%/6_final.odb scripts/decap_report.tcl flow/lib/decap_values.tsv
	LEVEL=$* ODB=build/$*/6_final.odb REPORT=build/$*/decap.txt \
	  timeout 10m openroad -exit -no_init -threads 1 scripts/decap_report.tcl

# Power sources of the top under its bumps, for its sign-off configuration
signoff/hussar_aar_sources.toml: build/hussar_aar/6_final.odb scripts/bump_sources.tcl scripts/lib/bumps.tcl
	ODB=build/hussar_aar/6_final.odb OUTPUT=$@ timeout 10m openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

# SRAM views without power, for sign-off
macro_views := build/macros/fakeregfile_128x64.lib build/macros/fakeram_256x128.lib
build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $< $@

macro-views: $(macro_views)

# Whole sign-off of both levels, partition first, then the project's own scripts
# SIGNOFF_FLAGS passes flags to both sign-off runs, for example --record, which
# writes their figures to runs/signoff.csv, or --release.
SIGNOFF_FLAGS :=
signoff-%: build/%/6_final.gds build/%/1_synth_ports.v $(macro_views)
	signoff run signoff/$*.toml --out build/signoff/$* $(SIGNOFF_FLAGS) 2>&1 | tee build/$*/signoff.log

signoff-hussar_aar: signoff-aar_partition $(partition_views)

signoff: signoff-aar_partition signoff-hussar_aar
	$(MAKE) --no-print-directory own-checks

# Environment repeat check of the placement and clock stages of both levels
# Each level's stages run again in two scratch trees, with the process's heap
# laid out otherwise (scripts/env_repeat.sh), and must write the build's
# databases byte for byte. The levels run side by side.
ENV_REPEAT_STAGES := place cts
env-repeat-%: build/%/4_cts.odb FORCE
	timeout 5h scripts/env_repeat.sh $* $(ENV_REPEAT_STAGES) 2>&1 | tee build/$*/env_repeat.log

env-repeat: build/aar_partition/4_cts.odb build/hussar_aar/4_cts.odb
	$(MAKE) --no-print-directory -j2 env-repeat-aar_partition env-repeat-hussar_aar

# The project's own checks of both levels' final layouts
# Every check runs, whether or not one before it failed, and the target then
# fails, naming each check that failed; each check's own output states the
# figures of its misses.
own_checks := flat-timing env-repeat \
  $(foreach level,$(LEVELS),measure-$(level) spares-$(level) decap-$(level) scan-sim-$(level) four-state-$(level) check-test-enable-$(level))
own-checks:
	@failed=; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "own-checks: all $(words $(own_checks)) passed"

# Hand-off views of both levels, from the final databases and their sign-off runs
# Run it after make signoff. The script fails when a view or layout file has
# changed since its sign-off run judged it. RUNS names the flow and sign-off
# runs in the manifests, for example
# make handoff RUNS="aar_partition=r3 signoff-aar_partition=s8 hussar_aar=t10 signoff-hussar_aar=s9"
HANDOFF_JOBS := 2
handoff:
	BUILD=build OUT=build/handoff JOBS=$(HANDOFF_JOBS) RUNS="$(RUNS)" timeout 3h scripts/handoff.py

# The README's test command
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
