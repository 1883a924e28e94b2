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

# checks that CI runs on every landing, for release 1.0 and for the 1.1, 1.2 and 1.3 ECOs
test:
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test || status=1; \
	$(MAKE) eco-test || status=1; \
	$(MAKE) gate-test || status=1; \
	$(MAKE) bist-test || status=1; \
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
include eco/sram_clock_gate/eco.mk
include eco/bist_start/eco.mk

# the 1.1 and 1.2 views go beside the 1.3 ones
ECO_HANDOFF := build/handoff_1_1
GATE_HANDOFF := build/handoff_1_2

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

# release 1.3 views, and the earlier ones under their own targets
.PHONY: handoff handoff-1.1 handoff-1.2
handoff: bist-handoff

handoff-1.1: eco-handoff

handoff-1.2: gate-handoff

# Every stage of 1.0.1 and the 1.1, 1.2 and 1.3 ECOs from a clean checkout,
# the four sign-offs and their own checks (scripts/make_signoff.sh): each
# finished release's hand-off runs beside the next ECO build, and the
# sign-offs, at SIGNOFF_JOBS threads, follow one another after the last ECO,
# never beside a route, for memory. Each step runs even when an earlier one
# fails, and make fails at the end. With no route beside them the sign-offs
# take 12 jobs: run U's 1.3 sign-off alone at 12 took 18.5 minutes, its
# sign-offs at 7 beside other steps 27 to 33.
SIGNOFF_JOBS ?= 12
SIGNOFF_STATUS := build/signoff/status

signoff:
	MAKE="$(MAKE)" SIGNOFF_STATUS=$(SIGNOFF_STATUS) bash scripts/make_signoff.sh

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

# Sign-off and own checks of one release, its verdict in the status folder:
# passed only with SIGNOFF PASS (an open item exits 0) and every own check.
# The first sign-off of a configuration with no rows in runs/signoff.csv
# records its figures (--record), to be committed; later ones compare. A
# recording sign-off that does not pass leaves the file as it was, since in
# run U a failed one wrote partial rows that the next one then compared.
define release_signoff
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; set -o pipefail; record=; \
	grep -q "^$$(basename $(1) .toml)," runs/signoff.csv || record=--record; \
	cp runs/signoff.csv $(2).csv.before; \
	signoff run $(1) -j $(SIGNOFF_JOBS) $$record --out $(2) 2>&1 | tee $(2).log || status=1; \
	tail -n 1 $(2).log | grep -q '^SIGNOFF PASS' || status=1; \
	if [ -n "$$record" ] && [ $$status -ne 0 ]; then cp $(2).csv.before runs/signoff.csv; fi; \
	bash scripts/own_checks.sh $(3) $(4) || status=1; \
	$(if $(6),$(6) || status=1;) \
	if [ $$status -eq 0 ]; then echo passed; else echo failed; fi > $(SIGNOFF_STATUS)/$(5)
endef

signoff-1.0:
	$(call release_signoff,$(CONFIG),build/signoff/dptun_rx,$(FLOW_BUILD),rtl,1.0)

signoff-1.1:
	$(call release_signoff,$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_BUILD),$(ECO_SRC)/rtl,1.1)

signoff-1.2:
	$(call release_signoff,$(GATE_CONFIG),$(GATE_SIGNOFF_OUT),$(GATE_BUILD),$(GATE_SRC)/rtl,1.2,$(GATE_ACTIVITY))

signoff-1.3:
	$(call release_signoff,$(BIST_CONFIG),$(BIST_SIGNOFF_OUT),$(BIST_BUILD),$(BIST_SRC)/rtl,1.3,$(BIST_ACTIVITY))

# layout picture for the README
layout-png: $(FLOW_BUILD)/6_final.odb
	CHECK_DB=$(FLOW_BUILD)/6_final.odb LAYOUT_TSV=$(FLOW_BUILD)/layout.tsv openroad -no_init -threads 1 -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(FLOW_BUILD)/layout.tsv runs/layout.png 600

clean:
	rm -rf build/*
