# dptun_rx build, tests and sign-off

SHELL  := /bin/bash
CONFIG := signoff/dptun_rx.toml
JOBS   ?= 8
# The sign-off record is made at 8 OpenROAD threads, and another count can
# give another database.
FLOW_THREADS := 8

export TMPDIR := /tmp

.PHONY: all test model unit xcheck early signoff clean

all: place

# checks that CI runs on every landing, for release 1.0 and for the 1.1 ECO
test:
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test || status=1; \
	$(MAKE) eco-test || status=1; \
	exit $$status

# reorder protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# unit testbenches
unit:
	bash scripts/unit.sh

# four-state simulation after reset
xcheck:
	bash scripts/xcheck.sh

include flow/flow.mk
include eco/ahb_error/eco.mk

# CI stops after global placement and scan stitching, and judges that database
CI_DB := $(FLOW_BUILD)/3_1_scan.odb

.PHONY: ci-place check-floorplan check-slvt

ci-place: $(CI_DB)

early: $(CI_DB)
	signoff run $(CONFIG) -j $(JOBS) --early $(CI_DB) --out build/signoff/early

check-floorplan: $(CI_DB)
	CHECK_DB=$(CI_DB) openroad -no_init -exit scripts/check_floorplan.tcl

check-slvt: $(CI_DB)
	CHECK_DB=$(CI_DB) openroad -no_init -exit scripts/check_slvt.tcl

# release 1.1 views, from the ECO database
.PHONY: handoff
handoff: eco-handoff

# Every stage of 1.0 and of the ECO from a clean checkout, then both
# sign-offs and both sets of own checks. Each runs even when an earlier one
# fails, and make fails at the end.
signoff: final handoff-1.0 eco-final handoff
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/dptun_rx || status=1; \
	bash scripts/own_checks.sh $(FLOW_BUILD) || status=1; \
	signoff run $(ECO_CONFIG) -j $(JOBS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	bash scripts/own_checks.sh $(ECO_BUILD) $(ECO_SRC)/rtl || status=1; \
	exit $$status

# layout picture for the README
layout-png: $(FLOW_BUILD)/6_final.odb
	CHECK_DB=$(FLOW_BUILD)/6_final.odb LAYOUT_TSV=$(FLOW_BUILD)/layout.tsv openroad -no_init -threads 1 -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(FLOW_BUILD)/layout.tsv runs/layout.png 600

clean:
	rm -rf build/*
