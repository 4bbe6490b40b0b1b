# Hand-off views of the final layout

VIEWS := $(BUILD)/views
VIEW_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEW_LAYOUT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
VIEW_SPEF := $(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN)_FF.spef
VIEW_MODELS := $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SDC := $(foreach mode,func shift capture,$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_SDC)
VIEW_CHECKS := flow/views_read.tcl flow/views_check_macro.tcl flow/views_check_pg.tcl flow/views_check_sta.tcl \
  flow/views_check_gds.py
PHANTOMS := fakeram_256x64 fakeram7_64x256
VIEW_STA := sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: views views-check trunk-report
views: $(VIEW_FILES) views-check

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_LAYOUT) &: $(BUILD)/final.odb flow/views_layout.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run,views_layout,env VIEWS=$(VIEWS) $(OPENROAD) flow/views_layout.tcl)

# Parasitics that sign-off timed
# Without sign-off's files, its parasitics check extracts them into the views folder. They count only if it
# extracted this very database, because the configuration names its own, and sign-off's own files count only when its
# copy of the layout is this database. A file is replaced only when it changed.
$(VIEW_SPEF) &: FORCE
	@mkdir -p $(VIEWS) $(LOGS)
	@from=$(VIEW_PARASITICS); \
	if [ ! -f $$from/SS.spef ] || [ ! -f $$from/FF.spef ] || ! cmp -s $$from/../layout/final.odb $(BUILD)/final.odb; then \
	  echo "views_parasitics: $(LOGS)/views_parasitics.log"; \
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(VIEWS)/signoff \
	    > $(LOGS)/views_parasitics.log 2>&1 || { tail -n 20 $(LOGS)/views_parasitics.log; exit 1; }; \
	  cmp -s $(VIEWS)/signoff/layout/final.odb $(BUILD)/final.odb || \
	    { echo "views: sign-off extracted another database than $(BUILD)/final.odb"; exit 1; }; \
	  from=$(VIEWS)/signoff/parasitics; \
	fi; \
	for corner in SS FF; do \
	  cmp -s $$from/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef || \
	    cp $$from/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef || exit 1; \
	done

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/views_model.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LIB_DIR)/manifest $(VIEW_SPEF)
	@mkdir -p $(LOGS)
	$(call run,views_model_$*,env VIEWS=$(VIEWS) CORNER=$* $(OPENROAD) flow/views_model.tcl)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final.odb flow/views_sdc.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LIB_DIR)/manifest $(VIEW_SPEF)
	@mkdir -p $(LOGS)
	$(call run,views_sdc_$*,env VIEWS=$(VIEWS) MODE=$* $(OPENROAD) flow/views_sdc.tcl)

# Read-back
# Every view is read back by the tool that integration uses, and a warning from reading it fails the target.
# Only cells without a view of that kind are let through (fillers and taps have no Liberty, SRAMs no supply pins in it).
# The summary is written only when all reads pass.
views-check: $(VIEWS)/readback.txt
$(VIEWS)/readback.txt: $(VIEW_FILES) $(VIEW_CHECKS) $(FLOW_COMMON)
	@rm -f $@
	$(call run,views_check_macro,env VIEWS=$(VIEWS) $(OPENROAD) flow/views_check_macro.tcl)
	$(call run,views_check_pg,env VIEWS=$(VIEWS) $(OPENROAD) flow/views_check_pg.tcl)
	$(call run,views_check_func,env VIEWS=$(VIEWS) MODE=func $(VIEW_STA) flow/views_check_sta.tcl)
	$(call run,views_check_shift,env VIEWS=$(VIEWS) MODE=shift $(VIEW_STA) flow/views_check_sta.tcl)
	$(call run,views_check_capture,env VIEWS=$(VIEWS) MODE=capture $(VIEW_STA) flow/views_check_sta.tcl)
	$(call run,views_check_gds,$(PYTHON_EXE) flow/views_check_gds.py --gds $(VIEWS)/$(DESIGN).gds \
	  --def $(BUILD)/final.def --top $(DESIGN) --count 14 --list $(VIEWS)/phantoms.txt \
	  $(addprefix --phantom ,$(PHANTOMS)) $(foreach master,$(PHANTOMS),--lef $(KIT)/lef/$(master).lef))
	@grep -h "^readback" $(foreach name,macro pg func shift capture gds,$(LOGS)/views_check_$(name).log) > $@.new
	@mv $@.new $@
	@cat $@

# Clock trunk by layer
# The report is a view like the others, so the target fails only when no report was written. Whether the trunk
# keeps to M6 and M7 is judged by the own check trunk_layers.
trunk-report: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	@rm -f $(VIEWS)/trunk_layers.txt
	-env ODB=$(BUILD)/final.odb REPORT=$(VIEWS)/trunk_layers.txt $(OPENROAD) scripts/targets/trunk_layers.tcl
	@grep -q "^M7 " $(VIEWS)/trunk_layers.txt
