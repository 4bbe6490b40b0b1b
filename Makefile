# Build of dmvd

DESIGN ?= dmvd
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 8
QUICK ?= 0
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

export FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS QUICK
export LIB_DIR := $(BUILD)/lib
export SDC := constraints/func.sdc
export RTL_FILES := $(shell python3 scripts/design_json.py $(DESIGN_JSON) files)
export CLOCK_PS := $(shell python3 scripts/design_json.py $(DESIGN_JSON) period_ps)

KIT := $(FLOW_HOME)/platforms/asap7
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

FLOW_COMMON := flow/common.tcl flow/config.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef
LIB_SOURCES := $(filter-out %_250407.lib.gz,$(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*)))) \
  $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib

# A stage's stamp holds the hash of its inputs and settings, and changes only when they do.
define stamp
@mkdir -p $(STAMPS) $(LOGS)
@new=$@.$$$$; { echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# Run a stage with its log in the build folder, and show the log's end on a failure.
define run
@echo "$(1): $(LOGS)/$(1).log"
@/usr/bin/time -f "$(1): %e s, %M kB" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 || \
  { tail -n 40 $(LOGS)/$(1).log; exit 1; }
@cat $(LOGS)/$(1).time
endef

.PHONY: all libs synth synth-hier floorplan scan pdn place picture early check-floorplan ci clean FORCE
all: place picture

# Automotive Liberty copies
# Later stages hash the copies' manifest, so an edit of the script that leaves the copies alone redoes nothing.
libs: $(LIB_DIR)/copied
$(STAMPS)/libs: scripts/automotive/liberty_slew.py $(LIB_SOURCES) FORCE
	$(call stamp,$^,90)
$(LIB_DIR)/copied: $(STAMPS)/libs
	$(call run,libs,python3 scripts/automotive/liberty_slew.py --max-transition-ps 90 --out $(LIB_DIR) $(LIB_SOURCES))
	@cd $(LIB_DIR) && sha256sum *.lib > manifest.new && { cmp -s manifest.new manifest && rm manifest.new || mv manifest.new manifest; }
	@touch $@
$(LIB_DIR)/manifest: $(LIB_DIR)/copied
	@test -f $@

# Synthesis
synth: $(BUILD)/1_synth.v
$(STAMPS)/synth: flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES) $(LIB_DIR)/manifest FORCE
	$(call stamp,$^,$(CLOCK_PS) $(RTL_FILES))
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,synth,yosys -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(BUILD)/reports/synth_stat.txt | tail -n 2

synth-hier: $(BUILD)/1_synth_hier.v
$(STAMPS)/synth_hier: flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES) $(LIB_DIR)/manifest FORCE
	$(call stamp,$^,$(CLOCK_PS) $(RTL_FILES))
$(BUILD)/1_synth_hier.v: $(STAMPS)/synth_hier
	$(call run,synth_hier,env HIER=1 yosys -c flow/synth.tcl)

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(STAMPS)/floorplan: flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LEFS) $(BUILD)/1_synth.v FORCE
	$(call stamp,$^,)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

scan: $(BUILD)/3_scan.odb
$(STAMPS)/scan: flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$^,)
$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl)

pdn: $(BUILD)/4_pdn.odb
$(STAMPS)/pdn: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/3_scan.odb FORCE
	$(call stamp,$^,)
$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
place: $(BUILD)/5_place.odb
$(STAMPS)/place: flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$^,quick=$(QUICK))
$(BUILD)/5_place.odb: $(STAMPS)/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt

# The clock tree stage comes next, with the automotive rule that holds trunk nets to M6 and M7
# (scripts/automotive).

picture: $(BUILD)/reports/place.png
$(BUILD)/reports/place.png: $(BUILD)/5_place.odb flow/picture.tcl flow/picture.py
	$(call run,def,$(OPENROAD) flow/picture.tcl)
	$(call run,picture,python3 flow/picture.py --def $(BUILD)/5_place.def --png $@ $(addprefix --lef ,$(LEFS)))

# Checks
early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# CI stops at global placement. The bench, the flow and the checks on its database each count once, and checks
# on a database that the flow could not make count as failed without running.
ci:
	@passed=0; failed=0; \
	if signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: FAILED signoff lock,design,bench,coverage,mutants"; fi; \
	if $(MAKE) QUICK=1 place; then \
	  passed=$$((passed + 1)); \
	  for check in early check-floorplan; do \
	    if $(MAKE) QUICK=1 $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: FAILED $$check"; fi; \
	  done; \
	else failed=$$((failed + 3)); echo "ci: FAILED the flow to global placement"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
