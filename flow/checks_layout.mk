# Own checks of the layout targets that the sign-off command does not measure

TARGETS_DIR := build/targets
stage_target = $(if $(filter placed,$(1)),place,$(1))

.PHONY: $(addprefix targets-,$(LEVELS)) clock-report flat-timing

# SLVT share, starting utilization and top channels
# TARGETS_STAGE=placed counts the SLVT share before the final database exists.
TARGETS_STAGE ?= final

$(addprefix targets-,$(LEVELS)): targets-%: floorplan-% $(call stage_target,$(TARGETS_STAGE))-%
	status=0; \
	openroad -python -no_splash -exit flow/check_targets.py slvt $* build/$*/$(TARGETS_STAGE).odb || status=1; \
	openroad -python -no_splash -exit flow/check_targets.py floorplan $* build/$*/floorplan.odb || status=1; \
	exit $$status

# The late change's layouts keep their levels' floorplans, so only their SLVT share is counted.
.PHONY: targets-spe_lane_eco targets-spe_top_eco
targets-spe_lane_eco targets-spe_top_eco: targets-%_eco: layout-%_eco
	openroad -python -no_splash -exit flow/check_targets.py slvt $* build/$*_eco/final.odb

# Clock latency and skew
# Partitions run first at each corner, because the top adds their insertion delay to its
# arrival at their clock pins. CLOCK_STAGE=final extracts parasitics, cts estimates them.
CLOCK_STAGE ?= cts
CLOCK_CORNERS ?= slow fast
CLOCK_OFFSET_PS ?= 30
clock_env = $(call level_env,$(1)) CORNER=$(2) MODE=func CLOCK_STAGE=$(CLOCK_STAGE) \
  REPORT_DIR=$(TARGETS_DIR) CLOCK_OFFSET_PS=$(CLOCK_OFFSET_PS)

clock-report: $(foreach level,$(LEVELS),$(call stage_target,$(CLOCK_STAGE))-$(level))
	rm -f $(foreach corner,$(CLOCK_CORNERS),$(TARGETS_DIR)/clock_*_$(corner).txt)
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach level,$(LEVELS),\
	  env $(call clock_env,$(level),$(corner)) $(OPENROAD) flow/scripts/clock_report.tcl || status=1;)) \
	exit $$status

# The same on the late change's layouts: the changed lane, the eigen partition and the top
# with four changed lanes, each level's final database with the changed lane's views
.PHONY: clock-report-eco flat-timing-eco
ECO_TARGETS_DIR := build/targets/eco
clock_eco_env = $(call level_env,$(1)) CORNER=$(2) MODE=func CLOCK_STAGE=final REPORT_DIR=$(ECO_TARGETS_DIR) \
  CLOCK_OFFSET_PS=$(CLOCK_OFFSET_PS) $(3)

clock-report-eco:
	mkdir -p $(ECO_TARGETS_DIR)
	rm -f $(ECO_TARGETS_DIR)/clock_*.txt
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  env $(call clock_eco_env,spe_lane,$(corner),CLOCK_ODB=build/spe_lane_eco/final.odb) \
	    $(OPENROAD) flow/scripts/clock_report.tcl || status=1; \
	  env $(call clock_eco_env,spe_eigen,$(corner)) $(OPENROAD) flow/scripts/clock_report.tcl || status=1; \
	  env $(call clock_eco_env,spe_top,$(corner),CLOCK_ODB=build/spe_top_eco/final.odb \
	    BLOCK_DIRS="build/spe_lane_eco build/spe_eigen") $(OPENROAD) flow/scripts/clock_report.tcl || status=1;) \
	exit $$status

# Flat timing across both levels
# The netlists and parasitics are those that each level's sign-off run writes. {level},
# {corner} (slow, fast) and {process} (SS, FF) are filled in by the script. For a trial
# before the final files exist, give FLAT_NETLIST='$(TARGETS_DIR)/{level}.placed.v'
# FLAT_SPEF=none FLAT_CLOCKS=ideal.
FLAT_NETLIST ?= build/signoff/{level}/layout/final.v
FLAT_SPEF ?= build/signoff/{level}/parasitics/{process}.spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

flat-timing:
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  env CORNER=$(corner) MODE=$(mode) FLAT_NETLIST='$(FLAT_NETLIST)' FLAT_SPEF='$(FLAT_SPEF)' \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) REPORT_DIR=$(TARGETS_DIR) \
	  sta -no_splash -threads $(NUM_THREADS) -exit flow/scripts/flat_timing.tcl || status=1;)) \
	exit $$status

$(TARGETS_DIR)/%.placed.v: build/%/placed.odb
	@mkdir -p $(TARGETS_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $< $@ > $@.tcl
	$(OPENROAD) $@.tcl

# Flat timing on the late change's layouts, from the sign-off runs of the changed lane, of
# the eigen partition judged from the patched copy and of the top with four changed lanes
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing TARGETS_DIR=$(ECO_TARGETS_DIR) \
	  FLAT_NETLIST='build/signoff/{level}_eco/layout/final.v' FLAT_SPEF='build/signoff/{level}_eco/parasitics/{process}.spef'

# Scan enable paths
# Every SE pin, clock gate test enable and partition scan_en pin must be timed from the
# scan_en port at the slow and fast corners in shift mode, as sign-off reads it. The top's
# shift SDC holds scan_en at 1, so its check fails; flat timing times it there.
# SCAN_ENABLE_STAGE=gplace checks a level before its final database exists.
SCAN_ENABLE_STAGE ?= final
scan_enable_check = env $(call level_env,$(1)) SCAN_ENABLE_ODB=$(2) \
  SCAN_ENABLE_SDC=constraints/$(1)_shift.sdc $(3) $(OPENROAD) flow/scripts/scan_enable_check.tcl
.PHONY: scan-enable $(addprefix scan-enable-,$(LEVELS)) scan-enable-eco

$(addprefix scan-enable-,$(LEVELS)): scan-enable-%: $(call stage_target,$(SCAN_ENABLE_STAGE))-%
	$(call scan_enable_check,$*,build/$*/$(SCAN_ENABLE_STAGE).odb)

scan-enable:
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory scan-enable-$$level || status=1; done; exit $$status

scan-enable-eco:
	status=0; \
	$(call scan_enable_check,spe_lane,build/spe_lane_eco/final.odb) || status=1; \
	$(call scan_enable_check,spe_top,build/spe_top_eco/final.odb,BLOCK_DIRS="build/spe_lane_eco build/spe_eigen") || status=1; \
	exit $$status
