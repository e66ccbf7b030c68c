# ----------------------------------------------------------------
# flow.mk: flow stages from synthesis to GDS
# ----------------------------------------------------------------
FLOW_DIR        := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD      ?= build/tully_tlp
DESIGN_JSON     ?= design.json
FUNC_SDC        ?= constraints/func.sdc
SHIFT_SDC       ?= constraints/shift.sdc
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
THREADS         ?= 8
# Detailed routing takes most of the run. At 14 threads it reached 49 GB
# and was stopped by the kernel on a 47 GB machine (run R6)
ROUTE_THREADS   ?= 10
# The ECO stage's route of every net runs alone on the machine. It peaked
# at 25.0 GB at 10 threads (run E15), and the router's memory follows the
# design more than the thread count (run R6: the first pass grew alike at
# 14 and 10 threads).
ECO_ROUTE_THREADS ?= 14
# Last pass of the ECO stage's route, counted from 0. Routes of every
# net have ended in 8 passes (runs E10, E15), and in run R26 four M3
# spacing violations stayed from pass 22 to pass 52 while the router's
# stubborn-tile passes grew to over half an hour each. The violations
# left after pass 24 lie beside supply via stacks, which the next step
# removes (flow/eco_vias.tcl).
ECO_ROUTE_END_ITER ?= 24
# Last pass of the detailed route, counted from 0. The ECO stage routes
# every signal net again from its guide, so this route serves only the
# extraction that the ECO repair reads. Its first pass puts in every
# wire, and the seven passes that cleared its violations took about 80 of its
# 145 minutes in run R25. FINAL_INPUT=6_route needs the full route
# (ROUTE_END_ITER=64).
ROUTE_END_ITER  ?= 0
# Database that the final stage fills: 6_eco_swap, the ECO stage's
# repair of the detailed route, 6_eco_fix with the last slew and hold
# repair after it, or 6_route without either
FINAL_INPUT     ?= 6_eco_swap
CLOCK_PERIOD_PS ?= 1000
PLACE_DENSITY   ?= 0.60
SIGNOFF_CONFIG  ?= signoff/tully_tlp.toml

export FLOW_BUILD DESIGN_JSON FUNC_SDC SHIFT_SDC PLATFORM_DIR THREADS FINAL_INPUT
export CLOCK_PERIOD_PS PLACE_DENSITY

# Yosys's ABC hangs on a long TMPDIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL      := $(wildcard rtl/*.sv)
LOGS     := $(FLOW_BUILD)/logs

# Each stage writes its log, and its run time and peak resident memory
# (GNU time's maximum resident set, in GB) to logs/times.txt
define timed
	@mkdir -p $(LOGS) $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports
	@start=$$(date +%s); /usr/bin/time -f %M -o $(LOGS)/$(1).rss $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s $$(awk '/^[0-9]+$$/ {printf "%.1f", $$1 / 1048576}' $(LOGS)/$(1).rss) GB" | tee -a $(LOGS)/times.txt
endef

# A stage reruns when the content of its own inputs changes, not their
# dates. Each stage depends on a stamp that holds its inputs' checksums and
# is rewritten only when they change.
STAMPS := $(FLOW_BUILD)/stamps

define stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); $(if $(3),echo '$(3)';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis reads only the source list of the design file, so the bench's
# entries there do not rebuild the layout
SYNTH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

$(eval $(call stamp,synth,$(FLOW_DIR)/synth.tcl $(RTL),files=$(SYNTH_FILES)))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,pdn,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/setup.tcl))
$(eval $(call stamp,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/buffer_trees.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,report,$(FLOW_DIR)/report.tcl $(FLOW_DIR)/image.py $(FLOW_DIR)/setup.tcl))
$(eval $(call stamp,tree,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_taps.tcl $(FLOW_DIR)/buffer_trees.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,cts,$(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,hold,$(FLOW_DIR)/hold.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call stamp,grt,$(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,route,$(FLOW_DIR)/detailed_route.tcl $(FLOW_DIR)/trunk_sizing.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC),ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_THREADS=$(ROUTE_THREADS)))
$(eval $(call stamp,eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call stamp,eco_route,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC),ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER)))
$(eval $(call stamp,eco_vias,$(FLOW_DIR)/eco_vias.tcl $(FLOW_DIR)/setup.tcl))
$(eval $(call stamp,eco_swap,$(FLOW_DIR)/eco_swap.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)))
$(eval $(call stamp,eco_fix,$(FLOW_DIR)/eco_fix.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC) $(SHIFT_SDC),ROUTE_THREADS=$(ROUTE_THREADS)))
$(eval $(call stamp,final,$(FLOW_DIR)/final.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/setup.tcl,FINAL_INPUT=$(FINAL_INPUT)))

.PHONY: synth floorplan pdn place cts grt route eco eco-fix final gds early FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/3_pdn.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/place_timing.txt
cts: $(FLOW_BUILD)/5_hold.odb
grt: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco_swap.odb
eco-fix: $(FLOW_BUILD)/6_eco_fix.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.md5
	$(call timed,1_synth,yosys -q -c $(FLOW_DIR)/synth.tcl -l $(LOGS)/1_synth.yosys.log)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(STAMPS)/floorplan.md5
	$(call timed,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/pdn.md5
	$(call timed,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb $(STAMPS)/place.md5
	$(call timed,4_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_BUILD)/4_place.odb $(STAMPS)/report.md5
	$(call timed,4_report,$(OPENROAD) $(FLOW_DIR)/report.tcl)
	$(call timed,4_image,klayout -zz -r $(FLOW_DIR)/image.py)

# Constraints and taps in every mode and corner, before routing
early: $(FLOW_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/5_tree.odb: $(FLOW_BUILD)/4_place.odb $(STAMPS)/tree.md5
	$(call timed,5_tree,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_tree.odb $(STAMPS)/cts.md5
	$(call timed,5_cts,$(OPENROAD) $(FLOW_DIR)/cts_repair.tcl)

$(FLOW_BUILD)/5_hold_func.odb: $(FLOW_BUILD)/5_cts.odb $(STAMPS)/hold.md5
	$(call timed,5_hold_func,env HOLD_MODE=func $(OPENROAD) $(FLOW_DIR)/hold.tcl)

$(FLOW_BUILD)/5_hold.odb: $(FLOW_BUILD)/5_hold_func.odb
	$(call timed,5_hold,env HOLD_MODE=shift $(OPENROAD) $(FLOW_DIR)/hold.tcl)

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/5_hold.odb $(STAMPS)/grt.md5
	$(call timed,5_grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/5_grt.odb $(STAMPS)/route.md5
	$(call timed,6_route,env THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(FLOW_DIR)/detailed_route.tcl)

# Timing repair on the routed database, one step a session: hold at FF,
# the scan clock legs, hold in shift, setup at SS, hold in both modes
# again, then a route of every signal net from its guide, threshold swaps
# on the routed result, and delay buffers for the hold misses that are
# left.
ECO_OPENROAD := openroad -no_init -no_splash -exit

$(FLOW_BUILD)/6_eco_hold_func.odb: $(FLOW_BUILD)/6_route.odb $(STAMPS)/eco.md5
	$(call timed,6_eco_hold_func,env ECO_STEP=hold_func $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco_legs.odb: $(FLOW_BUILD)/6_eco_hold_func.odb
	$(call timed,6_eco_legs,env ECO_STEP=legs $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco_hold_shift.odb: $(FLOW_BUILD)/6_eco_legs.odb
	$(call timed,6_eco_hold_shift,env ECO_STEP=hold_shift $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco_setup.odb: $(FLOW_BUILD)/6_eco_hold_shift.odb
	$(call timed,6_eco_setup,env ECO_STEP=setup $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco_late_func.odb: $(FLOW_BUILD)/6_eco_setup.odb
	$(call timed,6_eco_late_func,env ECO_STEP=late_func $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco_late_shift.odb: $(FLOW_BUILD)/6_eco_late_func.odb
	$(call timed,6_eco_late_shift,env ECO_STEP=late_shift $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco_late_shift.odb $(STAMPS)/eco_route.md5
	$(call timed,6_eco,env THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
	  $(ECO_OPENROAD) -threads $(ECO_ROUTE_THREADS) $(FLOW_DIR)/eco_route.tcl)

# Supply via stacks removed where the route left a violation beside one
$(FLOW_BUILD)/6_eco_vias.odb: $(FLOW_BUILD)/6_eco.odb $(STAMPS)/eco_vias.md5
	$(call timed,6_eco_vias,$(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco_vias.tcl)

# Threshold swaps on the routed database, which keep every wire
$(FLOW_BUILD)/6_eco_swap.odb: $(FLOW_BUILD)/6_eco_vias.odb $(STAMPS)/eco_swap.md5
	$(call timed,6_eco_swap,$(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco_swap.tcl)

# Slew at SS and delay buffers for the hold misses that the route left,
# at FF in each mode, then a route of the changed nets alone
$(FLOW_BUILD)/6_eco_fix_slew.odb: $(FLOW_BUILD)/6_eco_swap.odb $(STAMPS)/eco_fix.md5
	$(call timed,6_eco_fix_slew,env ECO_STEP=slew $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco_fix.tcl)

$(FLOW_BUILD)/6_eco_fix_func.odb: $(FLOW_BUILD)/6_eco_fix_slew.odb
	$(call timed,6_eco_fix_func,env ECO_STEP=func $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco_fix.tcl)

$(FLOW_BUILD)/6_eco_fix_shift.odb: $(FLOW_BUILD)/6_eco_fix_func.odb
	$(call timed,6_eco_fix_shift,env ECO_STEP=shift $(ECO_OPENROAD) -threads $(THREADS) $(FLOW_DIR)/eco_fix.tcl)

# The route step exits with status 3 when the router stops on a pin
# without an access point, having listed that pin's net, and runs again
ECO_REROUTE_FILE := $(FLOW_BUILD)/objects/6_eco_fix_reroute.txt

$(FLOW_BUILD)/6_eco_fix.odb: $(FLOW_BUILD)/6_eco_fix_shift.odb
	@rm -f $(ECO_REROUTE_FILE)
	$(call timed,6_eco_fix,sh -c 'for attempt in 1 2 3 4 5 6; do \
	  env ECO_STEP=route ECO_REROUTE_FILE=$(ECO_REROUTE_FILE) THREADS=$(ROUTE_THREADS) \
	    $(ECO_OPENROAD) -threads $(ROUTE_THREADS) $(FLOW_DIR)/eco_fix.tcl; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; done; exit 1')

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_INPUT).odb $(STAMPS)/final.md5
	$(call timed,6_final,$(OPENROAD) $(FLOW_DIR)/final.tcl)

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------
# KLayout streams the DEF with the cell layouts. The SRAM abstracts have
# no layout in the kit, so their cells stay empty.
KLAYOUT_LYT := $(FLOW_BUILD)/objects/klayout.lyt
CELL_GDS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x128 fakeram7_2048x39 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KLAYOUT_LYT) \
	  --lef-files $(CELL_LEFS) --reference-dir $(FLOW_BUILD)/objects
	$(call timed,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tully_tlp \
	  -rd in_def=$(FLOW_BUILD)/objects/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
