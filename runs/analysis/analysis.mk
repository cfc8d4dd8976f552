# Analyses for the run records, not checks and not stages of the flow: no stage runs
# them and their results are not inputs of any stage. Run with the project's Makefile:
#   make -f Makefile -f runs/analysis/analysis.mk <target> ...
# on a build folder that holds the layouts named (build/ or a link to another build).

# Static IR drop of the top's final report against sign-off's, one input at a time
# (runs/analysis/ir_compare.tcl; an analysis for the run records, not a check). Reads
# the final round's layout and the script that sign-off's ir check wrote for the net.
IR_COMPARE_NET ?= VDD
IR_COMPARE_SIGNOFF ?= build/signoff/fec_top/ir
IR_COMPARE_BARE ?= 0
IR_COMPARE_RC ?= 0
IR_COMPARE_OUT = build/fec_top/reports/asap7/fec_top/$(notdir $(TOP_FINAL))/ir_compare
IR_COMPARE_LOG = build/fec_top/logs/asap7/fec_top/$(notdir $(TOP_FINAL))/ir_compare_$(IR_COMPARE_NET)$(if $(filter 1,$(IR_COMPARE_BARE)),_bare$(if $(filter 1,$(IR_COMPARE_RC)),_rc)).log
.PHONY: top-ir-compare
top-ir-compare:
	test -s $(IR_COMPARE_SIGNOFF)/$(IR_COMPARE_NET).tcl
	mkdir -p $(IR_COMPARE_OUT)
	$(ORFS_TOP) FLOW_VARIANT=$(notdir $(TOP_FINAL)) run RUN_SCRIPT=runs/analysis/ir_compare.tcl \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(IR_COMPARE_LOG))) CORNERS=slow IR_NET=$(IR_COMPARE_NET) \
	  IR_SIGNOFF_TCL=$(abspath $(IR_COMPARE_SIGNOFF)/$(IR_COMPARE_NET).tcl) IR_OUT=$(abspath $(IR_COMPARE_OUT)) \
	  IR_FLOW_VOLTS=0.63 IR_SIGNOFF_VOLTS=0.70 IR_BARE=$(IR_COMPARE_BARE) IR_RC=$(IR_COMPARE_RC) > /dev/null
	awk '/^ir_compare: step/ { step = $$0 } /^(Total power|Supply voltage|Worstcase IR drop|Percentage drop)/ { print step " | " $$0 } \
	  /^ir_compare: (layer|sign-off|[0-9])/ { print }' $(IR_COMPARE_LOG)
	test $$(grep -c '^Percentage drop' $(IR_COMPARE_LOG)) = $(if $(filter 1,$(IR_COMPARE_BARE)),2,5)

# One endpoint's worst path, flat (runs/analysis/path_trace.tcl; an analysis for the run
# records): make path-trace FLAT_TOP=<results folder> TRACE_TO=<pin or port> [TRACE_DELAY=min]
# [TRACE_CORNER=fast] [TRACE_LOG=...]
TRACE_DELAY ?= max
TRACE_CORNER ?= slow
TRACE_MODE ?= func
TRACE_LOG ?= build/checks/path_trace/$(notdir $(FLAT_TOP)).$(TRACE_DELAY).$(TRACE_CORNER).log
.PHONY: path-trace
path-trace:
	test -n "$(TRACE_TO)"
	$(call sta_session,../../runs/analysis/path_trace.tcl,$(TRACE_LOG),fec_top,$(TRACE_MODE),$(TRACE_CORNER),TRACE_TO='$(TRACE_TO)' TRACE_DELAY=$(TRACE_DELAY))
	grep -q '^exit 0' $(TRACE_LOG)

# the same endpoint as an ECO round's session reads it (runs/analysis/path_trace_flow.tcl):
# make path-trace-flow TRACE_FROM=<round or variant> TRACE_TO=<pin or port> [TRACE_DELAY=min]
# [TRACE_ESTIMATE=1] [TRACE_SDC_LAST=1] (the constraints read after the extraction)
TRACE_FROM ?= $(notdir $(TOP_FINAL))
TRACE_ESTIMATE ?= 0
TRACE_SDC_LAST ?= 0
TRACE_STAGE ?=
.PHONY: path-trace-flow
path-trace-flow:
	test -n "$(TRACE_TO)"
	$(ORFS_TOP) run RUN_SCRIPT=runs/analysis/path_trace_flow.tcl RUN_LOG_NAME_STEM=path_trace_flow_$(TRACE_FROM)$(if $(TRACE_STAGE),_$(TRACE_STAGE))_$(TRACE_DELAY) \
	  CORNERS="slow fast" ECO_SOURCE_DIR=$(TOP_RESULTS_ROOT)/$(TRACE_FROM) TRACE_TO='$(TRACE_TO)' TRACE_DELAY=$(TRACE_DELAY) \
	  TRACE_ESTIMATE=$(TRACE_ESTIMATE) TRACE_STAGE=$(TRACE_STAGE) TRACE_SDC_LAST=$(TRACE_SDC_LAST) > /dev/null
	grep -q '^path_trace_flow: worst' $(TOP_ECO_LOGS)/path_trace_flow_$(TRACE_FROM)$(if $(TRACE_STAGE),_$(TRACE_STAGE))_$(TRACE_DELAY).log

# The tiles' clock pins as an ECO round's session reads them (runs/analysis/clock_pin_probe.tcl):
# make clock-pin-probe PROBE_FROM=<round or variant> [PROBE_INSERT="0 4"]
PROBE_FROM ?= $(notdir $(TOP_FINAL))
PROBE_INSERT ?=
PROBE_LOG = $(TOP_ECO_LOGS)/clock_pin_probe_$(PROBE_FROM)$(if $(PROBE_INSERT),_$(subst $(space),_,$(PROBE_INSERT))).log
space := $(subst ,, )
.PHONY: clock-pin-probe
clock-pin-probe:
	$(ORFS_TOP) run RUN_SCRIPT=runs/analysis/clock_pin_probe.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(PROBE_LOG))) \
	  CORNERS="slow fast" ECO_SOURCE_DIR=$(TOP_RESULTS_ROOT)/$(PROBE_FROM) PROBE_INSERT="$(PROBE_INSERT)" > /dev/null
	grep '^clock_pin_probe:' $(PROBE_LOG)
	grep -q '^clock_pin_probe: done' $(PROBE_LOG)

# Setup and hold at the SRAMs' own checks, flat (runs/analysis/sram_checks.tcl; an
# analysis for the run records): make sram-checks FLAT_TOP=<results folder>
# [TRACE_CORNER=fast] [SRAM_SDC=<constraints file>] [SRAM_LOG=...]
SRAM_SDC ?= constraints/fec_top.sdc
SRAM_LOG ?= build/checks/sram_checks/$(notdir $(FLAT_TOP)).$(TRACE_CORNER).$(notdir $(basename $(SRAM_SDC))).log
.PHONY: sram-checks
sram-checks:
	$(call sta_session,../../runs/analysis/sram_checks.tcl,$(SRAM_LOG),fec_top,func,$(TRACE_CORNER),SDC=$(SRAM_SDC))
	grep '^sram_checks:' $(SRAM_LOG)
	grep -q '^exit 0' $(SRAM_LOG)
