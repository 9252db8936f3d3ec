# Lahnstein-SPE build
#
# Flow targets (LEVEL is spe_lane, spe_eigen or spe_top):
#   make synth-LEVEL floorplan-LEVEL pdn-LEVEL gplace-LEVEL place-LEVEL timing-LEVEL
#   make cts-LEVEL grt-LEVEL route-LEVEL eco-LEVEL final-LEVEL gds-LEVEL
#   make pins-spe_top       delay buffers at partitions' clock pins on the routed top (before eco-spe_top)
#   make views-LEVEL        abstract LEF and Liberty of a level (VIEW_SOURCE=final, cts or placed)
#   make picture-LEVEL      PNG of the placed level
#   make place              every level through detailed placement and timing
#   make gds                every level to GDS
#   make signoff            every level to GDS, the sign-off command on each, and the own checks,
#                           then the same for the late change's layouts
#   make targets-LEVEL scan-enable clock-report flat-timing scan-sim xcheck   the own checks, one by one
#   make targets-spe_lane_eco targets-spe_top_eco scan-enable-eco clock-report-eco flat-timing-eco
#                           the same on the late change's layouts
#   make ci-flow            the lane through global placement, with the flow's checks
#   make ci-early           signoff --early on every level (early-LEVEL for one)
#   make check-floorplan    floorplan and scan targets on the placed levels
#   make eco-rtl eco-test   the late change's coefficient gains, patched into a copy in build/eco
#   make gds-spe_top_eco    the top with four changed lanes, on the top's final layout (signoff-spe_top_eco judges it)
#   make handoff-before     GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff/before
#   make handoff-after      the same from the ECO's layouts, in build/handoff/after (handoff: both)
# A stage reruns only when the content of its inputs or its command changes.
# BLOCK_VIEWS_READY=1 takes the partitions' views and GDS as they are in build/ for the top.
# LAYOUTS_READY=1 takes every level's final layout files as they are in build/ for the views.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_THREADS ?= 4
GPL_TIMING_DRIVEN ?= 1
VIEW_SOURCE ?= final
LEVELS := spe_lane spe_eigen spe_top

spe_top_JSON ?= design.json
spe_lane_JSON ?= designs/spe_lane.json
spe_eigen_JSON ?= designs/spe_eigen.json

include flow/physical.mk

STAGE = $(PYTHON) flow/stage.py
OPENROAD = openroad -no_init -no_splash -exit
FLOW_SCRIPTS := flow/scripts/common.tcl flow/scripts/scan.tcl flow/scripts/checks.tcl
# The thread count goes by the environment, so that a stage's command and its stamp stay
# the same at any count.
NUM_CORES = $(NUM_THREADS)
export NUM_THREADS NUM_CORES FLOW_HOME

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin, SDF* come in by the scan swap and ICG* only by RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all place ci-flow ci-early check-floorplan
all: place

rtl_files = $(shell $(PYTHON) flow/design_files.py $($(1)_JSON))
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  DESIGN_JSON=$(abspath $($(1)_JSON)) WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
orfs_results = build/$(1)/orfs/results/asap7/$(1)/base

# Synthesis
$(addprefix synth-,$(LEVELS)): synth-%:
	@mkdir -p build/$*
	$(STAGE) synth-$* --log build/$*/logs/synth.log --outputs build/$*/synth.v \
	  --inputs $(call rtl_files,$*) $($*_JSON) flow/orfs.mk flow/$*.mk flow/design_files.py flow/drop_block_parameters.py constraints/$*.sdc -- \
	  bash -c '$(call orfs,$*) clean_synth && $(call orfs,$*) $(CURDIR)/$(call orfs_results,$*)/1_2_yosys.v && \
	    cp $(call orfs_results,$*)/1_2_yosys.v build/$*/synth.v && \
	    $(PYTHON) flow/drop_block_parameters.py build/$*/synth.v $($*_BLOCKS) && \
	    cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt'

# Physical stages
level_env = LEVEL=$(1) FLOW_SRAMS="$($(1)_SRAMS)" FLOW_BLOCKS="$($(1)_BLOCKS)" \
  UTILIZATION=$($(1)_UTILIZATION) ASPECT=$($(1)_ASPECT) DENSITY=$($(1)_DENSITY) \
  SRAM_HALO_UM=$(SRAM_HALO_UM) SRAM_CHANNEL_UM=$(SRAM_CHANNEL_UM) \
  CHANNEL_UM=$(spe_top_CHANNEL_UM) BAND_UM=$(spe_top_BAND_UM) \
  SCAN="$($(1)_SCAN)" SCAN_MAX_FLOPS=$(SCAN_MAX_FLOPS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN)
block_views = $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(block).lef \
  build/$(block)/views/$(block)_slow.lib build/$(block)/views/$(block)_fast.lib)

# run_stage LEVEL, script, output, inputs, more environment, name suffix
run_stage = $(STAGE) $(2)$(6)-$(1) --log build/$(1)/logs/$(2)$(6).log --outputs $(3) --inputs $(4) -- \
  env $(call level_env,$(1)) $(5) $(OPENROAD) flow/scripts/$(2).tcl

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gplace-$(1) place-$(1) timing-$(1) picture-$(1) \
  cts-$(1) grt-$(1) route-$(1) pins-$(1) eco-$(1) final-$(1) gds-$(1)

floorplan-$(1): synth-$(1) $(if $(BLOCK_VIEWS_READY),,$(addprefix views-,$($(1)_BLOCKS)))
	$$(call run_stage,$(1),floorplan,build/$(1)/floorplan.odb,build/$(1)/synth.v $(FLOW_SCRIPTS) \
	  flow/scripts/floorplan.tcl flow/scripts/floorplan_$(1).tcl $$(call block_views,$(1)))

pdn-$(1): floorplan-$(1)
	$$(call run_stage,$(1),pdn,build/$(1)/pdn.odb,build/$(1)/floorplan.odb $(FLOW_SCRIPTS) flow/scripts/pdn.tcl)

gplace-$(1): pdn-$(1)
	$$(call run_stage,$(1),gplace,build/$(1)/gplace.odb,build/$(1)/pdn.odb $(FLOW_SCRIPTS) \
	  flow/scripts/gplace.tcl constraints/$(1).sdc $$(call block_views,$(1)))

place-$(1): gplace-$(1)
ifeq ($($(1)_CLOCK_GATES),beside)
	$$(STAGE) place-$(1) --log build/$(1)/logs/place.log --outputs build/$(1)/placed.odb \
	  --inputs build/$(1)/gplace.odb $(FLOW_SCRIPTS) flow/scripts/place.tcl flow/scripts/clock_gates.tcl \
	  constraints/$(1).sdc $$(call block_views,$(1)) -- \
	  bash -c 'env $(call level_env,$(1)) $(OPENROAD) flow/scripts/place.tcl && \
	    env $(call level_env,$(1)) $(OPENROAD) flow/scripts/clock_gates.tcl'
else
	$$(call run_stage,$(1),place,build/$(1)/placed.odb,build/$(1)/gplace.odb $(FLOW_SCRIPTS) \
	  flow/scripts/place.tcl constraints/$(1).sdc $$(call block_views,$(1)))
endif

timing-$(1): place-$(1)
	$$(call run_stage,$(1),timing,build/$(1)/reports/timing_func.json,$$(call timing_inputs,$(1),func),MODE=func,_func)
	$$(call run_stage,$(1),timing,build/$(1)/reports/timing_shift.json,$$(call timing_inputs,$(1),shift),MODE=shift,_shift)

picture-$(1): place-$(1)
	$$(STAGE) picture-$(1) --log build/$(1)/logs/picture.log --outputs build/$(1)/layout.png \
	  --inputs build/$(1)/placed.def flow/picture.py $$(call block_views,$(1)) -- \
	  klayout -zz -rd layout=build/$(1)/placed.def -rd png=build/$(1)/layout.png \
	  -rd lefs="$$(call gds_lefs,$(1))" -rd gds="$$(CELL_GDS)" -r flow/picture.py

cts-$(1): place-$(1)
	$$(call run_stage,$(1),cts,build/$(1)/cts.odb,build/$(1)/placed.odb $(FLOW_SCRIPTS) \
	  flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(if $($(1)_BLOCKS),flow/scripts/partition_clocks.tcl) \
	  constraints/$(1).sdc $$(call block_views,$(1)))

grt-$(1): cts-$(1)
	$$(call run_stage,$(1),grt,build/$(1)/grt.odb,build/$(1)/cts.odb $(FLOW_SCRIPTS) \
	  flow/scripts/grt.tcl $(if $($(1)_BLOCKS),flow/scripts/clock_balance.tcl flow/scripts/partition_clocks.tcl) \
	  constraints/$(1).sdc $$(call block_views,$(1)),MAX_LAYER=$($(1)_MAX_LAYER))

route-$(1): grt-$(1)
	$$(call run_stage,$(1),route,build/$(1)/routed.odb,build/$(1)/grt.odb flow/scripts/common.tcl flow/scripts/route.tcl,\
	  MAX_LAYER=$($(1)_MAX_LAYER) $(if $($(1)_ROUTE_END_ITER),ROUTE_END_ITER=$($(1)_ROUTE_END_ITER)))

# A level that names partitions' clock pins gets delay buffers there on its routed database
# (flow/clock_pins.py), and its timing ECO starts from that database.
pins-$(1): route-$(1)
	$$(STAGE) pins-$(1) --log build/$(1)/logs/pins.log --outputs build/$(1)/pinned.odb \
	  --inputs build/$(1)/routed.odb flow/scripts/common.tcl flow/clock_pins.py constraints/$(1).sdc $$(call block_views,$(1)) -- \
	  env $(call level_env,$(1)) MAX_LAYER=$($(1)_MAX_LAYER) CLOCK_PINS="$($(1)_CLOCK_PINS)" \
	  CLOCK_PIN_DELAY_PS=$(CLOCK_PIN_DELAY_PS) CLOCK_PIN_CELLS="$(CLOCK_PIN_CELLS)" \
	  openroad -python -no_splash -exit flow/clock_pins.py

eco-$(1): $(if $($(1)_CLOCK_PINS),pins-$(1),route-$(1))
	$$(call run_stage,$(1),eco,build/$(1)/eco.odb,build/$(1)/$(if $($(1)_CLOCK_PINS),pinned,routed).odb $(FLOW_SCRIPTS) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl flow/scripts/clock_swap.tcl \
	  constraints/$(1).sdc $$(call block_views,$(1)),MAX_LAYER=$($(1)_MAX_LAYER) ECO=$($(1)_ECO) \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(or $($(1)_ECO_SETUP_MARGIN_PS),$(ECO_SETUP_MARGIN_PS))$(if $($(1)_CLOCK_PINS), ECO_SOURCE=pinned))

final-$(1): eco-$(1)
	$$(call run_stage,$(1),final,build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef,\
	  build/$(1)/eco.odb $(FLOW_SCRIPTS) flow/scripts/final.tcl constraints/$(1).sdc $$(call block_views,$(1)))

gds-$(1): final-$(1) $(if $(BLOCK_VIEWS_READY),,$(addprefix gds-,$($(1)_BLOCKS)))
	$$(STAGE) gds-$(1) --log build/$(1)/logs/gds.log --outputs build/$(1)/final.gds \
	  --inputs build/$(1)/final.def $$(call gds_lefs,$(1)) $$(call gds_files,$(1)) -- \
	  bash -c '$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $$(call gds_lefs,$(1)) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	    -rd in_files="$$(call gds_files,$(1))" -rd seal_file= -rd out_file=build/$(1)/final.gds \
	    -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py'
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$($(1)_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(block).lef)
gds_files = $(CELL_GDS) $(foreach block,$($(1)_BLOCKS),build/$(block)/final.gds)
timing_inputs = build/$(1)/placed.odb $(FLOW_SCRIPTS) flow/scripts/timing.tcl constraints/$(1).sdc \
  constraints/$(1)_$(2).sdc $(call block_views,$(1))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views
# Each level's views are written in its folder: LEF and Liberty for the top (VIEW_SOURCE sets
# the stage), and for the hand-off the SDC of each mode as read on the final layout. The
# ECO writes the changed lane to build/spe_lane_eco and the top with four changed lanes to
# build/spe_top_eco, and their views are written the same way, the changed top's from the
# changed lane's. layout-NAME stops when a folder lacks one of its final files.
# view_stage LEVEL, folder, view, output, partitions' folders, source stage, more environment
view_stage = $(STAGE) $(2)/views/$(4) --log $(2)/logs/views-$(4).log --outputs $(2)/views/$(4) \
  --inputs $(call view_inputs,$(1),$(2),$(3),$(5),$(6)) -- \
  env $(call level_env,$(1)) LEVEL_DIR=$(2) BLOCK_DIRS="$(5)" MAX_LAYER=$($(1)_MAX_LAYER) \
  VIEW=$(3) VIEW_SOURCE=$(6) $(7) $(OPENROAD) flow/scripts/views.tcl
view_inputs = $(2)/$(5).odb $(if $(filter final,$(5)),$(2)/final.spef) $(FLOW_SCRIPTS) flow/scripts/views.tcl \
  constraints/$(1).sdc $(if $(filter sdc,$(3)),constraints/$(1)_func.sdc constraints/$(1)_shift.sdc) \
  $(if $(filter-out lef,$(3)),$(foreach corner,slow typical fast,\
    $(join $(addsuffix /views/,$(4)),$(addsuffix _$(corner).lib,$($(1)_BLOCKS)))))

# views_rules NAME, LEVEL, partitions' names, source stage, prerequisites of the views
define views_rules
.PHONY: views-$(1) sdc-$(1) layout-$(1)
views-$(1): $(5) $(if $(BLOCK_VIEWS_READY),,$(addprefix views-,$(3)))
	$$(call view_stage,$(2),build/$(1),lef,$(2).lef,$(addprefix build/,$(3)),$(4))
	$$(call view_stage,$(2),build/$(1),slow,$(2)_slow.lib,$(addprefix build/,$(3)),$(4))
	$$(call view_stage,$(2),build/$(1),fast,$(2)_fast.lib,$(addprefix build/,$(3)),$(4))
	$$(call view_stage,$(2),build/$(1),typical,$(2)_typical.lib,$(addprefix build/,$(3)),$(4))

sdc-$(1): layout-$(1) $(if $(BLOCK_VIEWS_READY),,$(addprefix views-,$(3)))
	$$(call view_stage,$(2),build/$(1),sdc,$(2)_func.sdc,$(addprefix build/,$(3)),final,MODE=func)
	$$(call view_stage,$(2),build/$(1),sdc,$(2)_shift.sdc,$(addprefix build/,$(3)),final,MODE=shift)

layout-$(1): $(if $(filter $(1),$(LEVELS)),$(if $(LAYOUTS_READY),,gds-$(1)))
	@for file in final.odb final.v final.spef final.gds; do \
	  test -f build/$(1)/$$$$file || { echo "layout-$(1): build/$(1)/$$$$file does not exist"; exit 1; }; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level),$(level),$($(level)_BLOCKS),$(VIEW_SOURCE),\
  $(if $(LAYOUTS_READY),layout-$(level),$(VIEW_SOURCE:placed=place)-$(level)))))
$(eval $(call views_rules,spe_lane_eco,spe_lane,,final,layout-spe_lane_eco))
$(eval $(call views_rules,spe_top_eco,spe_top,spe_lane_eco spe_eigen,final,layout-spe_top_eco))

include flow/checks_layout.mk flow/checks_sim.mk

place: $(addprefix timing-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))

# Hand-off views
# Each level's GDS, LEF, Liberty, netlist, SPEF and SDC go to build/handoff/before/LEVEL/,
# and after the late change's ECO (changed lane, eigen partition as it is, changed top) to
# build/handoff/after/LEVEL/, each half with a MANIFEST of the files and their sources.
# After make gds, make handoff-before finds every stage up to date and only writes the views.
# handoff-after takes build/spe_lane_eco and build/spe_top_eco as the ECO left them and
# stops if they are missing. LAYOUTS_READY=1 skips the stages of the frozen levels.
HANDOFF_DIR := build/handoff
handoff_before := spe_lane:spe_lane spe_eigen:spe_eigen spe_top:spe_top
handoff_after := spe_lane:spe_lane_eco spe_eigen:spe_eigen spe_top:spe_top_eco

# handoff_files LEVEL, folder: each file of the hand-off as name=source
handoff_files = $(1).gds=$(2)/final.gds $(1).lef=$(2)/views/$(1).lef \
  $(foreach corner,slow typical fast,$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib) \
  $(1).v=$(2)/final.v $(1).spef=$(2)/final.spef \
  $(foreach mode,func shift,$(1)_$(mode).sdc=$(2)/views/$(1)_$(mode).sdc)
level_of = $(firstword $(subst :, ,$(1)))
folder_of = $(lastword $(subst :, ,$(1)))

ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(VIEW_SOURCE),final)
$(error the hand-off views come from the final layout, not from VIEW_SOURCE=$(VIEW_SOURCE))
endif
endif

# handoff_rules HALF, LEVEL, NAME
define handoff_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): layout-$(3) views-$(3) sdc-$(3)
	rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	for pair in $(call handoff_files,$(2),build/$(3)); do \
	  cp $$$${pair#*=} $(HANDOFF_DIR)/$(1)/$(2)/$$$${pair%%=*} || exit 1; \
	done
endef

$(foreach half,before after,$(foreach entry,$(handoff_$(half)),\
  $(eval $(call handoff_rules,$(half),$(call level_of,$(entry)),$(call folder_of,$(entry))))))

.PHONY: handoff handoff-before handoff-after
handoff: handoff-before handoff-after

handoff-before handoff-after: handoff-%: $(addprefix handoff-%-,$(LEVELS))
	$(PYTHON) flow/handoff_manifest.py --half $* --out $(HANDOFF_DIR)/$*/MANIFEST \
	  $(foreach entry,$(handoff_$*),$(foreach pair,$(call handoff_files,$(call level_of,$(entry)),build/$(call folder_of,$(entry))),$(call level_of,$(entry))/$(pair)))

# Checks for CI
# The lane runs through global placement, whose stage stops on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply. CI places
# without timing-driven mode, which takes most of the stage's time and judges nothing here.
ci-flow: GPL_TIMING_DRIVEN = 0
ci-flow: gplace-spe_lane
	openroad -python -no_splash -exit flow/check_floorplan.py spe_lane build/spe_lane/gplace.odb
	$(call scan_enable_check,spe_lane,build/spe_lane/gplace.odb)

# Each level is judged early on the furthest database that CI builds: the lane's global
# placement, the other levels' netlists. The lane's run comes last on CI's longest path, so
# it gets more cores than the two that start while the bench is still running.
early_input = $(if $(filter spe_lane,$(1)),build/spe_lane/gplace.odb,build/$(1)/synth.v)
EARLY_JOBS ?= 2
EARLY_LANE_JOBS ?= 4

.PHONY: $(addprefix early-,$(LEVELS))
early-spe_lane: gplace-spe_lane
early-spe_eigen: synth-spe_eigen
early-spe_top: synth-spe_top
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(call early_input,$*) --out build/signoff-early/$* \
	  -j $(if $(filter spe_lane,$*),$(EARLY_LANE_JOBS),$(EARLY_JOBS))

ci-early: GPL_TIMING_DRIVEN = 0
ci-early: $(addprefix early-,$(LEVELS))

# Sign-off
# Every level is built to GDS and judged whole, partitions first, since the top's check
# 'levels' reads their runs. Each run's verdict is kept, and make fails at the end if any
# level or own check failed.
SIGNOFF_JOBS ?= 4
OWN_CHECKS ?= check-floorplan $(addprefix targets-,$(LEVELS)) scan-enable clock-report flat-timing scan-sim xcheck
# The late change's configurations and the own checks on its layouts follow.
ECO_SIGNOFF ?= signoff-spe_lane_eco signoff-spe_eigen_eco signoff-spe_top_eco
ECO_CHECKS ?= targets-spe_lane_eco targets-spe_top_eco scan-enable-eco clock-report-eco flat-timing-eco scan-sim-spe_lane_eco scan-sim-spe_top_eco eco-xcheck
.PHONY: signoff $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: gds-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) > build/signoff-$*.log 2>&1; \
	  status=$$?; tail -3 build/signoff-$*.log; exit $$status

signoff:
	status=0; \
	for target in $(addprefix signoff-,$(LEVELS)) $(OWN_CHECKS) $(ECO_SIGNOFF) $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target CLOCK_STAGE=final || { echo "signoff: $$target failed"; status=1; }; \
	done; exit $$status

check-floorplan: place-spe_lane place-spe_eigen place-spe_top
	status=0; for level in $(LEVELS); do \
	  openroad -python -no_splash -exit flow/check_floorplan.py $$level build/$$level/placed.odb || status=1; \
	done; exit $$status

# Tests
# The committed bench scripts must be what the generator writes from the model today.
.PHONY: test cases-check unit-tests unit-lane unit-eigen unit-top bench-check ci
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check --jobs 3
	diff -r tests/cases/top build/cases-check

# Each unit bench builds its own model in its own folder, so the three can run side by side.
UNIT_THREADS ?= 2
unit-tests: unit-lane unit-eigen unit-top
unit-lane unit-eigen unit-top: unit-%:
	THREADS=$(UNIT_THREADS) sh tests/unit/$*/run.sh

# The mutants are most of CI's work, and they use every core that they are given.
BENCH_JOBS ?= 6
bench-check:
	signoff run signoff/spe_top.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/ci-bench

test: bench-check cases-check unit-tests

# CI runs these side by side (make -j, see .ci/run). The lane's synthesis heads the longest
# path, through its placement and early run, so it is named first and starts first.
ci: ci-flow test ci-early

# Late change: coefficient gains
# eco/lane.patch changes the lane's RTL and eco/bench.patch the benches and case generators.
# eco-rtl applies both to a copy of the frozen sources in build/eco and writes its cases
# there, so the frozen design and its targets above stay as they were. eco-test runs the
# lane unit bench with its new cases gain, gain_limits and gain_clear, the four-state
# check on the changed lane, then the top bench with the new runs gain and gain_workload,
# coverage and mutants through the sign-off command on the copy, for the top and for the lane.
ECO_DIR := build/eco
ECO_SOURCES := rtl tb tests model doc flow constraints signoff designs design.json runs
ECO_JOBS ?= 4
ECO_LANE_FILES := $(addprefix $(ECO_DIR)/rtl/lane/,spe_lane.sv spe_lane_project.sv spe_lane_registers.sv)
.PHONY: eco-rtl eco-cases-check eco-test eco-unit eco-xcheck eco-bench

eco-rtl:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_SOURCES) $(ECO_DIR)/
	patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < eco/lane.patch
	patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < eco/bench.patch
	cd $(ECO_DIR) && $(PYTHON) tests/gen_cases.py --jobs 3 > gen_cases.log
	cd $(ECO_DIR) && $(PYTHON) tests/unit/lane/make_cases.py --out tests/cases/lane > make_cases.log

# The committed cases of the new runs must be what the patched generators write today
eco-cases-check: eco-rtl
	for run in gain gain_workload; do diff -q tests/cases/eco/top/$$run.hex $(ECO_DIR)/tests/cases/top/$$run.hex || exit 1; done
	for case in gain gain_limits gain_clear; do diff -q tests/cases/eco/lane/$$case.txt $(ECO_DIR)/tests/cases/lane/$$case.txt || exit 1; done

eco-unit: eco-rtl
	cd $(ECO_DIR) && THREADS=2 sh tests/unit/lane/run.sh

eco-xcheck: eco-rtl
	$(MAKE) --no-print-directory xcheck XCHECK_REPLACE="$(ECO_LANE_FILES)"

# The reports go to build/signoff, outside the copy that eco-rtl clears.
eco-bench: eco-rtl
	cd $(ECO_DIR) && signoff run signoff/spe_top.toml --only design,bench,coverage,mutants -j $(ECO_JOBS) \
	  --out $(CURDIR)/build/signoff/eco-top
	cd $(ECO_DIR) && signoff run signoff/spe_lane.toml --only design,bench,mutants -j $(ECO_JOBS) \
	  --out $(CURDIR)/build/signoff/eco-lane

eco-test: eco-cases-check eco-unit eco-xcheck eco-bench

# Late change on the lane's layout
# The patched lane is synthesized as synth-spe_lane synthesizes the frozen one. The ECO
# stage then brings the logic that changed into a copy of the signed-off lane's database,
# and writes the changed layout to build/spe_lane_eco, from which final-spe_lane_eco and
# gds-spe_lane_eco write the hand-off files. final-spe_lane_eco swaps threshold voltages on
# the extracted routed layout for the paths that still miss (flow/scripts/eco_gain_swap.tcl). The edit before placement and final-spe_lane_eco
# both fail unless every cone end, register and clock of their netlist is proved equal to the
# patched lane's synthesized netlist (flow/eco_cones.py --check). On a lane whose own stamps
# are older than its database, run it with make -o final-spe_lane -o synth-spe_lane gds-spe_lane_eco.
ECO_LANE_DIR := build/spe_lane_eco
eco_lane_rtl = $(addprefix $(ECO_DIR)/,$(shell cd $(ECO_DIR) && $(PYTHON) flow/design_files.py designs/spe_lane.json))
eco_lane_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_DIR)/flow/spe_lane.mk \
  DESIGN_JSON=$(CURDIR)/$(ECO_DIR)/designs/spe_lane.json WORK_HOME=$(CURDIR)/$(ECO_LANE_DIR)/orfs \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
eco_lane_results = $(ECO_LANE_DIR)/orfs/results/asap7/spe_lane/base
.PHONY: synth-spe_lane_eco eco-gain-spe_lane route-spe_lane_eco repair-spe_lane_eco final-spe_lane_eco gds-spe_lane_eco

synth-spe_lane_eco: eco-rtl
	@mkdir -p $(ECO_LANE_DIR)
	$(STAGE) synth-spe_lane_eco --log $(ECO_LANE_DIR)/logs/synth.log --outputs $(ECO_LANE_DIR)/synth.v \
	  --inputs $(eco_lane_rtl) $(addprefix $(ECO_DIR)/,designs/spe_lane.json flow/orfs.mk flow/spe_lane.mk \
	    flow/design_files.py constraints/spe_lane.sdc) -- \
	  bash -c 'cd $(ECO_DIR) && $(eco_lane_orfs) clean_synth && $(eco_lane_orfs) $(CURDIR)/$(eco_lane_results)/1_2_yosys.v && \
	    cd $(CURDIR) && cp $(eco_lane_results)/1_2_yosys.v $(ECO_LANE_DIR)/synth.v && \
	    cp $(ECO_LANE_DIR)/orfs/reports/asap7/spe_lane/base/synth_stat.txt $(ECO_LANE_DIR)/synth_stat.txt'

ECO_LANE_EDIT := $(addprefix $(ECO_LANE_DIR)/,edited.odb edited.def edited.guide kept_nets.txt changed_cells.txt start.def)
ECO_LANE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ECO_LANE_LIBS := $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib))
ECO_LANE_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/eco_gain.tcl flow/scripts/clock_swap.tcl constraints/spe_lane.sdc
eco_lane_env = $(call level_env,spe_lane) MAX_LAYER=$(spe_lane_MAX_LAYER) ECO_BUILD=$(ECO_LANE_DIR) \
  ECO_HOLD_MARGIN_PS=$(ECO_GAIN_HOLD_MARGIN_PS) PYTHON=$(PYTHON) ECO_NEW_NETLIST=$(ECO_LANE_DIR)/synth.v \
  ECO_LEFS="$(ECO_LANE_LEFS)" ECO_LIBS="$(ECO_LANE_LIBS)"

eco-gain-spe_lane: final-spe_lane synth-spe_lane synth-spe_lane_eco
	$(STAGE) eco-gain-spe_lane --log $(ECO_LANE_DIR)/logs/edit.log --outputs $(ECO_LANE_EDIT) \
	  --inputs build/spe_lane/final.odb build/spe_lane/final.spef build/spe_lane/final.v build/spe_lane/synth.v \
	    $(ECO_LANE_DIR)/synth.v flow/eco_cones.py $(ECO_LANE_SCRIPTS) -- \
	  bash -c '$(PYTHON) flow/eco_cones.py build/spe_lane/synth.v $(ECO_LANE_DIR)/synth.v --lef $(ECO_LANE_LEFS) \
	    --liberty $(ECO_LANE_LIBS) --layout build/spe_lane/final.v \
	    --edit $(ECO_LANE_DIR)/edit.tcl --report $(ECO_LANE_DIR)/cones.json --work $(ECO_LANE_DIR)/proof_cones && \
	    env $(eco_lane_env) ECO_STEP=edit ECO_START=build/spe_lane/final.odb ECO_START_SPEF=build/spe_lane/final.spef \
	    $(OPENROAD) flow/scripts/eco_gain.tcl'

# The router moves a held wire only at a violation in its last iterations, and within its
# window, and counts violations only in the windows that it worked on. The repair step
# checks the whole routed layout with the router's checker, and each repair round frees the
# whole nets at the listed violations and near them and routes them again with every other
# net held (flow/eco_repair.py), while the whole layout's count falls.
ECO_REPAIR_ROUNDS ?= 3
route-spe_lane_eco: eco-gain-spe_lane
	$(STAGE) route-spe_lane_eco --log $(ECO_LANE_DIR)/logs/route.log --outputs $(ECO_LANE_DIR)/routed.odb \
	  --inputs $(ECO_LANE_EDIT) flow/eco_splice.py flow/eco_route.py $(ECO_LANE_SCRIPTS) -- \
	  env $(eco_lane_env) ECO_STEP=route $(OPENROAD) flow/scripts/eco_gain.tcl

repair-spe_lane_eco: route-spe_lane_eco
	$(STAGE) repair-spe_lane_eco --log $(ECO_LANE_DIR)/logs/repair.log --outputs $(ECO_LANE_DIR)/repaired.odb \
	  --inputs $(ECO_LANE_DIR)/routed.odb $(ECO_LANE_DIR)/routed.def $(ECO_LANE_DIR)/edited.guide \
	    flow/eco_splice.py flow/eco_route.py flow/eco_repair.py $(ECO_LANE_SCRIPTS) -- \
	  env $(eco_lane_env) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) $(PYTHON) flow/eco_repair.py

final-spe_lane_eco: repair-spe_lane_eco
	$(STAGE) final-spe_lane_eco --log $(ECO_LANE_DIR)/logs/final.log \
	  --outputs $(addprefix $(ECO_LANE_DIR)/,final.odb final.def final.v final.spef) \
	  --inputs $(ECO_LANE_DIR)/repaired.odb $(ECO_LANE_DIR)/synth.v flow/eco_cones.py $(ECO_LANE_SCRIPTS) \
	    flow/scripts/eco_gain_swap.tcl flow/scripts/vt_swap.tcl -- \
	  bash -c 'env $(eco_lane_env) ECO_STEP=final $(OPENROAD) flow/scripts/eco_gain.tcl && \
	    env $(eco_lane_env) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) $(OPENROAD) flow/scripts/eco_gain_swap.tcl && \
	    $(PYTHON) flow/eco_cones.py $(ECO_LANE_DIR)/final.v $(ECO_LANE_DIR)/synth.v --lef $(ECO_LANE_LEFS) \
	    --liberty $(ECO_LANE_LIBS) --check --ignore "scan_out*" --work $(ECO_LANE_DIR)/proof_final'

gds-spe_lane_eco: final-spe_lane_eco
	$(STAGE) gds-spe_lane_eco --log $(ECO_LANE_DIR)/logs/gds.log --outputs $(ECO_LANE_DIR)/final.gds \
	  --inputs $(ECO_LANE_DIR)/final.def $(call gds_lefs,spe_lane) $(call gds_files,spe_lane) -- \
	  bash -c '$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_LANE_DIR)/klayout.lyt --reference-dir $(ECO_LANE_DIR) --lef-files $(call gds_lefs,spe_lane) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=spe_lane -rd in_def=$(ECO_LANE_DIR)/final.def \
	    -rd in_files="$(call gds_files,spe_lane)" -rd seal_file= -rd out_file=$(ECO_LANE_DIR)/final.gds \
	    -rd tech_file=$(ECO_LANE_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

# The changed lane is judged from the patched copy, whose design, bench and cases are the
# patched ones; its configuration names the layout and the signed-off start beside the copy.
.PHONY: signoff-spe_lane_eco
signoff-spe_lane_eco: gds-spe_lane_eco
	cd $(ECO_DIR) && signoff run signoff/spe_lane_eco.toml -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff/spe_lane_eco \
	  > $(CURDIR)/build/signoff-spe_lane_eco.log 2>&1; \
	  status=$$?; tail -3 $(CURDIR)/build/signoff-spe_lane_eco.log; exit $$status

# Late change at the top
# eco/lane.patch changes only the lane's sources, and the top is synthesized with the
# partitions as black boxes, so the top keeps its netlist, places and wires. The ECO stage
# puts the changed lane's abstract under the four lanes of the top's final database, and
# stops unless its outline, pin shapes and obstructions are those that the top was built on.
# It then times the top with the changed lane's Liberty on the top's own SPEF and swaps
# threshold voltages where a path misses. BLOCK_VIEWS_READY=1 takes the changed lane's and
# the eigen partition's views and GDS as they are, LAYOUTS_READY=1 the top's final layout.
ECO_TOP_DIR := build/spe_top_eco
ECO_TOP_BLOCK_DIRS := build/spe_lane_eco build/spe_eigen
ECO_TOP_VIEWS := build/spe_lane_eco/views/spe_lane.lef \
  $(foreach corner,slow fast,build/spe_lane_eco/views/spe_lane_$(corner).lib build/spe_eigen/views/spe_eigen_$(corner).lib)
ECO_TOP_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/eco_gain_top.tcl flow/scripts/vt_swap.tcl constraints/spe_top.sdc
ECO_TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  build/spe_lane_eco/views/spe_lane.lef build/spe_eigen/views/spe_eigen.lef
ECO_TOP_GDS := $(CELL_GDS) build/spe_lane_eco/final.gds build/spe_eigen/final.gds
eco_top_env = $(call level_env,spe_top) MAX_LAYER=$(spe_top_MAX_LAYER) ECO_BUILD=$(ECO_TOP_DIR) \
  BLOCK_DIRS="$(ECO_TOP_BLOCK_DIRS)" ECO_START=build/spe_top/final.odb ECO_START_SPEF=build/spe_top/final.spef \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
.PHONY: partitions-spe_top_eco eco-gain-spe_top final-spe_top_eco gds-spe_top_eco signoff-spe_top_eco

# views-spe_lane_eco only checks that the lane's ECO layout exists, so it runs once that
# layout is built.
partitions-spe_top_eco: gds-spe_lane_eco gds-spe_eigen views-spe_eigen
	$(MAKE) --no-print-directory views-spe_lane_eco

eco-gain-spe_top: layout-spe_top $(if $(BLOCK_VIEWS_READY),,partitions-spe_top_eco)
	@mkdir -p $(ECO_TOP_DIR)
	$(STAGE) eco-gain-spe_top --log $(ECO_TOP_DIR)/logs/eco.log --outputs $(ECO_TOP_DIR)/eco.odb \
	  --inputs build/spe_top/final.odb build/spe_top/final.spef $(ECO_TOP_VIEWS) $(ECO_TOP_SCRIPTS) -- \
	  env $(eco_top_env) ECO_STEP=lanes $(OPENROAD) flow/scripts/eco_gain_top.tcl

final-spe_top_eco: eco-gain-spe_top
	$(STAGE) final-spe_top_eco --log $(ECO_TOP_DIR)/logs/final.log \
	  --outputs $(addprefix $(ECO_TOP_DIR)/,final.odb final.def final.v final.spef) \
	  --inputs $(ECO_TOP_DIR)/eco.odb build/spe_top/final.spef $(ECO_TOP_VIEWS) $(ECO_TOP_SCRIPTS) -- \
	  env $(eco_top_env) ECO_STEP=final $(OPENROAD) flow/scripts/eco_gain_top.tcl

gds-spe_top_eco: final-spe_top_eco
	$(STAGE) gds-spe_top_eco --log $(ECO_TOP_DIR)/logs/gds.log --outputs $(ECO_TOP_DIR)/final.gds \
	  --inputs $(ECO_TOP_DIR)/final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS) -- \
	  bash -c '$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_TOP_DIR)/klayout.lyt --reference-dir $(ECO_TOP_DIR) --lef-files $(ECO_TOP_LEFS) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=spe_top -rd in_def=$(ECO_TOP_DIR)/final.def \
	    -rd in_files="$(ECO_TOP_GDS)" -rd seal_file= -rd out_file=$(ECO_TOP_DIR)/final.gds \
	    -rd tech_file=$(ECO_TOP_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

# Scan shift simulation on the changed layouts. The ECO joins its new registers to the
# lane's chains, so the chain lengths are read again from the changed lane's final database
# (tests/scan/chain_report.tcl) in place of the placement stage's report.
.PHONY: scan-sim-spe_lane_eco scan-sim-spe_top_eco
$(ECO_LANE_DIR)/reports/scan_chains.txt: $(ECO_LANE_DIR)/final.odb tests/scan/chain_report.tcl
	env DATABASE=$< REPORT=$@ SCAN="$(spe_lane_SCAN)" $(OPENROAD) tests/scan/chain_report.tcl > $(ECO_LANE_DIR)/logs/chain_report.log 2>&1

scan-sim-spe_lane_eco: $(ECO_LANE_DIR)/reports/scan_chains.txt
	$(PYTHON) tests/scan/scan_sim.py --level spe_lane --netlist $(ECO_LANE_DIR)/final.v \
	  --chains spe_lane=$(ECO_LANE_DIR)/reports/scan_chains.txt --work build/scan-sim/spe_lane_eco

scan-sim-spe_top_eco: $(ECO_LANE_DIR)/reports/scan_chains.txt
	$(PYTHON) tests/scan/scan_sim.py --level spe_top --netlist $(ECO_TOP_DIR)/final.v \
	  --lane-netlist $(ECO_LANE_DIR)/final.v --eigen-netlist build/spe_eigen/final.v \
	  --chains spe_lane=$(ECO_LANE_DIR)/reports/scan_chains.txt --work build/scan-sim/spe_top_eco

# The eigen partition is unchanged, but the top bench that judges it reads the lanes' RTL,
# so the top with four changed lanes reads an eigen run made from the patched copy.
.PHONY: signoff-spe_eigen_eco
signoff-spe_eigen_eco: gds-spe_eigen eco-rtl
	cd $(ECO_DIR) && signoff run signoff/spe_eigen_eco.toml -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff/spe_eigen_eco \
	  > $(CURDIR)/build/signoff-spe_eigen_eco.log 2>&1; \
	  status=$$?; tail -3 $(CURDIR)/build/signoff-spe_eigen_eco.log; exit $$status

# Judged from the patched copy like the changed lane, after the partitions' own runs, which
# its check 'levels' reads from build/signoff (spe_lane_eco and spe_eigen_eco).
signoff-spe_top_eco: gds-spe_top_eco eco-rtl
	cd $(ECO_DIR) && signoff run signoff/spe_top_eco.toml -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff/spe_top_eco \
	  > $(CURDIR)/build/signoff-spe_top_eco.log 2>&1; \
	  status=$$?; tail -3 $(CURDIR)/build/signoff-spe_top_eco.log; exit $$status
