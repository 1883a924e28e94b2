# Release 1.2: clock gates on the macro clock pins, a power ECO on the 1.1 final database

GATE_DIR    := build/eco/sram_clock_gate
GATE_SRC    := $(GATE_DIR)/src
GATE_BUILD  := $(GATE_DIR)/flow
GATE_START  := $(ECO_BUILD)/6_final.odb
GATE_PATCHES := eco/sram_clock_gate/rtl.patch eco/sram_clock_gate/unit.patch
GATE_CONFIG := signoff/dptun_rx_sram_clock_gate.toml
GATE_SIGNOFF_OUT := build/signoff/dptun_rx_sram_clock_gate
GATE_HANDOFF := build/handoff
GATE_RUN = env FLOW_BUILD=$(GATE_BUILD) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit
# A macro clock pin slews at most this much at the typical corner, 10 ps
# inside the sign-off bound on register clock pins.
GATE_MAX_SLEW_PS := 50

.PHONY: gate-src gate-synth gate-final gate-reports gate-handoff gate-test gate-unit gate-crop gate-arrivals

# A step reruns only when the content of its inputs changes, as in the flow.
define gate_stamp
$(GATE_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$(mktemp $$@.XXXXXX) && { echo "$(2) $(3)"; cat $(2); } | md5sum > $$$$hash && \
	if cmp -s $$$$hash $$@; then rm -f $$$$hash; else mv $$$$hash $$@; echo "gate: inputs of $(1) changed"; fi
endef

# the 1.1 sources with the 1.2 patch, and their design description
$(eval $(call gate_stamp,src,$(ECO_ORIGINALS) $(ECO_PATCHES) $(GATE_PATCHES) eco/ahb_error/design_json.py))
$(GATE_SRC)/design.json: $(GATE_BUILD)/stamps/src.md5
	@echo "gate: patched sources in $(GATE_SRC)"
	rm -rf $(GATE_SRC) && mkdir -p $(GATE_SRC)
	cp -r rtl tb model tests $(GATE_SRC)/
	mkdir -p $(GATE_SRC)/scripts && cp scripts/unit.sh $(GATE_SRC)/scripts/
	for patch in $(ECO_PATCHES) $(GATE_PATCHES); do patch -s -p1 -d $(GATE_SRC) < $$patch || exit 1; done
	python3 eco/ahb_error/design_json.py design.json $(GATE_SRC) > $(GATE_SRC)/design.json.new
	mv $(GATE_SRC)/design.json.new $@

gate-src: $(GATE_SRC)/design.json

# the patched RTL through the flow's own synthesis
$(eval $(call gate_stamp,synth,$(FLOW_RTL) eco/ahb_error/rtl.patch eco/sram_clock_gate/rtl.patch flow/synth.tcl flow/setup.tcl))
$(GATE_BUILD)/1_synth.v: $(GATE_BUILD)/stamps/synth.md5 | $(GATE_SRC)/design.json
	@mkdir -p $(GATE_BUILD)/logs
	@echo "gate: synthesis of the patched RTL"
	@set -o pipefail; FLOW_BUILD=$(GATE_BUILD) FLOW_RTL="$$(ls $(GATE_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
	    /usr/bin/time -f "gate: synth took %e s" $(YOSYS) -q -l $(GATE_BUILD)/logs/synth.log -c flow/synth.tcl

gate-synth: $(GATE_BUILD)/1_synth.v

# the macro clock gates of the patched netlist
$(eval $(call gate_stamp,gates,$(GATE_BUILD)/1_synth.v eco/sram_clock_gate/gates.py eco/ahb_error/cone.py))
$(GATE_BUILD)/gates.tcl: $(GATE_BUILD)/stamps/gates.md5
	python3 eco/sram_clock_gate/gates.py $(GATE_BUILD)/1_synth.v --out $@

# the 1.1 wires, extracted in a session of their own
$(eval $(call gate_stamp,extract,$(GATE_START) eco/ahb_error/extract.tcl $(FLOW_LIB)))
$(GATE_BUILD)/start.spef: $(GATE_BUILD)/stamps/extract.md5
	@mkdir -p $(GATE_BUILD)/logs
	@set -o pipefail; ECO_START=$(GATE_START) /usr/bin/time -f "gate: extract took %e s" \
	    $(GATE_RUN) eco/ahb_error/extract.tcl 2>&1 | tee $(GATE_BUILD)/logs/extract.log

# Each gate size at its site beside every buffer, one corner a session, and
# the size of each macro's gates from the arrivals.
$(eval $(call gate_stamp,trial,$(GATE_START) $(GATE_BUILD)/gates.tcl eco/sram_clock_gate/trial.tcl eco/sram_clock_gate/select.py $(FLOW_LIB) $(FLOW_SDC) constraints/func.sdc,$(GATE_MAX_SLEW_PS)))
$(GATE_BUILD)/sizes.tcl: $(GATE_BUILD)/stamps/trial.md5
	@mkdir -p $(GATE_BUILD)/logs
	@for corner in slow fast typical; do \
	    TRIAL_CORNER=$$corner TRIAL_DB=$(GATE_START) TRIAL_GATES=$(GATE_BUILD)/gates.tcl FLOW_BUILD=$(GATE_BUILD) FLOW_THREADS=2 \
	        $(OPENROAD) -no_init -threads 2 -exit eco/sram_clock_gate/trial.tcl > $(GATE_BUILD)/logs/trial_$$corner.log 2>&1 & \
	done; status=0; for job in 1 2 3; do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then echo "gate: a trial session failed (logs/trial_*.log)"; exit 1; fi
	python3 eco/sram_clock_gate/select.py --slow $(GATE_BUILD)/logs/trial_slow.log --fast $(GATE_BUILD)/logs/trial_fast.log \
	    --typical $(GATE_BUILD)/logs/trial_typical.log --max-slew-ps $(GATE_MAX_SLEW_PS) --out $@ | tee $(GATE_BUILD)/logs/select.log

# gates in, buffers out, repair, placement and incremental route
$(eval $(call gate_stamp,eco,$(GATE_START) $(GATE_BUILD)/start.spef $(GATE_BUILD)/gates.tcl $(GATE_BUILD)/sizes.tcl eco/sram_clock_gate/eco.tcl $(FLOW_LIB) $(FLOW_SDC)))
$(GATE_BUILD)/5_5_eco.odb: $(GATE_BUILD)/stamps/eco.md5
	@mkdir -p $(GATE_BUILD)/logs
	@echo "gate: ECO on $(GATE_START)"
	@set -o pipefail; ECO_START=$(GATE_START) ECO_SPEF=$(GATE_BUILD)/start.spef ECO_GATES=$(GATE_BUILD)/gates.tcl \
	    ECO_SIZES=$(GATE_BUILD)/sizes.tcl /usr/bin/time -f "gate: eco took %e s" \
	    $(GATE_RUN) eco/sram_clock_gate/eco.tcl 2>&1 | tee $(GATE_BUILD)/logs/eco.log

# no flop is added, so the chains stay 1.1's
$(GATE_BUILD)/scan_chains.txt: $(ECO_BUILD)/6_final.odb
	cp $(ECO_BUILD)/scan_chains.txt $@

# Hold into the gated macros (hold.tcl): the routed ECO's wires, extracted in
# a session of their own, then a delay cell ahead of each macro input whose
# hold slack at the fast corner lies below the target. The target is the
# block's own hold margin at sign-off, 5 ps, and 1 ps more; the cells_added
# goal of 30 leaves 6 cells beside the 24 gates.
GATE_HOLD := $(GATE_BUILD)/hold
GATE_HOLD_TARGET_PS := 6
GATE_HOLD_MAX_CELLS := 6

$(eval $(call gate_stamp,hold_extract,$(GATE_BUILD)/5_5_eco.odb eco/ahb_error/extract.tcl $(FLOW_LIB)))
$(GATE_HOLD)/start.spef: $(GATE_BUILD)/stamps/hold_extract.md5
	@mkdir -p $(GATE_HOLD) $(GATE_BUILD)/logs
	@set -o pipefail; ECO_START=$(GATE_BUILD)/5_5_eco.odb FLOW_BUILD=$(GATE_HOLD) /usr/bin/time -f "gate: hold extract took %e s" \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit eco/ahb_error/extract.tcl 2>&1 | tee $(GATE_BUILD)/logs/hold_extract.log

$(eval $(call gate_stamp,hold,$(GATE_BUILD)/5_5_eco.odb $(GATE_HOLD)/start.spef eco/sram_clock_gate/hold.tcl eco/sram_clock_gate/straddle.tcl $(FLOW_LIB) $(FLOW_SDC),$(GATE_HOLD_TARGET_PS) $(GATE_HOLD_MAX_CELLS)))
$(GATE_BUILD)/5_6_hold.odb: $(GATE_BUILD)/stamps/hold.md5
	@mkdir -p $(GATE_BUILD)/logs
	@set -o pipefail; HOLD_START=$(GATE_BUILD)/5_5_eco.odb HOLD_SPEF=$(GATE_HOLD)/start.spef HOLD_TARGET_PS=$(GATE_HOLD_TARGET_PS) \
	    HOLD_MAX_CELLS=$(GATE_HOLD_MAX_CELLS) /usr/bin/time -f "gate: hold took %e s" \
	    $(GATE_RUN) eco/sram_clock_gate/hold.tcl 2>&1 | tee $(GATE_BUILD)/logs/hold.log

# final database, netlist and GDS with the flow's own scripts
$(eval $(call gate_stamp,final,$(GATE_BUILD)/5_6_hold.odb flow/final.tcl $(FLOW_LIB)))
$(GATE_BUILD)/6_final.odb: $(GATE_BUILD)/stamps/final.md5 $(GATE_BUILD)/scan_chains.txt
	@set -o pipefail; FLOW_FINAL_FROM=5_6_hold /usr/bin/time -f "gate: final took %e s" \
	    $(GATE_RUN) flow/final.tcl 2>&1 | tee $(GATE_BUILD)/logs/final.log

$(eval $(call gate_stamp,gds,$(GATE_BUILD)/6_final.odb flow/stream.sh flow/paths.tcl flow/setup.tcl))
$(GATE_BUILD)/6_final.gds: $(GATE_BUILD)/stamps/gds.md5
	@set -o pipefail; FLOW_BUILD=$(GATE_BUILD) /usr/bin/time -f "gate: gds took %e s" \
	    bash flow/stream.sh 2>&1 | tee $(GATE_BUILD)/logs/gds.log

gate-final: $(GATE_BUILD)/6_final.odb $(GATE_BUILD)/6_final.gds gate-reports

# timing of the ECO database by mode and corner
gate-reports: $(GATE_BUILD)/6_final.odb
	@for mode in func bist shift; do for corner in slow fast; do \
	    set -o pipefail; FLOW_STAGE=6_final FLOW_MODE=$$mode FLOW_CORNER=$$corner $(GATE_RUN) flow/report.tcl 2>&1 \
	        | tee $(GATE_BUILD)/logs/report_6_final_$${mode}_$$corner.log | grep '^report:' || exit 1; \
	done; done

# Macro clock arrivals and macro path slacks of 1.1 and 1.2, each on its own
# sign-off's SPEF, one mode and corner a session, for runs/
gate-arrivals:
	@mkdir -p $(GATE_DIR)/arrivals
	@for mode in func bist shift; do \
	    for release in 1.1 1.2; do for corner in slow fast; do \
	        if [ $$release = 1.1 ]; then db=$(ECO_BUILD)/6_final.odb; out=$(ECO_SIGNOFF_OUT); else db=$(GATE_BUILD)/6_final.odb; out=$(GATE_SIGNOFF_OUT); fi; \
	        spef=$$out/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$$db CHECK_SPEF=$$spef FLOW_THREADS=2 $(OPENROAD) -no_init -threads 2 -exit \
	            eco/sram_clock_gate/macro_paths.tcl > $(GATE_DIR)/arrivals/$${release}_$${mode}_$$corner.log 2>&1 & \
	    done; done; status=0; for job in 1 2 3 4; do wait -n || status=1; done; [ $$status -eq 0 ] || exit 1; \
	done
	python3 eco/sram_clock_gate/arrivals.py $(GATE_DIR)/arrivals | tee $(GATE_DIR)/arrivals/arrivals.txt

# Each gated macro clock pin toggles on the workload's cycles with its enable
# high, and no more: a gate stuck open changes no function, only power.
GATE_ACTIVITY = python3 eco/sram_clock_gate/gate_activity.py $(GATE_SIGNOFF_OUT)/activity/activity.tcl $(GATE_BUILD)/gates.tcl --clock-hz 1.25e9

.PHONY: gate-activity
gate-activity:
	$(GATE_ACTIVITY)

# What each mutant survivor of the 1.2 sign-off changes within the held
# bench's reach: each survivor's change in a copy of the patched RTL, and the
# twelve bench runs with an observer of every macro access and every wrapper
# output, against the unchanged design's (survivors.py). An analysis for the
# record, after a sign-off; not one of the release's checks.
GATE_SURVIVORS = python3 eco/sram_clock_gate/survivors.py $(GATE_SRC) $(GATE_SIGNOFF_OUT)/mutants/mutants.csv \
    $(GATE_DIR)/survivors --jobs $(JOBS)

.PHONY: gate-survivors
gate-survivors: $(GATE_SRC)/design.json
	$(GATE_SURVIVORS)

# picture of the cells around one reorder and one jitter macro, for runs/
gate-crop: $(ECO_BUILD)/6_final.odb $(GATE_BUILD)/6_final.odb
	$${PYTHON_EXE:-python3} eco/sram_clock_gate/crop.py $(ECO_BUILD)/6_final.def $(GATE_BUILD)/6_final.def runs/eco_sram_clock_gate

# the 1.2 views
gate-handoff: $(GATE_BUILD)/6_final.odb $(GATE_BUILD)/6_final.gds
	@mkdir -p $(GATE_HANDOFF) $(GATE_BUILD)/logs
	@set -o pipefail; FLOW_BUILD=$(GATE_BUILD) HANDOFF=$(GATE_HANDOFF) bash flow/handoff.sh 2>&1 | tee $(GATE_BUILD)/logs/handoff.log

# unit benches on the patched copy
gate-unit: $(GATE_SRC)/design.json
	bash $(GATE_SRC)/scripts/unit.sh

# the 1.2 configuration's bench, coverage and mutants, for CI
gate-test: $(GATE_SRC)/design.json
	signoff run $(GATE_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/gate_test
