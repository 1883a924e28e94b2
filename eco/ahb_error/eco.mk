# Release 1.1: AHB ERROR response, an ECO on the 1.0 final database

ECO_DIR   := build/eco/ahb_error
ECO_SRC   := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/flow
ECO_START := $(FLOW_BUILD)/6_final.odb
ECO_PATCHES := eco/ahb_error/rtl.patch eco/ahb_error/tb.patch eco/ahb_error/unit.patch
ECO_CONFIG := signoff/dptun_rx_ahb_error.toml
ECO_SIGNOFF_OUT := build/signoff/dptun_rx_ahb_error
ECO_HANDOFF := build/handoff
ECO_RUN = env FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

# The registers and the port whose next state the patch changes. Their
# fan-in cones are taken from the resynthesized netlist.
ECO_REGISTERS := u_regs.slave.hreadyout_q$$_SDFF_PN1_ u_regs.slave.hresp_q$$_SDFF_PN0_
ECO_PORTS := hresp

.PHONY: eco-src eco-synth eco-final eco-reports eco-handoff eco-test eco-unit eco-crop

# A step reruns only when the content of its inputs changes, as in the flow.
define eco_stamp
$(ECO_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$(mktemp $$@.XXXXXX) && { echo "$(2) $(3)"; cat $(2); } | md5sum > $$$$hash && \
	if cmp -s $$$$hash $$@; then rm -f $$$$hash; else mv $$$$hash $$@; echo "eco: inputs of $(1) changed"; fi
endef

# patched copies of the RTL, testbenches and model, and their design description
ECO_ORIGINALS := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tests/unit/*.v tests/models/*.v)) model/dptun_ref.sv design.json scripts/unit.sh
$(eval $(call eco_stamp,src,$(ECO_ORIGINALS) $(ECO_PATCHES) eco/ahb_error/design_json.py))
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src.md5
	@echo "eco: patched sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/scripts && cp scripts/unit.sh $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/ahb_error/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

eco-src: $(ECO_SRC)/design.json

# the patched RTL through the flow's own synthesis
$(eval $(call eco_stamp,synth,$(FLOW_RTL) eco/ahb_error/rtl.patch flow/synth.tcl flow/setup.tcl))
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth.md5 | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched RTL"
	@set -o pipefail; FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
	    /usr/bin/time -f "eco: synth took %e s" $(YOSYS) -q -l $(ECO_BUILD)/logs/synth.log -c flow/synth.tcl

eco-synth: $(ECO_BUILD)/1_synth.v

# the changed cones, as lists for the ECO script
$(eval $(call eco_stamp,cone,$(ECO_BUILD)/1_synth.v eco/ahb_error/cone.py,$(ECO_REGISTERS) $(ECO_PORTS)))
$(ECO_BUILD)/cone.tcl: $(ECO_BUILD)/stamps/cone.md5
	python3 eco/ahb_error/cone.py $(ECO_BUILD)/1_synth.v $(foreach r,$(ECO_REGISTERS),--register '$(r)') \
	    $(foreach p,$(ECO_PORTS),--port $(p)) --prefix eco_ahb_error_ --out $@

# the 1.0 wires, extracted in a session of their own
$(eval $(call eco_stamp,extract,$(ECO_START) eco/ahb_error/extract.tcl $(FLOW_LIB)))
$(ECO_BUILD)/start.spef: $(ECO_BUILD)/stamps/extract.md5
	@mkdir -p $(ECO_BUILD)/logs
	@set -o pipefail; ECO_START=$(ECO_START) /usr/bin/time -f "eco: extract took %e s" \
	    $(ECO_RUN) eco/ahb_error/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract.log

# cones in, dead logic out, placement, scan, repair and incremental route
$(eval $(call eco_stamp,eco,$(ECO_START) $(ECO_BUILD)/start.spef $(ECO_BUILD)/cone.tcl $(FLOW_BUILD)/scan_chains.txt eco/ahb_error/eco.tcl $(FLOW_LIB) $(FLOW_SDC)))
$(ECO_BUILD)/5_5_eco.odb: $(ECO_BUILD)/stamps/eco.md5
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: ECO on $(ECO_START)"
	@set -o pipefail; ECO_START=$(ECO_START) ECO_SPEF=$(ECO_BUILD)/start.spef ECO_CONE=$(ECO_BUILD)/cone.tcl \
	    ECO_CHAINS_IN=$(FLOW_BUILD)/scan_chains.txt /usr/bin/time -f "eco: eco took %e s" \
	    $(ECO_RUN) eco/ahb_error/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

# final database, netlist and GDS with the flow's own scripts
$(eval $(call eco_stamp,final,$(ECO_BUILD)/5_5_eco.odb flow/final.tcl $(FLOW_LIB)))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/final.md5
	@set -o pipefail; FLOW_FINAL_FROM=5_5_eco /usr/bin/time -f "eco: final took %e s" \
	    $(ECO_RUN) flow/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/final.log

$(eval $(call eco_stamp,gds,$(ECO_BUILD)/6_final.odb flow/stream.sh flow/paths.tcl flow/setup.tcl))
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds.md5
	@set -o pipefail; FLOW_BUILD=$(ECO_BUILD) /usr/bin/time -f "eco: gds took %e s" \
	    bash flow/stream.sh 2>&1 | tee $(ECO_BUILD)/logs/gds.log

eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds eco-reports

# timing of the ECO database by mode and corner, and its clock report
eco-reports: $(ECO_BUILD)/6_final.odb
	@for mode in func bist shift; do for corner in slow fast; do \
	    set -o pipefail; FLOW_STAGE=6_final FLOW_MODE=$$mode FLOW_CORNER=$$corner $(ECO_RUN) flow/report.tcl 2>&1 \
	        | tee $(ECO_BUILD)/logs/report_6_final_$${mode}_$$corner.log | grep '^report:' || exit 1; \
	done; done

# picture of the cells around the change, for runs/
eco-crop: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	$${PYTHON_EXE:-python3} eco/ahb_error/crop.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def runs/eco_ahb_error.png

# the 1.1 views
eco-handoff: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_HANDOFF) $(ECO_BUILD)/logs
	@set -o pipefail; FLOW_BUILD=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) bash flow/handoff.sh 2>&1 | tee $(ECO_BUILD)/logs/handoff.log

# unit benches on the patched copy
eco-unit: $(ECO_SRC)/design.json
	bash $(ECO_SRC)/scripts/unit.sh

# the ECO configuration's bench, coverage and mutants, for CI
eco-test: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_test
