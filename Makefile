# dptun_rx build, tests and sign-off

SHELL  := /bin/bash
CONFIG := signoff/dptun_rx.toml
JOBS   ?= 8

export TMPDIR := /tmp

.PHONY: all test model unit xcheck early clean

all: place

# checks that CI runs on every landing
test:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/test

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

clean:
	rm -rf build/*
