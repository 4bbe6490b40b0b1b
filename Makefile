# Build of dmvd

DESIGN ?= dmvd
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 8
QUICK ?= 0
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_ARGS ?=
PYTHON_EXE ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS QUICK
export LIB_DIR := $(BUILD)/lib
export SDC := constraints/func.sdc
export RTL_FILES := $(shell python3 scripts/design_json.py $(DESIGN_JSON) files)
export CLOCK_PS := $(shell python3 scripts/design_json.py $(DESIGN_JSON) period_ps)

KIT := $(FLOW_HOME)/platforms/asap7
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
# Address-space randomization is turned off, so that a step that orders its work by object address repeats.
OPENROAD := setarch -R openroad -no_init -no_splash -threads $(THREADS) -exit

FLOW_COMMON := flow/common.tcl flow/config.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef
LIB_SOURCES := $(filter-out %_250407.lib.gz,$(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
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

.PHONY: all libs synth synth-hier floorplan scan pdn place cts groute congestion route eco trunk final gds picture early check-floorplan scan-test signoff ci clean FORCE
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

# Placement, scan stitching and repair
place: $(BUILD)/5_place.odb
$(STAMPS)/global: flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$^,quick=$(QUICK))
$(BUILD)/5_1_global.odb: $(STAMPS)/global
	$(call run,global,$(OPENROAD) flow/place.tcl)

$(STAMPS)/stitch: flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/5_1_global.odb FORCE
	$(call stamp,$^,)
$(BUILD)/5_2_stitch.odb: $(STAMPS)/stitch
	$(call run,stitch,$(OPENROAD) flow/scan_stitch.tcl)
	@grep -E "^chain|stitched" $(LOGS)/stitch.log

$(STAMPS)/place: flow/resize.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/5_2_stitch.odb FORCE
	$(call stamp,$^,quick=$(QUICK))
$(BUILD)/5_place.odb: $(STAMPS)/place
	$(call run,place,$(OPENROAD) flow/resize.tcl)
	@cat $(BUILD)/reports/place_summary.txt

# Clock trees, routing and final views
CORNER_FLOW := $(FLOW_COMMON) flow/corners.tcl

cts: $(BUILD)/6_cts.odb
$(STAMPS)/cts: flow/cts.tcl $(CORNER_FLOW) $(CONSTRAINTS) $(BUILD)/5_place.odb FORCE
	$(call stamp,$^,)
$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_summary.txt

groute: $(BUILD)/7_groute.odb
$(STAMPS)/groute: flow/groute.tcl $(CORNER_FLOW) $(CONSTRAINTS) $(BUILD)/6_cts.odb FORCE
	$(call stamp,$^,)
$(BUILD)/7_groute.odb: $(STAMPS)/groute
	$(call run,groute,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD)/reports/groute_summary.txt

congestion: $(BUILD)/reports/congestion.png
$(BUILD)/reports/congestion.png: $(BUILD)/7_groute.odb flow/congestion.py
	$(call run,congestion,python3 flow/congestion.py --segments $(BUILD)/7_groute.segments \
	  --design $(BUILD)/7_groute.json --png $@ --table $(BUILD)/reports/congestion_layers.txt)

route: $(BUILD)/8_route.odb
$(STAMPS)/route: flow/route.tcl $(FLOW_COMMON) $(BUILD)/7_groute.odb FORCE
	$(call stamp,$^,)
$(BUILD)/8_route.odb: $(STAMPS)/route
	$(call run,route,$(OPENROAD) flow/route.tcl)
	@grep "router violations" $(LOGS)/route.log

eco: $(BUILD)/8_eco.odb
$(STAMPS)/eco: flow/eco.tcl flow/eco_swap.tcl flow/extract.tcl $(CORNER_FLOW) $(CONSTRAINTS) $(BUILD)/8_route.odb FORCE
	$(call stamp,$^,)
$(BUILD)/8_eco.odb: $(STAMPS)/eco
	$(call run,extract_route,env ODB=$(BUILD)/8_route.odb SPEF=$(BUILD)/8_route.spef $(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	$(call run,extract_eco,env ODB=$(BUILD)/8_eco.odb SPEF=$(BUILD)/8_eco.spef $(OPENROAD) flow/extract.tcl)
	$(call run,eco_swap,$(OPENROAD) flow/eco_swap.tcl)
	$(call run,eco_check,$(OPENROAD) flow/eco_check.tcl)
	@grep -E "repair:|router violations|routed again" $(LOGS)/eco.log
	@grep -E "^swap:" $(LOGS)/eco_swap.log
	@cat $(BUILD)/reports/eco_summary.txt

trunk: $(BUILD)/8_trunk.odb
$(STAMPS)/trunk: flow/trunk.tcl $(FLOW_COMMON) $(BUILD)/8_eco.odb FORCE
	$(call stamp,$^,)
$(BUILD)/8_trunk.odb: $(STAMPS)/trunk
	$(call run,trunk,$(OPENROAD) flow/trunk.tcl)
	@grep -E "^round" $(LOGS)/trunk.log

final: $(BUILD)/final.odb
$(STAMPS)/final: flow/finish.tcl $(FLOW_COMMON) $(BUILD)/8_trunk.odb FORCE
	$(call stamp,$^,)
$(BUILD)/final.odb: $(STAMPS)/final
	$(call run,final,$(OPENROAD) flow/finish.tcl)

GDS_FILES := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	$(call run,gds,python3 flow/stream.py --def $(BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  --top $(DESIGN) --out $@ $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  $(addprefix --phantom ,$(PHANTOMS)))

picture: $(BUILD)/reports/place.png $(BUILD)/reports/final.png
$(BUILD)/reports/final.png: $(BUILD)/final.odb flow/picture.py
	$(call run,final_picture,python3 flow/picture.py --def $(BUILD)/final.def --png $@ $(addprefix --lef ,$(LEFS)))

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
	if tests/reset_x/run.sh rtl; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: FAILED four-state reset test"; fi; \
	if tests/whitebox/run.sh; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: FAILED whitebox bench"; fi; \
	if $(MAKE) QUICK=1 place; then \
	  passed=$$((passed + 1)); \
	  for check in early check-floorplan scan-test; do \
	    if $(MAKE) QUICK=1 $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: FAILED $$check"; fi; \
	  done; \
	else failed=$$((failed + 4)); echo "ci: FAILED the flow to global placement"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

scan-test: $(BUILD)/5_place.odb
	tests/scan/run.sh $(BUILD)/5_stitch.v $(BUILD)/reports/scan_chains.tsv

include flow/views.mk

# Own checks on the final views
# They have no prerequisites, so they judge what is built and never start the flow. A missing file fails the check.
TARGETS := $(BUILD)/targets
OWN_TCL := openroad -no_init -no_splash -threads 4 -exit
SIGNOFF_OUT := build/signoff/$(DESIGN)

# Sign-off's files that the clock and constraint checks read
CLOCK_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CLOCK_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
SDC_TIMING ?= $(SIGNOFF_OUT)/timing

.PHONY: check-slvt check-outline check-clock-skew check-paths check-trunk check-sdc check-reset check-reset-netlist check-scan check-loop check-whitebox

check-slvt:
	env ODB=$(BUILD)/final.odb REPORT=$(TARGETS)/slvt_share.txt $(OWN_TCL) scripts/targets/slvt_share.tcl

check-outline:
	env ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(BUILD)/final.odb REPORT=$(TARGETS)/outline.txt \
	  $(OWN_TCL) scripts/targets/outline.tcl

check-clock-skew:
	python3 scripts/targets/clock_skew.py $(BUILD)/final.odb $(TARGETS)/clock_skew.txt \
	  --spef-ss $(CLOCK_SPEF_SS) --spef-ff $(CLOCK_SPEF_FF)

check-paths:
	python3 scripts/targets/worst_paths.py $(BUILD)/final.odb $(TARGETS)/worst_paths.txt \
	  --spef-ss $(CLOCK_SPEF_SS) --spef-ff $(CLOCK_SPEF_FF)

check-trunk:
	env ODB=$(BUILD)/final.odb REPORT=$(TARGETS)/trunk_layers.txt $(OWN_TCL) scripts/targets/trunk_layers.tcl

check-sdc:
	python3 scripts/targets/sdc_readback.py $(SDC_TIMING) $(TARGETS)/sdc_readback.txt

check-reset:
	tests/reset_x/run.sh rtl

check-reset-netlist:
	tests/reset_x/run.sh netlist $(BUILD)/final.v

check-scan:
	tests/scan/run.sh $(BUILD)/final.v $(BUILD)/reports/scan_chains.tsv

check-loop:
	tests/loop/run.sh

check-whitebox:
	tests/whitebox/run.sh

# Sign-off and the own checks, from a clean checkout to GDS
# Every check runs and counts once, with its log in $(TARGETS).
signoff: $(BUILD)/final.gds $(BUILD)/reports/congestion.png $(BUILD)/reports/final.png views trunk-report
	@mkdir -p $(TARGETS); passed=0; failed=0; \
	run() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(TARGETS)/$$name.log 2>&1; then passed=$$((passed + 1)); tail -n 1 $(TARGETS)/$$name.log; \
	  else failed=$$((failed + 1)); tail -n 5 $(TARGETS)/$$name.log; echo "signoff: FAILED $$name"; fi; }; \
	run signoff signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); \
	for check in slvt_share:check-slvt outline:check-outline clock_skew:check-clock-skew worst_paths:check-paths trunk_layers:check-trunk \
	  sdc_readback:check-sdc reset_rtl:check-reset reset_netlist:check-reset-netlist scan:check-scan loop:check-loop whitebox:check-whitebox; do \
	  run $${check%%:*} $(MAKE) --no-print-directory $${check#*:}; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
