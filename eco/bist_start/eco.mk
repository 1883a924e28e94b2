# Release 1.3: no BIST start from a core reset, an ECO on the 1.2 final database

BIST_DIR    := build/eco/bist_start
BIST_SRC    := $(BIST_DIR)/src
BIST_BUILD  := $(BIST_DIR)/flow
BIST_START  := $(GATE_BUILD)/6_final.odb
BIST_PATCHES := eco/bist_start/rtl.patch eco/bist_start/tb.patch eco/bist_start/unit.patch
BIST_CONFIG := signoff/dptun_rx_bist_start.toml
BIST_SIGNOFF_OUT := build/signoff/dptun_rx_bist_start
BIST_HANDOFF := build/handoff
BIST_RUN = env FLOW_BUILD=$(BIST_BUILD) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

# The registers whose next state the patch changes: the start pin's
# synchronizer, now without reset, and its edge flop, now reset to 1. They
# go by their names in the resynthesized netlist.
BIST_REGISTERS := u_mbist.pin_sync.meta[0]$$_DFF_P_ u_mbist.pin_sync.meta[1]$$_DFF_P_ \
    u_mbist.pin_sync.sync[0]$$_DFF_P_ u_mbist.pin_sync.sync[1]$$_DFF_P_ u_mbist.start_pin_seen_q$$_SDFF_PP1_

.PHONY: bist-src bist-synth bist-final bist-reports bist-handoff bist-test bist-unit

# A step reruns only when the content of its inputs changes, as in the flow.
define bist_stamp
$(BIST_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$(mktemp $$@.XXXXXX) && { echo "$(2) $(3)"; cat $(2); } | md5sum > $$$$hash && \
	if cmp -s $$$$hash $$@; then rm -f $$$$hash; else mv $$$$hash $$@; echo "bist: inputs of $(1) changed"; fi
endef

# the 1.2 sources with the 1.3 patches, and their design description
$(eval $(call bist_stamp,src,$(ECO_ORIGINALS) $(ECO_PATCHES) $(GATE_PATCHES) $(BIST_PATCHES) eco/ahb_error/design_json.py))
$(BIST_SRC)/design.json: $(BIST_BUILD)/stamps/src.md5
	@echo "bist: patched sources in $(BIST_SRC)"
	rm -rf $(BIST_SRC) && mkdir -p $(BIST_SRC)
	cp -r rtl tb model tests $(BIST_SRC)/
	mkdir -p $(BIST_SRC)/scripts && cp scripts/unit.sh $(BIST_SRC)/scripts/
	for patch in $(ECO_PATCHES) $(GATE_PATCHES) $(BIST_PATCHES); do patch -s -p1 -d $(BIST_SRC) < $$patch || exit 1; done
	python3 eco/ahb_error/design_json.py design.json $(BIST_SRC) > $(BIST_SRC)/design.json.new
	mv $(BIST_SRC)/design.json.new $@

bist-src: $(BIST_SRC)/design.json

# the patched RTL through the flow's own synthesis
$(eval $(call bist_stamp,synth,$(FLOW_RTL) eco/ahb_error/rtl.patch eco/sram_clock_gate/rtl.patch eco/bist_start/rtl.patch flow/synth.tcl flow/setup.tcl))
$(BIST_BUILD)/1_synth.v: $(BIST_BUILD)/stamps/synth.md5 | $(BIST_SRC)/design.json
	@mkdir -p $(BIST_BUILD)/logs
	@echo "bist: synthesis of the patched RTL"
	@set -o pipefail; FLOW_BUILD=$(BIST_BUILD) FLOW_RTL="$$(ls $(BIST_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
	    /usr/bin/time -f "bist: synth took %e s" $(YOSYS) -q -l $(BIST_BUILD)/logs/synth.log -c flow/synth.tcl

bist-synth: $(BIST_BUILD)/1_synth.v

# the changed cones, as lists for the ECO script
$(eval $(call bist_stamp,cone,$(BIST_BUILD)/1_synth.v eco/ahb_error/cone.py,$(BIST_REGISTERS)))
$(BIST_BUILD)/cone.tcl: $(BIST_BUILD)/stamps/cone.md5
	python3 eco/ahb_error/cone.py $(BIST_BUILD)/1_synth.v $(foreach r,$(BIST_REGISTERS),--register '$(r)') \
	    --prefix eco_bist_start_ --out $@

# the 1.2 wires, extracted in a session of their own
$(eval $(call bist_stamp,extract,$(BIST_START) eco/ahb_error/extract.tcl $(FLOW_LIB)))
$(BIST_BUILD)/start.spef: $(BIST_BUILD)/stamps/extract.md5
	@mkdir -p $(BIST_BUILD)/logs
	@set -o pipefail; ECO_START=$(BIST_START) /usr/bin/time -f "bist: extract took %e s" \
	    $(BIST_RUN) eco/ahb_error/extract.tcl 2>&1 | tee $(BIST_BUILD)/logs/extract.log

# cones in, dead logic out, repair, placement and incremental route
$(eval $(call bist_stamp,eco,$(BIST_START) $(BIST_BUILD)/start.spef $(BIST_BUILD)/cone.tcl eco/bist_start/eco.tcl eco/sram_clock_gate/straddle.tcl $(FLOW_LIB) $(FLOW_SDC)))
$(BIST_BUILD)/5_5_eco.odb: $(BIST_BUILD)/stamps/eco.md5
	@mkdir -p $(BIST_BUILD)/logs
	@echo "bist: ECO on $(BIST_START)"
	@set -o pipefail; ECO_START=$(BIST_START) ECO_SPEF=$(BIST_BUILD)/start.spef ECO_CONE=$(BIST_BUILD)/cone.tcl \
	    /usr/bin/time -f "bist: eco took %e s" $(BIST_RUN) eco/bist_start/eco.tcl 2>&1 | tee $(BIST_BUILD)/logs/eco.log

# no flop is added or moved, so the chains stay 1.2's
$(BIST_BUILD)/scan_chains.txt: $(GATE_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $(GATE_BUILD)/scan_chains.txt $@

# final database, netlist and GDS with the flow's own scripts
$(eval $(call bist_stamp,final,$(BIST_BUILD)/5_5_eco.odb flow/final.tcl $(FLOW_LIB)))
$(BIST_BUILD)/6_final.odb: $(BIST_BUILD)/stamps/final.md5 $(BIST_BUILD)/scan_chains.txt
	@set -o pipefail; FLOW_FINAL_FROM=5_5_eco /usr/bin/time -f "bist: final took %e s" \
	    $(BIST_RUN) flow/final.tcl 2>&1 | tee $(BIST_BUILD)/logs/final.log

$(eval $(call bist_stamp,gds,$(BIST_BUILD)/6_final.odb flow/stream.sh flow/paths.tcl flow/setup.tcl))
$(BIST_BUILD)/6_final.gds: $(BIST_BUILD)/stamps/gds.md5
	@set -o pipefail; FLOW_BUILD=$(BIST_BUILD) /usr/bin/time -f "bist: gds took %e s" \
	    bash flow/stream.sh 2>&1 | tee $(BIST_BUILD)/logs/gds.log

bist-final: $(BIST_BUILD)/6_final.odb $(BIST_BUILD)/6_final.gds bist-reports

# timing of the ECO database by mode and corner
bist-reports: $(BIST_BUILD)/6_final.odb
	@for mode in func bist shift; do for corner in slow fast; do \
	    set -o pipefail; FLOW_STAGE=6_final FLOW_MODE=$$mode FLOW_CORNER=$$corner $(BIST_RUN) flow/report.tcl 2>&1 \
	        | tee $(BIST_BUILD)/logs/report_6_final_$${mode}_$$corner.log | grep '^report:' || exit 1; \
	done; done

# the 1.3 views
bist-handoff: $(BIST_BUILD)/6_final.odb $(BIST_BUILD)/6_final.gds
	@mkdir -p $(BIST_HANDOFF) $(BIST_BUILD)/logs
	@set -o pipefail; FLOW_BUILD=$(BIST_BUILD) HANDOFF=$(BIST_HANDOFF) bash flow/handoff.sh 2>&1 | tee $(BIST_BUILD)/logs/handoff.log

# The 1.2 gates are unchanged: each gated macro clock pin toggles on the
# workload's cycles with its enable high, and no more.
BIST_ACTIVITY = python3 eco/sram_clock_gate/gate_activity.py $(BIST_SIGNOFF_OUT)/activity/activity.tcl $(GATE_BUILD)/gates.tcl --clock-hz 1.25e9

# unit benches on the patched copy
bist-unit: $(BIST_SRC)/design.json
	bash $(BIST_SRC)/scripts/unit.sh

# the 1.3 configuration's bench, coverage and mutants, for CI
bist-test: $(BIST_SRC)/design.json
	signoff run $(BIST_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bist_test
