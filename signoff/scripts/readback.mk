# Hand-off views read back against the RTL's ports and flat timing of the routed top

HANDOFF ?= build/handoff
READBACK_DIR = $(HANDOFF)/readback
READBACK_VIEWS = $(HANDOFF)/fec_top
READBACK_TILE = $(HANDOFF)/fec_tile
READBACK_CORNERS = slow typ fast
READBACK_TIMED = slow fast
OPENROAD_READBACK = openroad -exit -no_init -no_splash -threads 1

READBACK_LOGS = $(READBACK_DIR)/rtl.log $(READBACK_CORNERS:%=$(READBACK_DIR)/views.%.log) \
  $(READBACK_TIMED:%=$(READBACK_DIR)/flat.%.log) $(READBACK_DIR)/report.log

# $(call readback_session,log,corner,LEF,Liberty,slack file or nothing)
# The log ends with the session's exit status.
readback_session = mkdir -p $(dir $(1)) && rm -f $(5) && \
  BLOCK=fec_top CORNER=$(2) BLOCK_LEF=$(3) BLOCK_LIB=$(4) SLACKS=$(5) \
  RTL_PORTS=$(READBACK_DIR)/rtl_ports.tsv WRAPPER=$(READBACK_DIR)/fec_top_wrapper.v \
  SDC=signoff/scripts/readback_constraints.tcl \
  $(OPENROAD_READBACK) signoff/scripts/readback.tcl > $(1) 2>&1; echo "exit $$?" >> $(1)

.PHONY: handoff-check handoff-check-fault readback-rtl

# One session a corner, one after the other, since the flat ones take two threads each
handoff-check: readback-rtl $(READBACK_CORNERS:%=readback-views.%) $(READBACK_TIMED:%=readback-flat.%)
	$(PYTHON) signoff/scripts/readback.py report --folder $(READBACK_DIR) --views $(READBACK_VIEWS) \
	  --corners $(READBACK_TIMED) > $(READBACK_DIR)/report.log 2>&1; echo "exit $$?" >> $(READBACK_DIR)/report.log
	@grep -v '^exit' $(READBACK_DIR)/report.log
	@grep -h '^mismatch' $(filter-out $(READBACK_DIR)/report.log,$(READBACK_LOGS)) 2>/dev/null | head -n 40; true
	@$(call session_summary,$(READBACK_LOGS))

readback-rtl:
	mkdir -p $(READBACK_DIR)
	$(PYTHON) signoff/scripts/readback.py rtl --design designs/fec_top.json \
	  --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(READBACK_DIR) > $(READBACK_DIR)/rtl.log 2>&1; \
	  echo "exit $$?" >> $(READBACK_DIR)/rtl.log

readback-views.%: readback-rtl
	$(call readback_session,$(READBACK_DIR)/views.$*.log,$*,$(READBACK_VIEWS)/fec_top.lef,$(READBACK_VIEWS)/fec_top_$*.lib,$(if $(filter $*,$(READBACK_TIMED)),$(READBACK_DIR)/views.$*.slack.tsv))

readback-flat.%:
	rm -f $(READBACK_DIR)/flat.$*.slack.tsv
	$(call sta_session,readback_flat.tcl,$(READBACK_DIR)/flat.$*.log,fec_top,func,$*,\
	  TOP_NETLIST=$(READBACK_VIEWS)/fec_top.v TOP_SPEF=$(READBACK_VIEWS)/fec_top_$*.spef \
	  TILE_NETLIST=$(READBACK_TILE)/fec_tile.v TILE_SPEF=$(READBACK_TILE)/fec_tile_$*.spef \
	  SDC=signoff/scripts/readback_constraints.tcl \
	  SLACKS=$(READBACK_DIR)/flat.$*.slack.tsv)

# The check must pass the ports of the views and fail them on a copy of the LEF and the
# slow Liberty without one bit of bus_out, naming that bit in both.
READBACK_FAULT = $(READBACK_DIR)/fault
READBACK_FAULT_PIN = bus_out[100]

handoff-check-fault: readback-views.slow
	mkdir -p $(READBACK_FAULT)
	$(PYTHON) signoff/scripts/readback.py cut --pin '$(READBACK_FAULT_PIN)' \
	  --lef $(READBACK_VIEWS)/fec_top.lef --lef-out $(READBACK_FAULT)/fec_top.lef \
	  --liberty $(READBACK_VIEWS)/fec_top_slow.lib --liberty-out $(READBACK_FAULT)/fec_top_slow.lib
	$(call readback_session,$(READBACK_FAULT)/views.slow.log,slow,$(READBACK_FAULT)/fec_top.lef,$(READBACK_FAULT)/fec_top_slow.lib,)
	@grep '^mismatch' $(READBACK_FAULT)/views.slow.log; true
	@$(call fault_verdict,handoff-check-fault,$(READBACK_DIR)/views.slow.log,$(READBACK_FAULT)/views.slow.log,ports)
	@for view in lef liberty-slow; do \
	  grep -E "^mismatch $$view " $(READBACK_FAULT)/views.slow.log | grep -qF ' $(READBACK_FAULT_PIN) ' \
	    || { echo "handoff-check-fault: $(READBACK_FAULT_PIN) is not named in the $$view mismatches"; exit 1; }; \
	done
	@echo "handoff-check-fault: $(READBACK_FAULT_PIN) is named missing from the LEF and the slow Liberty"
