# Tool commands and options

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_EFFORT  = medium
SYNTH_VT      = LVT RVT SLVT
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
# Synthesis only warns on a constraint line that it can't run; the flow stops on that message
SYNTH_SDC_FAULT = [SDC-002]

# Place and route, one session per stage
PNR         = laypnr
PNR_THREADS = 8
PNR_RUN     = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOK    = tools/pnr.tcl

# Pictures and hand-off reads of DEF
OPENROAD     = openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# Simulation and equivalence
SIM   = poppy
EQUIV = eqcheck

# Four-state runs of the project's own checks; the check puts in its file list for FILES and its testbench for TOP
SIM_RUN = $(SIM) sim -f FILES --top TOP

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) $(PNR_HOOK)

# Fail at once on a tool that the machine lacks
.PHONY: check-tools
check-tools:
	@for tool in signoff verilator $(OPENROAD) klayout $(SYNTH) $(PNR) $(SIM) $(EQUIV) sby yosys yosys-smtbmc z3; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: every tool is installed"

# GDS merge
KLAYOUT     = klayout
KLAYOUT_RUN = $(KLAYOUT) -zz -r

# Plain Tcl scripts
TCLSH = tclsh
