# dptun_rx build, tests and sign-off

SHELL  := /bin/bash
CONFIG := signoff/dptun_rx.toml
JOBS   ?= 8

export TMPDIR := /tmp

.PHONY: all test model unit xcheck early signoff clean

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

clean:
	rm -rf build/*
