# Reorder protocol models

BUILD   ?= ../../build/reorder/murphi
THREADS ?= 4
LIMIT   ?= 300
CC      ?= cc

RUMUR  = rumur --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

# model configurations: name, source, constant overrides
msg_span4_SRC    = reorder_msg.m
msg_span4_SET    = SPAN=4 MAXLEN=1 MEMW=2 CAP=1
msg_long_SRC     = reorder_msg.m
msg_long_SET     = SPAN=3 MAXLEN=2 MEMW=3 CAP=2
merge_stall_SRC  = reorder_merge.m
merge_stall_SET  = MAXLEN=1 STALLS=true
merge_long_SRC   = reorder_merge.m
merge_long_SET   = MAXLEN=2 STALLS=false

MODELS = msg_span4 msg_long merge_stall merge_long

# rejected rules: each must make its model fail
MUTANTS = msg_span4:OLD_STARTUP msg_long:ERR_AT_SOP msg_span4:DISCARD_UNWRITTEN \
          msg_span4:JUMP_WITH_LATE msg_span4:NARROW_LATE merge_stall:NO_POP_MASK \
          merge_stall:NO_STABLE merge_stall:SMALL_FIFO merge_long:ERR_AT_SOP

.PHONY: all mutants clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)
	@echo "all $(words $(MODELS)) models passed"

mutants: $(foreach m,$(MUTANTS),$(BUILD)/mut_$(subst :,_,$(m)).fail)
	@echo "all $(words $(MUTANTS)) rejected rules caught"

# set the named constants in a copy of the model
define configure
	@mkdir -p $(BUILD)
	cp $(1) $(2)
	for kv in $(3); do \
	  k=$${kv%%=*}; v=$${kv#*=}; \
	  grep -q "^  $$k: " $(2) || { echo "$(2): no constant $$k"; exit 1; }; \
	  sed -i "s/^\(  $$k: *\)[a-z0-9]*;/\1$$v;/" $(2); \
	done
endef

# run a verifier under the time limit and keep its log
define verify
	$(RUMUR) $(1).m -o $(1).c > $(1).gen 2>&1 || { cat $(1).gen; exit 1; }
	$(CC) $(CFLAGS) -o $(1) $(1).c -lpthread
	@echo "running $(notdir $(1))"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(1) > $(1).log 2>&1; rc=$$?; \
	echo "$$rc $$(( $$(date +%s) - start ))" > $(1).rc
endef

$(BUILD)/%.pass: $(MAKEFILE_LIST) reorder_msg.m reorder_merge.m
	$(call configure,$($*_SRC),$(BUILD)/$*.m,$($*_SET))
	$(call verify,$(BUILD)/$*)
	@read rc secs < $(BUILD)/$*.rc; \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ "$$rc" != 0 ] || ! grep -q "No error found" $(BUILD)/$*.log || [ -z "$$states" ]; then \
	  grep -m3 "failed\|error" $(BUILD)/$*.log; \
	  echo "MODEL $*: FAIL (exit $$rc after $$secs s, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "MODEL $*: $$states states, $$secs s" | tee $@

# one rule per rejected rule: model name, switch
define mutant
$(BUILD)/mut_$(1)_$(2).fail: $(MAKEFILE_LIST) reorder_msg.m reorder_merge.m
	$$(call configure,$$($(1)_SRC),$(BUILD)/mut_$(1)_$(2).m,$$($(1)_SET) $(2)=true)
	$$(call verify,$(BUILD)/mut_$(1)_$(2))
	@read rc secs < $(BUILD)/mut_$(1)_$(2).rc; \
	why=$$$$(grep -m1 "failed" $(BUILD)/mut_$(1)_$(2).log | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //'); \
	if [ "$$$$rc" != 1 ] || ! grep -q "error(s) found" $(BUILD)/mut_$(1)_$(2).log; then \
	  echo "MUTANT $(1) $(2): NOT CAUGHT (exit $$$$rc after $$$$secs s)"; exit 1; \
	fi; \
	echo "MUTANT $(1) $(2): caught, $$$$why" | tee $$@
endef
$(foreach m,$(MUTANTS),$(eval $(call mutant,$(word 1,$(subst :, ,$(m))),$(word 2,$(subst :, ,$(m))))))

clean:
	rm -rf $(BUILD)
