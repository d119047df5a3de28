# Punakha-GMU implementation flow

THREADS ?= 4
export THREADS

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit
RUN := flow/lib/run.sh
STAMP := flow/lib/stamp.sh

LEVELS := gmu_access gmu_lock gmu_tile
PARTITIONS := gmu_access gmu_lock

rtl_gmu_access := $(wildcard rtl/common/*.sv rtl/access/*.sv)
rtl_gmu_lock := $(wildcard rtl/common/*.sv rtl/lock/*.sv)
rtl_gmu_tile := $(wildcard rtl/common/*.sv rtl/access/*.sv rtl/lock/*.sv rtl/tile/*.sv)

session := flow/lib/open.tcl flow/lib/checks.tcl flow/lib/platform.tcl

# The tile reads each partition's placed views
views_gmu_tile := $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p).SS.lib)
view_keys_gmu_tile := $(foreach p,$(PARTITIONS),build/$(p)/abstract.key)

.PHONY: all synth floorplan place cts route final views abstract handoff ci-flow check-layout check-ir test-flow-checks ci-checks report-modes summary FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

all: place

synth: $(foreach l,$(LEVELS),build/$(l)/synth.odb)
floorplan: $(foreach l,$(LEVELS),build/$(l)/floorplan.odb)
place: $(foreach l,$(LEVELS),build/$(l)/place.odb)
cts: $(foreach l,$(LEVELS),build/$(l)/cts.odb)
route: $(foreach l,$(LEVELS),build/$(l)/route.odb)
final: $(foreach l,$(LEVELS),build/$(l)/final.odb build/$(l)/final.gds)
views: $(foreach p,$(PARTITIONS),views-$(p))
abstract: views

$(foreach l,$(LEVELS),$(eval synth-$(l): build/$(l)/synth.odb))
$(foreach l,$(LEVELS),$(eval floorplan-$(l): build/$(l)/floorplan.odb))
$(foreach l,$(LEVELS),$(eval place-$(l): build/$(l)/place.odb))
$(foreach l,$(LEVELS),$(eval cts-$(l): build/$(l)/cts.odb))
$(foreach l,$(LEVELS),$(eval groute-$(l): build/$(l)/groute.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): build/$(l)/route.odb))
$(foreach l,$(LEVELS),$(eval eco-$(l): build/$(l)/eco.odb))
$(foreach l,$(LEVELS),$(eval final-$(l): build/$(l)/final.odb build/$(l)/final.gds))
$(foreach p,$(PARTITIONS),$(eval views-$(p): build/$(p)/$(p).lef build/$(p)/$(p).SS.lib))
.PHONY: $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) cts-$(l) groute-$(l) route-$(l) eco-$(l) final-$(l))
.PHONY: $(foreach p,$(PARTITIONS),views-$(p))

# Stage keys. Each holds a hash of what its stage reads, including the key
# of the stage before, and is rewritten only when that hash changes. Keys
# and outputs alternate in one chain, because make rebuilds a target whose
# prerequisite was remade for another target earlier in the same run.
build/%/synth.key: FORCE
	@$(STAMP) $@ $(rtl_$*) flow/lib/synth.tcl flow/lib/platform.tcl flow/$*/setup.tcl

build/%/link.key: build/%/synth.v $$(views_$$*) FORCE
	@$(STAMP) $@ build/$*/synth.key $(view_keys_$*) flow/lib/link.tcl $(session)

build/%/floorplan.key: build/%/synth.odb FORCE
	@$(STAMP) $@ build/$*/link.key flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/layout.tcl \
	  flow/$*/floorplan.tcl constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/place.key: build/%/floorplan.odb FORCE
	@$(STAMP) $@ build/$*/floorplan.key flow/lib/place.tcl flow/lib/scan.tcl flow/lib/report.tcl \
	  constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/global_place.key: build/%/floorplan.odb FORCE
	@$(STAMP) $@ build/$*/floorplan.key flow/lib/place.tcl flow/lib/scan.tcl flow/lib/report.tcl \
	  constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/tree.key: build/%/place.odb FORCE
	@$(STAMP) $@ build/$*/place.key flow/lib/tree.tcl flow/lib/timing.tcl flow/$*/clock.tcl \
	  constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/cts.key: build/%/tree.odb FORCE
	@$(STAMP) $@ build/$*/tree.key flow/lib/cts.tcl flow/lib/repair_session.tcl flow/lib/timing.tcl flow/lib/report.tcl \
	  flow/$*/clock.tcl flow/$*/eco.tcl constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/groute.key: build/%/cts.odb FORCE
	@$(STAMP) $@ build/$*/cts.key flow/lib/groute.tcl flow/lib/partition_routing.tcl flow/lib/repair_session.tcl flow/lib/timing.tcl flow/lib/report.tcl \
	  flow/$*/clock.tcl flow/$*/eco.tcl flow/$*/route.tcl constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/route.key: build/%/groute.odb FORCE
	@$(STAMP) $@ build/$*/groute.key flow/lib/route.tcl flow/$*/route.tcl $(session) flow/$*/setup.tcl

build/%/eco.key: build/%/route.odb FORCE
	@$(STAMP) $@ build/$*/route.key flow/lib/eco.tcl flow/lib/eco_edit.tcl flow/lib/eco_swap.tcl flow/lib/extract.tcl \
	  flow/lib/partition_routing.tcl flow/lib/repair_session.tcl flow/lib/timing.tcl flow/lib/report.tcl \
	  flow/$*/clock.tcl flow/$*/eco.tcl flow/$*/route.tcl $(wildcard flow/$*/eco_route.tcl) constraints/$*.sdc $(session) \
	  flow/$*/setup.tcl $(if $(wildcard flow/$*/eco_route.tcl),flow/lib/eco_reroute.tcl flow/lib/eco_swap_settings.tcl flow/lib/eco_reroute_settings.tcl)

build/%/final.key: build/%/eco.odb FORCE
	@$(STAMP) $@ build/$*/eco.key flow/lib/final.tcl flow/lib/final_report.tcl flow/lib/timing.tcl \
	  flow/lib/report.tcl constraints/$*.sdc $(session) flow/$*/setup.tcl

build/%/gds.key: build/%/final.odb FORCE
	@$(STAMP) $@ build/$*/final.key flow/lib/stream.sh flow/$*/setup.tcl

build/%/abstract.key: build/%/final.odb FORCE
	@$(STAMP) $@ build/$*/final.key flow/lib/abstract.tcl flow/lib/timing.tcl constraints/$*.sdc $(session)

# Stages
build/%/synth.v: build/%/synth.key
	@$(RUN) $* synth $(YOSYS) flow/lib/synth.tcl

build/%/synth.odb: build/%/link.key
	@$(RUN) $* link $(OPENROAD) flow/lib/link.tcl

build/%/floorplan.odb: build/%/floorplan.key
	@$(RUN) $* floorplan $(OPENROAD) flow/lib/floorplan.tcl

build/%/place.odb: build/%/place.key
	@$(RUN) $* place $(OPENROAD) flow/lib/place.tcl

build/%/global_place.odb: build/%/global_place.key
	@STOP_AFTER=global_place $(RUN) $* global_place $(OPENROAD) flow/lib/place.tcl

# A level with a clock report of its own reads its tree at each corner
build/%/tree.odb: build/%/tree.key
	@$(RUN) $* tree $(OPENROAD) flow/lib/tree.tcl
	@if [ -f flow/$*/clock_report.tcl ]; then for corner in SS TT FF; do \
	  CORNER=$$corner STAGE=tree $(RUN) $* clock_tree_$$corner $(OPENROAD) flow/$*/clock_report.tcl || exit 1; \
	done; fi

build/%/cts.odb: build/%/cts.key
	@$(RUN) $* cts $(OPENROAD) flow/lib/cts.tcl

build/%/groute.odb: build/%/groute.key
	@$(RUN) $* groute $(OPENROAD) flow/lib/groute.tcl
	@if [ -f flow/$*/clock_report.tcl ]; then for corner in SS TT FF; do \
	  CORNER=$$corner STAGE=groute $(RUN) $* clock_groute_$$corner $(OPENROAD) flow/$*/clock_report.tcl || exit 1; \
	done; fi

build/%/route.odb: build/%/route.key
	@$(RUN) $* route $(OPENROAD) flow/lib/route.tcl

build/%/eco.odb: build/%/eco.key
	@rm -f build/$*/eco_swaps.txt
	@DB=build/$*/route.odb SPEF=build/$*/route.spef $(RUN) $* extract_route $(OPENROAD) flow/lib/extract.tcl
	@$(RUN) $* eco $(OPENROAD) flow/lib/eco.tcl
	@if [ -f build/$*/eco_swaps.txt ]; then $(RUN) $* eco_swap $(OPENROAD) flow/lib/eco_swap.tcl; fi
	@if [ -f flow/$*/eco_route.tcl ]; then $(RUN) $* eco_reroute $(OPENROAD) flow/lib/eco_reroute.tcl; fi

# The routed timing of each mode is reported from the extracted parasitics
build/%/final.odb build/%/final.v build/%/final.def build/%/final.SS.spef build/%/final.TT.spef build/%/final.FF.spef: build/%/final.key
	@$(RUN) $* final $(OPENROAD) flow/lib/final.tcl
	@for mode in func shift; do \
	  MODE=$$mode $(RUN) $* report_final_$$mode $(OPENROAD) flow/lib/final_report.tcl || exit 1; \
	done

build/%/final.gds: build/%/gds.key
	@$(RUN) $* gds flow/lib/stream.sh

# The tile's stream takes each partition's cell from its routed layout
build/gmu_tile/gds.key: build/gmu_tile/final.odb FORCE
	@$(STAMP) $@ build/gmu_tile/final.key flow/gmu_tile/stream.sh flow/gmu_tile/setup.tcl \
	  $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef $(wildcard build/$(p)/final.gds))

build/gmu_tile/final.gds: build/gmu_tile/gds.key
	@$(RUN) gmu_tile gds flow/gmu_tile/stream.sh

# One session a corner, so that each view gets its own corner's delays
build/%.lef build/%.SS.lib build/%.TT.lib build/%.FF.lib: build/$$(*D)/abstract.key
	@for corner in SS TT FF; do \
	  CORNER=$$corner $(RUN) $(*D) abstract_$$corner $(OPENROAD) flow/lib/abstract.tcl || exit 1; \
	done
	@cat build/$(*D)/clock_insertion.SS.txt build/$(*D)/clock_insertion.FF.txt > build/$(*D)/clock_insertion.txt

# Constraints of each mode at each corner, one session each, as sign-off
# reads them
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

build/%/handoff_sdc.key: build/%/final.odb FORCE
	@$(STAMP) $@ build/$*/final.key flow/lib/handoff_sdc.tcl flow/lib/timing.tcl constraints/$*.sdc $(session)

$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),build/%.$(m).$(c).sdc)): build/$$(*D)/handoff_sdc.key
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  MODE=$$mode CORNER=$$corner $(RUN) $(*D) sdc_$${mode}_$$corner $(OPENROAD) flow/lib/handoff_sdc.tcl || exit 1; \
	done; done

# Every level's views in build/handoff, each read back. One goal of each
# stage, as for flat timing. HANDOFF_RUN names the run in runs/runs.rst
# that built the databases.
HANDOFF_RUN ?=
handoff_inputs = build/$(1)/final.odb build/$(1)/final.gds build/$(1)/$(1).lef build/$(1)/$(1).func.SS.sdc
handoff: build/handoff/README.md

build/handoff/README.md: $(foreach l,$(LEVELS),$(call handoff_inputs,$(l))) scripts/handoff.sh \
  scripts/check_handoff_procs.tcl scripts/check_handoff_views.tcl scripts/check_handoff_gds.py \
  scripts/check_handoff_timing.tcl
	@HANDOFF_RUN='$(HANDOFF_RUN)' scripts/handoff.sh $(LEVELS)

# Flow through global placement of the access unit, with its checks
ci-flow: build/gmu_access/global_place.odb

# Floorplan and scan targets of every placed level
check-layout: place
	@for level in $(LEVELS); do \
	  LEVEL=$$level $(OPENROAD) scripts/check_layout.tcl > build/$$level/check_layout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_layout)' build/$$level/check_layout.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Static IR drop on the floorplan-stage grids, partitions first for their power
check-ir: floorplan
	@for level in $(LEVELS); do \
	  LEVEL=$$level $(OPENROAD) scripts/check_ir.tcl > build/$$level/check_ir.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_ir)' build/$$level/check_ir.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Each check caught on a bad input
test-flow-checks: build/gmu_access/global_place.odb build/gmu_lock/floorplan.odb
	@scripts/test_flow_checks.sh

# What CI runs: the access unit through global placement, its floorplan and
# scan targets, and the checks against their bad inputs
ci-checks: ci-flow
	@LEVEL=gmu_access DB=build/gmu_access/floorplan.odb $(OPENROAD) scripts/check_layout.tcl \
	  > build/gmu_access/check_layout_ci_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|check_layout)' build/gmu_access/check_layout_ci_floorplan.log; [ $$status -eq 0 ]
	@LEVEL=gmu_access DB=build/gmu_access/global_place.odb $(OPENROAD) scripts/check_layout.tcl \
	  > build/gmu_access/check_layout_ci.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|check_layout)' build/gmu_access/check_layout_ci.log; [ $$status -eq 0 ]
	@$(MAKE) --no-print-directory test-flow-checks

# Placed timing in each mode
report-modes: place
	@for level in $(LEVELS); do \
	  for mode in func shift; do \
	    MODE=$$mode $(RUN) $$level report_$$mode $(OPENROAD) flow/lib/mode_report.tcl || exit 1; \
	  done; \
	done

summary:
	@scripts/summary.sh $(LEVELS)

include project.mk
