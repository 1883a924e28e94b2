# Implementation flow, synthesis to placement

SHELL := /bin/bash
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
export FLOW_BUILD FLOW_RTL
export TMPDIR ?= /tmp

FLOW_LIB := flow/setup.tcl flow/lib.tcl
FLOW_SDC := constraints/common.sdc constraints/flow.sdc
MODE_SDC := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc

.PHONY: synth floorplan global_place place cts route final flow_report flow_check FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_scan.odb
global_place: $(FLOW_BUILD)/3_1_gpl.odb
place: $(FLOW_BUILD)/3_3_place.odb flow_report flow_check

cts route final:
	@echo "flow: the $@ stage is not written yet; the flow ends at detailed placement"
	@exit 1

# A stage reruns only when the content of one of its inputs changes: each
# stamp holds a hash of the inputs and is rewritten only when that hash moves.
define stamp
$(FLOW_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(2)"; cat $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

define openroad_stage
$(call stamp,$(1),$(2))
$(FLOW_BUILD)/$(3).odb: $(FLOW_BUILD)/stamps/$(1).md5
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@set -o pipefail; /usr/bin/time -f "flow: $(1) took %e s" \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

# synthesis
$(eval $(call stamp,synth,$(FLOW_RTL) flow/synth.tcl flow/setup.tcl))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.md5
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth"
	@set -o pipefail; /usr/bin/time -f "flow: synth took %e s" \
	    $(YOSYS) -q -l $(FLOW_BUILD)/logs/synth.log -c flow/synth.tcl

# floorplan, pins, taps, power grid and scan flops
$(eval $(call openroad_stage,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_LIB) $(FLOW_SDC),2_1_floorplan))
$(eval $(call openroad_stage,pins,$(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_LIB),2_2_pins))
$(eval $(call openroad_stage,taps,$(FLOW_BUILD)/2_2_pins.odb flow/taps.tcl $(FLOW_LIB),2_3_taps))
$(eval $(call openroad_stage,pdn,$(FLOW_BUILD)/2_3_taps.odb flow/pdn.tcl $(FLOW_LIB),2_4_pdn))
$(eval $(call openroad_stage,scan_swap,$(FLOW_BUILD)/2_4_pdn.odb flow/scan_swap.tcl $(FLOW_LIB),2_5_scan))

# placement
$(eval $(call openroad_stage,global_place,$(FLOW_BUILD)/2_5_scan.odb flow/global_place.tcl $(FLOW_LIB) $(FLOW_SDC),3_1_gpl))
$(eval $(call openroad_stage,repair,$(FLOW_BUILD)/3_1_gpl.odb flow/repair.tcl $(FLOW_LIB) $(FLOW_SDC),3_2_repair))
$(eval $(call openroad_stage,detail_place,$(FLOW_BUILD)/3_2_repair.odb flow/detail_place.tcl $(FLOW_LIB) $(FLOW_SDC),3_3_place))

# timing by mode at the slow corner, hold at the fast one
flow_report: $(FLOW_BUILD)/3_3_place.odb
	@for mode in func bist shift; do \
	    set -o pipefail; FLOW_MODE=$$mode $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/report.tcl 2>&1 \
	        | tee $(FLOW_BUILD)/logs/report_$$mode.log | grep '^report:' || exit 1; \
	done

# floorplan, scan and threshold targets
flow_check: $(FLOW_BUILD)/3_3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/3_3_place.odb $(OPENROAD) -no_init -exit scripts/check_slvt.tcl

FORCE:
