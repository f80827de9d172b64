# Equivalence of each level's routed netlist with its RTL

EQUIV_WORK    ?= $(BUILD)/checks/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800
EQUIV_NETLIST ?= final.v

# Clocks and held inputs of each level; every held input is 0 in the functional mode
lane_EQUIV_CLOCKS     := clk_core
adapt_EQUIV_CLOCKS    := clk_core
slice_EQUIV_CLOCKS    := clk_core clk_fabric
lane_EQUIV_CONSTANTS  := scan_en_i
adapt_EQUIV_CONSTANTS := scan_en_i
slice_EQUIV_CONSTANTS := scan_en_i scan_mode_i

# The RTL leaves the scan outputs to the flow, so they are taken off both sides
EQUIV_SCAN_OUTPUT := scan_out_o

equiv_comma := ,
equiv_space := $(subst ,, )

# Slow-corner cells of the synthesis mix, then the level's macros
EQUIV_CELL_GROUPS := INVBUF_VT_SS_nldm_220122.lib.gz AO_VT_SS_nldm_211120.lib.gz OA_VT_SS_nldm_211120.lib.gz \
  SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib
equiv_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,$(EQUIV_CELL_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst VT,$(vt),$(group)))) \
  $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: equiv $(foreach l,$(LEVELS),equiv-$(l))

equiv: $(foreach l,$(LEVELS),equiv-$(l))

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with the reference and the netlist one folder below. Only exit 0 passes, and timeout stops
# a run that overstays budget_wall_s.
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_NETLIST) $($(1)_FILES) $$(call rtl_files,$(1))
	@rm -rf $(EQUIV_WORK)/$(1)
	@mkdir -p $(EQUIV_WORK)/$(1)/in

	@echo "equiv $(1): reference of $($(1)_TOP) from $($(1)_FILES)"
	@$(SYNTH) ref --top $($(1)_TOP) $$(addprefix --lib ,$$(call equiv_libs,$(1))) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
	  --remove-port $(EQUIV_SCAN_OUTPUT) --findings $(EQUIV_WORK)/$(1)/in/findings.txt -o $(EQUIV_WORK)/$(1)/in/ref.v \
	  $$(call rtl_files,$(1)) > $(EQUIV_WORK)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_WORK)/$(1)/ref.log; exit 1; }

	@echo "equiv $(1): netlist $(BUILD)/$(1)/$(EQUIV_NETLIST) without $(EQUIV_SCAN_OUTPUT)"
	@python3 tools/remove_port.py $(EQUIV_SCAN_OUTPUT) $(BUILD)/$(1)/$(EQUIV_NETLIST) $(EQUIV_WORK)/$(1)/in/netlist.v

	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$$(subst $$(equiv_space),$$(equiv_comma) ,$$(strip $$(call equiv_libs,$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(equiv_space),$(equiv_comma) ,$($(1)_EQUIV_CLOCKS))]"; \
	  echo "constants: {$(subst :@,: ,$(subst $(equiv_space),$(equiv_comma) ,$(addsuffix :@0,$($(1)_EQUIV_CONSTANTS))))}"; \
	  $(if $(word 2,$($(1)_EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_WORK)/$(1)/job.yaml

	@echo "equiv $(1): $(EQUIV) on $(EQUIV_THREADS) threads, at most $(EQUIV_WALL_S) s"
	@start=$$$$(date +%s); status=0; \
	cd "$$$$(readlink -f $(EQUIV_WORK)/$(1))" || exit 1; \
	timeout $$$$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	elapsed=$$$$(( $$$$(date +%s) - start )); \
	case $$$$status in \
	  0) grep -E 'Verdict' run.log | tail -1; echo "equiv $(1): PASS, equivalent in $$$$elapsed s"; exit 0;; \
	  1) reason="not equivalent";; \
	  2) reason="no answer";; \
	  3) reason="netlist refused";; \
	  4) reason="job, library or reference refused";; \
	  124) reason="cut off after $$$$elapsed s";; \
	  *) reason="did not run";; \
	esac; \
	grep -E 'Verdict|differ' run.log | tail -5; \
	echo "equiv $(1): FAIL, $$$$reason (exit $$$$status) in $$$$elapsed s, see $(EQUIV_WORK)/$(1)/run.log"; \
	exit 1
endef

$(foreach l,$(LEVELS),$(eval $(call equiv_rules,$(l))))
