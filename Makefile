# ----------------------------------------------------------------
# Makefile: build, test and sign-off targets of tully_tlp
# ----------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := tully_tlp
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

.PHONY: all ci ci-bench ci-check ci-early global bench mutants model check picture signoff clean

all: place

include flow/flow.mk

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

$(GLOBAL_ODB): $(FLOW_BUILD)/3_pdn.odb $(FLOW_DIR)/place.tcl $(FUNC_SDC)
	$(call timed,4_global,env PLACE_STOP=global $(OPENROAD) $(FLOW_DIR)/place.tcl)

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

ci: ci-bench ci-check ci-early

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci-bench

ci-check: $(GLOBAL_ODB)
	PLACED_ODB=$(GLOBAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

ci-early: $(GLOBAL_ODB)
	signoff run $(CONFIG) --early $(GLOBAL_ODB) --out build/signoff/ci-early

check: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Placement picture coloured by unit, as committed under runs/
picture: $(FLOW_BUILD)/4_place.odb
	PICTURE_ODB=$(FLOW_BUILD)/4_place.odb PICTURE_BOXES=$(FLOW_BUILD)/reports/cells.txt $(OPENROAD) scripts/dump_cells.tcl
	python3 scripts/layout_picture.py $(FLOW_BUILD)/reports/cells.txt $(FLOW_BUILD)/reports/placement.png 600

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf build/$(DESIGN) build/signoff
