# Implementation flow

SHELL := /bin/bash
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_REORDER_DEPTH ?=
FLOW_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
SIGNOFF_OUT ?= build/signoff/dptun_rx
HANDOFF ?= build/handoff_1_0
export FLOW_BUILD FLOW_RTL FLOW_REORDER_DEPTH FLOW_THREADS
export TMPDIR ?= /tmp

FLOW_LIB := flow/setup.tcl flow/lib.tcl
FLOW_SDC := constraints/common.sdc constraints/flow.sdc
MODE_SDC := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
RUN_OPENROAD = $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan global_place place cts route final gds eco handoff-1.0
.PHONY: flow_report flow_check cts_report route_report final_report FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_scan.odb
global_place: $(FLOW_BUILD)/3_1_gpl.odb
place: $(FLOW_BUILD)/3_3_place.odb flow_report flow_check
cts: $(FLOW_BUILD)/4_cts.odb cts_report
route: $(FLOW_BUILD)/5_2_route.odb route_report
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds final_report
gds: $(FLOW_BUILD)/6_final.gds

# Stages run one after the other: each is multi-threaded already, and the
# stamps and logs of two stages must not be written at once.
.NOTPARALLEL:

# A stage reruns only when the content of one of its inputs changes: each
# stamp holds a hash of the inputs (and of the settings named in the third
# argument) and is rewritten only when that hash moves.
define stamp
$(FLOW_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$(mktemp $$@.XXXXXX) && { echo "$(2) $(3)"; cat $(2); } | md5sum > $$$$hash && \
	if cmp -s $$$$hash $$@; then rm -f $$$$hash; else mv $$$$hash $$@; echo "flow: inputs of $(1) changed"; fi
endef

# stage name, inputs, database written, environment of the run
define openroad_stage
$(call stamp,$(1),$(2))
$(FLOW_BUILD)/$(3).odb: $(FLOW_BUILD)/stamps/$(1).md5
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@set -o pipefail; $(4) /usr/bin/time -f "flow: $(1) took %e s" \
	    $(RUN_OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

# synthesis
$(eval $(call stamp,synth,$(FLOW_RTL) flow/synth.tcl flow/setup.tcl,REORDER_DEPTH=$(FLOW_REORDER_DEPTH)))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.md5
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth$(if $(FLOW_REORDER_DEPTH), with REORDER_DEPTH $(FLOW_REORDER_DEPTH))"
	@set -o pipefail; /usr/bin/time -f "flow: synth took %e s" \
	    $(YOSYS) -q -l $(FLOW_BUILD)/logs/synth.log -c flow/synth.tcl

# floorplan, pins, taps, power grid and scan flops
$(eval $(call openroad_stage,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_LIB) $(FLOW_SDC),2_1_floorplan))
$(eval $(call openroad_stage,pins,$(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_LIB),2_2_pins))
$(eval $(call openroad_stage,taps,$(FLOW_BUILD)/2_2_pins.odb flow/taps.tcl $(FLOW_LIB),2_3_taps))
$(eval $(call openroad_stage,pdn,$(FLOW_BUILD)/2_3_taps.odb flow/pdn.tcl $(FLOW_LIB),2_4_pdn))
$(eval $(call openroad_stage,scan_swap,$(FLOW_BUILD)/2_4_pdn.odb flow/scan_swap.tcl $(FLOW_LIB),2_5_scan))

# placement, scan chains stitched by location before repair
$(eval $(call openroad_stage,global_place,$(FLOW_BUILD)/2_5_scan.odb flow/global_place.tcl $(FLOW_LIB) $(FLOW_SDC),3_1_gpl))
$(eval $(call openroad_stage,scan_stitch,$(FLOW_BUILD)/3_1_gpl.odb flow/scan_stitch.tcl $(FLOW_LIB),3_1_scan,\
    FLOW_SCAN_IN=$(FLOW_BUILD)/3_1_gpl.odb FLOW_SCAN_OUT=$(FLOW_BUILD)/3_1_scan.odb FLOW_SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt))
$(eval $(call openroad_stage,repair,$(FLOW_BUILD)/3_1_scan.odb flow/repair.tcl $(FLOW_LIB) $(FLOW_SDC),3_2_repair))
$(eval $(call openroad_stage,repair_slvt,$(FLOW_BUILD)/3_2_repair.odb flow/repair_slvt.tcl $(FLOW_LIB) $(FLOW_SDC),3_2_slvt))
$(eval $(call openroad_stage,detail_place,$(FLOW_BUILD)/3_2_slvt.odb flow/detail_place.tcl $(FLOW_LIB) $(FLOW_SDC),3_3_place))

# clock tree and routing
$(eval $(call openroad_stage,cts,$(FLOW_BUILD)/3_3_place.odb flow/cts.tcl $(FLOW_LIB) $(FLOW_SDC),4_cts))
$(eval $(call openroad_stage,global_route,$(FLOW_BUILD)/4_cts.odb flow/global_route.tcl $(FLOW_LIB) $(FLOW_SDC),5_1_grt))
$(eval $(call openroad_stage,detail_route,$(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_LIB),5_2_route))
$(eval $(call openroad_stage,fill,$(FLOW_BUILD)/5_2_route.odb flow/fill.tcl $(FLOW_LIB),5_3_fill))

# ECO round on the filled, routed database with its own extraction: repairs,
# incremental route and fill again
$(eval $(call stamp,eco_extract,$(FLOW_BUILD)/5_3_fill.odb flow/eco_extract.tcl $(FLOW_LIB)))
$(FLOW_BUILD)/5_3_fill.spef: $(FLOW_BUILD)/stamps/eco_extract.md5
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: eco_extract"
	@set -o pipefail; /usr/bin/time -f "flow: eco_extract took %e s" \
	    $(RUN_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_extract.log
$(eval $(call openroad_stage,eco,$(FLOW_BUILD)/5_3_fill.odb $(FLOW_BUILD)/5_3_fill.spef flow/eco.tcl $(FLOW_LIB) $(FLOW_SDC),5_4_eco))
$(eval $(call openroad_stage,final,$(FLOW_BUILD)/5_4_eco.odb flow/final.tcl $(FLOW_LIB),6_final,FLOW_FINAL_FROM=5_4_eco))

# GDS from the final DEF, macros as black boxes
$(eval $(call stamp,gds,$(FLOW_BUILD)/6_final.odb flow/stream.sh flow/paths.tcl flow/setup.tcl))
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/gds.md5
	@echo "flow: gds"
	@set -o pipefail; /usr/bin/time -f "flow: gds took %e s" \
	    bash flow/stream.sh 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

# the ECO stage alone
eco: $(FLOW_BUILD)/5_4_eco.odb

# timing by mode at the corners given, setup and hold at each
define mode_reports
	@for mode in func bist shift; do for corner in $(2); do \
	    set -o pipefail; FLOW_STAGE=$(1) FLOW_MODE=$$mode FLOW_CORNER=$$corner $(RUN_OPENROAD) flow/report.tcl 2>&1 \
	        | tee $(FLOW_BUILD)/logs/report_$(1)_$${mode}_$$corner.log | grep '^report:' || exit 1; \
	done; done
endef

flow_report: $(FLOW_BUILD)/3_3_place.odb
	$(call mode_reports,3_3_place,slow)

cts_report: $(FLOW_BUILD)/4_cts.odb
	$(call mode_reports,4_cts,slow fast)
	set -o pipefail; CHECK_DB=$(FLOW_BUILD)/4_cts.odb $(RUN_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_BUILD)/logs/clock_report_4_cts.log

route_report: $(FLOW_BUILD)/5_2_route.odb
	$(call mode_reports,5_2_route,slow fast)

final_report: $(FLOW_BUILD)/6_final.odb
	$(call mode_reports,6_final,slow fast)
	set -o pipefail; CHECK_DB=$(FLOW_BUILD)/6_final.odb $(RUN_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_BUILD)/logs/clock_report_6_final.log
	CHECK_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_slvt.tcl

# floorplan, scan and threshold targets
flow_check: $(FLOW_BUILD)/3_3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/3_3_place.odb $(OPENROAD) -no_init -exit scripts/check_slvt.tcl
	CHECK_DB=$(FLOW_BUILD)/3_3_place.odb CHECK_SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	    $(OPENROAD) -no_init -exit scripts/check_scan.tcl

# views of release 1.0 for the integration of the block
handoff-1.0: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	@set -o pipefail; HANDOFF=$(HANDOFF) bash flow/handoff.sh 2>&1 | tee $(FLOW_BUILD)/logs/handoff.log

# the LEF and the west pin list against the database and the specification
.PHONY: check-lef check-west-pins
check-lef:
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_LEF=$(HANDOFF)/dptun_rx.lef $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/check_lef.tcl

check-west-pins:
	CHECK_WEST_PINS=$(HANDOFF)/dptun_rx_west_pins.txt tclsh scripts/check_west_pins.tcl

FORCE:
