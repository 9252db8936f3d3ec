# Scan shift simulation and four-state check

# Routed netlists by default. SCAN_VIEW=placed writes netlists from the placed databases, and
# SCAN_NETLIST_<level> names any other netlist of that level.
SCAN_VIEW ?= final
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(if $(filter placed,$(SCAN_VIEW)),build/scan-sim/$(1)/placed.v,build/$(1)/final.v))
scan_work = build/scan-sim/$(1)/$(if $(SCAN_NETLIST_$(1)),given,$(SCAN_VIEW))

# A missing final.v is left to the script, which fails on it.
scan_inputs = $(filter build/scan-sim/%,$(foreach level,$(1),$(call scan_netlist,$(level))))

build/scan-sim/%/placed.v: build/%/placed.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

.PHONY: scan-sim scan-sim-spe_lane scan-sim-spe_eigen scan-sim-spe_top xcheck

scan-sim-spe_lane: $(call scan_inputs,spe_lane)
scan-sim-spe_eigen: $(call scan_inputs,spe_eigen)
scan-sim-spe_lane scan-sim-spe_eigen: scan-sim-%:
	$(PYTHON) tests/scan/scan_sim.py --level $* --netlist $(call scan_netlist,$*) --work $(call scan_work,$*)

scan-sim-spe_top: $(call scan_inputs,spe_top spe_lane spe_eigen)
	$(PYTHON) tests/scan/scan_sim.py --level spe_top --netlist $(call scan_netlist,spe_top) \
	  --lane-netlist $(call scan_netlist,spe_lane) --eigen-netlist $(call scan_netlist,spe_eigen) \
	  --work $(call scan_work,spe_top)

scan-sim:
	status=0; for level in spe_lane spe_eigen spe_top; do $(MAKE) --no-print-directory scan-sim-$$level || status=1; done; exit $$status

# XCHECK_REPLACE names edited copies of design files, which take the place of the files of the same name.
xcheck:
	$(PYTHON) tests/xprop/xcheck.py --work build/xcheck/$(if $(XCHECK_REPLACE),given,run) \
	  $(foreach file,$(XCHECK_REPLACE),--replace $(file))
