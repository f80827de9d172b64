# Formal proofs of the counters, the statistics words and the lockstep status

# Releases 1.3.1, 1.4.1 and 1.4.2 give the lockstep proofs the crossing's patched copy in the place of release 1.3's: the
# proofs run from a mirror of the project in which build/eco_metal is that copy. The proofs are copied, not
# linked, because the parent of a linked folder is the link's target.
FORMAL_MIRROR := $(BUILD)/checks/formal_sources
ifneq ($(filter 1.3.1 1.4.1 1.4.2,$(RELEASE)),)
FORMAL_DIR    ?= $(FORMAL_MIRROR)/formal
endif
FORMAL_DIR    ?= formal
FORMAL_WORK   ?= $(BUILD)/checks/formal
FORMAL_JOBS   ?= 4
FORMAL_WALL_S ?= 300
SBY           ?= sby
# The lockstep proofs read release 1.3's patched copy and are release 1.4's, so earlier releases run their own five
FORMAL_LOCKSTEP := reg_lockstep slice_lockstep
FORMAL_PROOFS ?= $(filter-out $(if $(filter 1.4 1.3.1 1.4.1 1.4.2,$(RELEASE)),,$(FORMAL_LOCKSTEP)),$(sort $(basename $(notdir $(wildcard formal/*.sby)))))

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

# Run the proofs side by side, then count them. A proof passes only with exit 0 and the status PASS.
formal: $(if $(filter $(FORMAL_LOCKSTEP),$(FORMAL_PROOFS)),$(METAL_COPY)/applied) $(if $(filter $(FORMAL_MIRROR)/%,$(FORMAL_DIR)),formal-mirror)
	@if [ -z "$(FORMAL_PROOFS)" ]; then echo "formal: FAIL, no proofs in $(FORMAL_DIR)"; exit 1; fi
	@rm -rf $(FORMAL_WORK)
	@mkdir -p $(FORMAL_WORK)
	@echo "formal: $(FORMAL_PROOFS) from $(FORMAL_DIR), $(FORMAL_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FORMAL_JOBS) $(addprefix formal-,$(FORMAL_PROOFS)) 2>&1 || true; \
	passed=0; failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  if [ "$$(cat $(FORMAL_WORK)/$$proof.result 2> /dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Mirror of the proofs' sources with the crossing's patched copy
.PHONY: formal-mirror
formal-mirror: $(BUILD)/eco_crossing/applied
	@rm -rf $(FORMAL_MIRROR)
	@mkdir -p $(FORMAL_MIRROR)/build
	@cp -r formal $(FORMAL_MIRROR)/formal
	@ln -s $(CURDIR)/rtl $(CURDIR)/sim $(FORMAL_MIRROR)/
	@ln -s $(abspath $(BUILD)/eco_crossing) $(FORMAL_MIRROR)/build/eco_metal
	@echo "formal: the lockstep proofs read $(BUILD)/eco_crossing"

# One proof, run from its folder because the proofs name their sources from there. SymbiYosys takes its
# solver processes from the job slots of the make above, or runs one at a time without them. A time-out,
# an error, UNKNOWN or no status file fails.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@mkdir -p $(FORMAL_WORK)
	@rm -f $(FORMAL_WORK)/$*.result
	@start=$$(date +%s); \
	code=0; \
	( cd $(FORMAL_DIR) && timeout --kill-after=10 $(FORMAL_WALL_S) $(SBY) -f -j 1 -d $(abspath $(FORMAL_WORK))/$* $*.sby ) \
	  > $(FORMAL_WORK)/$*.log 2>&1 || code=$$?; \
	status=$$(cut -d ' ' -f 1 $(FORMAL_WORK)/$*/status 2> /dev/null); \
	[ -n "$$status" ] || status=MISSING; \
	[ $$code -ne 124 ] && [ $$code -ne 137 ] || status=TIMEOUT; \
	echo "$$status" > $(FORMAL_WORK)/$*.result; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -eq 0 ] && [ "$$status" = PASS ]; then \
	  echo "formal $*: PASS in $$seconds s"; \
	else \
	  echo "FAIL" > $(FORMAL_WORK)/$*.result; \
	  echo "formal $*: FAIL, status $$status (exit $$code) in $$seconds s, log $(FORMAL_WORK)/$*.log"; \
	  grep -E 'failed assertion|ERROR|error:' $(FORMAL_WORK)/$*.log | sed 's/^.*summary: *//; s/^/formal $*:   /' | head -10; \
	  exit 1; \
	fi
