# ----------------------------------------------------------------
# handoff.mk: hand-off views, lane report and east pin order
# ----------------------------------------------------------------
# Included after flow.mk, whose FLOW_BUILD, OPENROAD and timed it uses
HANDOFF_ODB     ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_DIR     ?= handoff
HANDOFF_RUN     ?= unlabelled
LAYOUT_RUN      ?= unlabelled
SIGNOFF_REPORT  ?= build/signoff/tully_tlp/report.json
SIGNOFF_RUN     ?= unlabelled

VIEWS           := $(FLOW_BUILD)/views
HANDOFF_REPORTS := $(FLOW_BUILD)/reports
VIEW_MODELS     := $(foreach mode,func shift,$(foreach corner,ss tt ff,tully_tlp_$(mode)_$(corner)))
HANDOFF_FILES   := tully_tlp.lef $(VIEW_MODELS:=.lib) func.sdc shift.sdc tully_tlp.sha256

.PHONY: views lane-report pin-order integration-figures

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

$(VIEWS)/tully_tlp.spef $(VIEWS)/tully_tlp.v $(VIEWS)/tully_tlp.lef &: $(HANDOFF_ODB) $(FLOW_DIR)/views.tcl
	$(call timed,7_views_layout,env VIEW_STEP=layout VIEW_ODB=$(HANDOFF_ODB) $(OPENROAD) $(FLOW_DIR)/views.tcl)

# One session for each mode and corner, named tully_tlp_MODE_CORNER
$(VIEWS)/tully_tlp_%.lib: $(VIEWS)/tully_tlp.spef $(FLOW_DIR)/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timed,7_model_$*,env VIEW_STEP=model VIEW_ODB=$(HANDOFF_ODB) \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS)/%.sdc: constraints/%.sdc scripts/handoff_sdc.py $(foreach corner,ss tt ff,$(VIEWS)/tully_tlp_%_$(corner).lib)
	python3 scripts/handoff_sdc.py --sdc $< --out $@ \
	  --means $(foreach corner,ss tt ff,$(VIEWS)/tully_tlp_$*_$(corner).mean)

$(VIEWS)/tully_tlp.sha256: $(VIEWS)/tully_tlp.v $(VIEWS)/tully_tlp.spef $(FLOW_BUILD)/6_final.gds scripts/view_digest.py
	python3 scripts/view_digest.py $(VIEWS)/tully_tlp.v $(VIEWS)/tully_tlp.spef $(FLOW_BUILD)/6_final.gds > $@

$(HANDOFF_DIR)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The sign-off check of rebuilt views compares these with handoff/
.SECONDARY: $(addprefix $(VIEWS)/,$(HANDOFF_FILES))

# ----------------------------------------------------------------
# Lane report
# ----------------------------------------------------------------
# One timing session for each corner. The kit has one set of extraction
# rules, so by default both corners read the views' SPEF.
LANE_SPEF_ss ?= $(VIEWS)/tully_tlp.spef
LANE_SPEF_ff ?= $(VIEWS)/tully_tlp.spef
LANE_PARTS   := $(HANDOFF_REPORTS)/lane_ss.txt $(HANDOFF_REPORTS)/lane_ff.txt

$(HANDOFF_REPORTS)/lane_%.txt: $(HANDOFF_ODB) $(LANE_SPEF_ss) $(LANE_SPEF_ff) $(FUNC_SDC) \
                               scripts/lane_report.tcl scripts/lane_timing.tcl
	$(call timed,8_lane_$*,env LANE_CORNER=$* LANE_ODB=$(HANDOFF_ODB) LANE_SPEF=$(LANE_SPEF_$*) \
	  LANE_PART=$@ $(OPENROAD) scripts/lane_report.tcl)

# Always judged again, so that a miss fails every time
lane-report: $(LANE_PARTS)
	python3 scripts/lane_report.py --run "$(HANDOFF_RUN)" --layout "$(LAYOUT_RUN)" --out doc/lane_report.rst $(LANE_PARTS)

# ----------------------------------------------------------------
# East pin order
# ----------------------------------------------------------------
$(HANDOFF_REPORTS)/pins.txt: $(HANDOFF_ODB) scripts/pin_order.tcl
	$(call timed,8_pins,env PIN_ODB=$(HANDOFF_ODB) PIN_LIST=$@ $(OPENROAD) scripts/pin_order.tcl)

pin-order: $(HANDOFF_REPORTS)/pins.txt
	python3 scripts/pin_order.py --run "$(HANDOFF_RUN)" --layout "$(LAYOUT_RUN)" \
	  --database $(HANDOFF_ODB) --interface doc/interface.rst \
	  --csv doc/east_pin_order.csv --out doc/east_pin_order.rst $<

# ----------------------------------------------------------------
# Figures of the integration notes
# ----------------------------------------------------------------
# The mean clock arrivals come from the timing models
MODEL_MEANS := $(foreach model,tully_tlp_func tully_tlp_shift,$(foreach corner,ss tt ff,$(VIEWS)/$(model)_$(corner).mean))

integration-figures: $(LANE_PARTS) $(HANDOFF_REPORTS)/pins.txt $(VIEWS)/tully_tlp.lef $(addprefix $(VIEWS)/,$(VIEW_MODELS:=.lib))
	python3 scripts/integration_figures.py --run "$(HANDOFF_RUN)" --layout "$(LAYOUT_RUN)" \
	  --signoff $(SIGNOFF_REPORT) --signoff-run "$(SIGNOFF_RUN)" \
	  --chains $(HANDOFF_REPORTS)/scan_chains.txt --pins $(HANDOFF_REPORTS)/pins.txt \
	  --lef $(VIEWS)/tully_tlp.lef --means $(MODEL_MEANS) \
	  --out doc/integration_figures.rst $(LANE_PARTS)
