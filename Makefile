# ----------------------------------------------------------------
# Makefile: build, test and sign-off targets of tully_tlp
# ----------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := tully_tlp
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

.PHONY: all ci ci-bench ci-check ci-early ci-scan ci-xcheck global bench mutants model check picture grid-share reports report-design scan-sim xcheck signoff clean

all: place

include flow/flow.mk
include flow/handoff.mk

# ----------------------------------------------------------------
# Function
# ----------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	$(MAKE) -C model

# ----------------------------------------------------------------
# Global placement, for continuous integration
# ----------------------------------------------------------------

GLOBAL_ODB := $(FLOW_BUILD)/4_global.odb

global: $(GLOBAL_ODB)

$(GLOBAL_ODB): $(FLOW_BUILD)/3_pdn.odb $(STAMPS)/place.md5
	$(call timed,4_global,env PLACE_STOP=global $(OPENROAD) $(FLOW_DIR)/place.tcl)

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

ci: ci-bench ci-check ci-early ci-scan ci-xcheck

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench

ci-check: $(GLOBAL_ODB)
	PLACED_ODB=$(GLOBAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

ci-early: $(GLOBAL_ODB)
	signoff run $(CONFIG) --early $(GLOBAL_ODB) --out build/signoff/ci-early

ci-scan: $(GLOBAL_ODB)
	$(MAKE) scan-sim SCAN_ODB=$(GLOBAL_ODB)

ci-xcheck: $(FLOW_BUILD)/1_synth.v
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_BUILD)/1_synth.v

check: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Layout picture coloured by unit, as committed under runs/; PICTURE_ODB
# names a later stage
PICTURE_ODB ?= $(FLOW_BUILD)/4_place.odb
picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(FLOW_BUILD)/reports/cells.txt $(OPENROAD) scripts/dump_cells.tcl
	python3 scripts/layout_picture.py $(FLOW_BUILD)/reports/cells.txt $(FLOW_BUILD)/reports/placement.png 600

# Static drop of the grid by layer group, a diagnosis beside the sign-off
# run's figure; GRID_MACRO_EXTRA_MW adds power to each SRAM
GRID_ODB ?= $(FLOW_BUILD)/5_grt.odb
grid-share: $(GRID_ODB)
	@mkdir -p $(FLOW_BUILD)/reports
	GRID_ODB=$< GRID_REPORT=$(FLOW_BUILD)/reports/grid_share.txt $(OPENROAD) scripts/grid_share.tcl
	cat $(FLOW_BUILD)/reports/grid_share.txt

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# The project's own checks of what sign-off does not measure. Each
# writes its report under reports/ and fails on a miss.
REPORTS := $(FLOW_BUILD)/reports

# Each corner in a session of its own; REPORT_ODB names an earlier stage
REPORT_ODB     ?= $(FLOW_BUILD)/6_final.odb
CLOCK_REPORTS  := report-clock-ss report-clock-ff
SCAN_CLOCK_REPORTS := report-scan-clock-ss report-scan-clock-ff

.PHONY: $(CLOCK_REPORTS) $(SCAN_CLOCK_REPORTS)

reports: $(CLOCK_REPORTS) $(SCAN_CLOCK_REPORTS) report-design

$(CLOCK_REPORTS): report-clock-%: $(REPORT_ODB)
	@mkdir -p $(REPORTS)
	CLOCK_ODB=$< CLOCK_CORNER=$* CLOCK_REPORT=$(REPORTS)/clock_$*.txt $(OPENROAD) scripts/clock_report.tcl

# scan_ck arrival in shift, by domain, and the test nets' slews
$(SCAN_CLOCK_REPORTS): report-scan-clock-%: $(REPORT_ODB)
	@mkdir -p $(REPORTS)
	CLOCK_ODB=$< CLOCK_CORNER=$* CLOCK_REPORT=$(REPORTS)/scan_clock_$*.txt $(OPENROAD) scripts/scan_clock_report.tcl

report-design: $(REPORT_ODB)
	@mkdir -p $(REPORTS)
	DESIGN_ODB=$< DESIGN_REPORT=$(REPORTS)/design.txt $(OPENROAD) scripts/design_report.tcl

# Scan shift through every chain, and the four-state reset check. Both
# run in Icarus on a gate-level netlist; CI gives them the placed database
# and the synthesized netlist.
SCAN_ODB       ?= $(FLOW_BUILD)/6_final.odb
XCHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v

scan-sim: $(SCAN_ODB)
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(REPORTS)/scan_chains.txt

xcheck: $(XCHECK_NETLIST)
	python3 scripts/xcheck.py --netlist $(XCHECK_NETLIST)

# Everything from a clean checkout to GDS, the hand-off views, then the
# sign-off command, which compares the views with handoff/, and the
# project's own checks. A miss of one does not stop the others.
# SIGNOFF_FLAGS passes options such as --record or -j to the command
SIGNOFF_FLAGS ?=

signoff: $(FLOW_BUILD)/6_final.gds
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k reports scan-sim xcheck lane-report pin-order || status=1; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff
