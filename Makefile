# hussar-aar implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS := aar_partition hussar_aar
THREADS := 4
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := flow/stamp.sh

# Sources of each level
rtl.aar_partition := $(sort $(wildcard rtl/common/*.v rtl/partition/*.v))
rtl.hussar_aar := $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/partition/aar_partition.v

# Partition views for the top
VIEW_CORNERS := ss tt ff
ABSTRACT_SOURCE := 3_place
partition_views := build/aar_partition/aar_partition.lef \
  $(foreach corner,$(VIEW_CORNERS),build/aar_partition/aar_partition_$(corner).lib)
views.hussar_aar := $(partition_views)

# Inputs of each stage
flow_lib := $(sort $(wildcard flow/lib/*.tcl))
synth.inputs = $(rtl.$(1)) flow/stages/1_synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl
floorplan.inputs = build/$(1)/1_synth.v flow/stages/2_floorplan.tcl $(filter-out flow/lib/scan.tcl,$(flow_lib)) \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
  $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
place.inputs = build/$(1)/2_floorplan.odb flow/stages/3_place.tcl $(flow_lib) \
  flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(views.$(1))
abstract.inputs = build/aar_partition/$(ABSTRACT_SOURCE).odb flow/stages/abstract.tcl \
  $(flow_lib) flow/aar_partition/setup.tcl $(sort $(wildcard constraints/aar_partition/*.sdc))

.PHONY: all synth floorplan place abstract pictures ir ci clean FORCE
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: place-aar_partition place-hussar_aar
abstract: $(partition_views)

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
place-%: build/%/3_place.odb ;

# Stamp each stage's inputs by content
build/%/.inputs/synth.sha: FORCE
	@$(STAMP) $@ $(call synth.inputs,$*)

build/%/.inputs/floorplan.sha: build/%/1_synth.v FORCE
	@$(STAMP) $@ $(call floorplan.inputs,$*)

build/%/.inputs/place.sha: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call place.inputs,$*)

build/aar_partition/.inputs/abstract.sha: build/aar_partition/$(ABSTRACT_SOURCE).odb FORCE
	@$(STAMP) $@ $(abstract.inputs)

build/hussar_aar/.inputs/floorplan.sha build/hussar_aar/.inputs/place.sha: $(partition_views)

# Synthesis
build/%/1_synth.v: build/%/.inputs/synth.sha
	@echo "synth: $*"
	LEVEL=$* timeout 2h $(YOSYS) -q -l build/$*/1_synth.log -c flow/stages/1_synth.tcl

# Floorplan and power grid
build/%/2_floorplan.odb: build/%/.inputs/floorplan.sha
	LEVEL=$* timeout 1h $(OPENROAD) -log build/$*/2_floorplan.log flow/stages/2_floorplan.tcl

# Placement with scan
build/%/3_place.odb: build/%/.inputs/place.sha
	LEVEL=$* timeout 2h $(OPENROAD) -log build/$*/3_place.log flow/stages/3_place.tcl

# Partition abstract and timing views, one corner a session
build/aar_partition/aar_partition_%.lib: build/aar_partition/.inputs/abstract.sha
	LEVEL=aar_partition CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) timeout 1h $(OPENROAD) \
	  -log build/aar_partition/abstract_$*.log flow/stages/abstract.tcl

build/aar_partition/aar_partition.lef: build/aar_partition/aar_partition_ss.lib

# Layout pictures for the records, written from the placed databases
runs/pictures/%_place.png: build/%/3_place.odb scripts/picture.tcl
	mkdir -p runs/pictures
	LEVEL=$* STAGE=3_place RESOLUTION=$(if $(filter hussar_aar,$*),0.3,0.2) PICTURE=$@ \
	  timeout 10m $(OPENROAD) -log build/$*/picture.log scripts/picture.tcl

pictures: $(foreach level,$(LEVELS),runs/pictures/$(level)_place.png)

# Static IR estimate on the placed levels, vectorless
build/%/ir_3_place.txt: build/%/3_place.odb scripts/ir_estimate.tcl
	LEVEL=$* IR_STAGE=3_place timeout 30m $(OPENROAD) -log build/$*/ir_3_place.log scripts/ir_estimate.tcl

build/hussar_aar/ir_3_place.txt: build/aar_partition/ir_3_place.txt

ir: $(foreach level,$(LEVELS),build/$(level)/ir_3_place.txt)

# Floorplan and scan targets of the placed levels
check-floorplan-%: build/%/3_place.odb
	LEVEL=$* ODB=build/$*/3_place.odb CHAINS=build/$*/scan_chains.txt \
	  timeout 10m openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The README's test command
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
