# ----------------------------------------------------------------
# flow.mk: synthesis, floorplan, grid and placement targets
# ----------------------------------------------------------------
FLOW_DIR        := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD      ?= build/tully_tlp
DESIGN_JSON     ?= design.json
FUNC_SDC        ?= constraints/func.sdc
SHIFT_SDC       ?= constraints/shift.sdc
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
THREADS         ?= 8
CLOCK_PERIOD_PS ?= 1000
PLACE_DENSITY   ?= 0.60
SIGNOFF_CONFIG  ?= signoff/tully_tlp.toml

export FLOW_BUILD DESIGN_JSON FUNC_SDC SHIFT_SDC PLATFORM_DIR THREADS
export CLOCK_PERIOD_PS PLACE_DENSITY

# Yosys's ABC hangs on a long TMPDIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL      := $(wildcard rtl/*.sv)
LOGS     := $(FLOW_BUILD)/logs

# Each stage writes its log, and its run time to logs/times.txt
define timed
	@mkdir -p $(LOGS) $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: synth floorplan pdn place early

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/3_pdn.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/place_timing.txt

$(FLOW_BUILD)/1_synth.v: $(FLOW_DIR)/synth.tcl $(DESIGN_JSON) $(RTL)
	$(call timed,1_synth,yosys -q -c $(FLOW_DIR)/synth.tcl -l $(LOGS)/1_synth.yosys.log)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)
	$(call timed,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call timed,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb $(FLOW_DIR)/place.tcl $(FUNC_SDC)
	$(call timed,4_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_BUILD)/4_place.odb $(FLOW_DIR)/report.tcl
	$(call timed,4_report,$(OPENROAD) $(FLOW_DIR)/report.tcl)
	$(call timed,4_image,klayout -zz -r $(FLOW_DIR)/image.py)

# Constraints and taps in every mode and corner, before routing
early: $(FLOW_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.odb
