# Own checks: flat timing across the hierarchy and the clock trees, one corner a session

STA_CHECK = sta -no_splash -exit -threads 2
FLAT_LEVEL ?= fec_top
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# The tile's results must be the ones whose views the top was built with.
FLAT_TILE ?= build/fec_tile/results/asap7/fec_tile/base
FLAT_TOP ?= build/fec_top/results/asap7/fec_top/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/6_final.spef
FLAT_COPIES ?= $(foreach copy,0 1 2 3 4 5 6 7,g_tile[$(copy)].u_tile)

FLAT_DIR = build/checks/flat_timing
CLOCK_DIR = build/checks/clock

# $(call sta_session,script,log,level,mode,corner,settings that replace the defaults)
# The log ends with the session's exit status.
sta_session = mkdir -p $(dir $(2)) && \
  LEVEL=$(3) SIGNOFF_MODE=$(4) CORNER=$(5) SDC=constraints/$(3).sdc \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_COPIES="$(FLAT_COPIES)" $(6) \
  $(STA_CHECK) signoff/scripts/$(1) > $(2) 2>&1; echo "exit $$?" >> $(2)

# $(call session_summary,logs)
session_summary = status=0; \
  for log in $(1); do \
    echo "== $$log"; grep -E '^(PASS|FAIL) |^ +(insertion|port_skew) |^runtime|^exit' $$log; \
    tail -n 1 $$log | grep -qx 'exit 0' || status=1; \
  done; exit $$status

# $(call fault_verdict,target,clean log,faulty log,item)
fault_verdict = grep -E '^(PASS|FAIL) |^exit' $(3); \
  grep -q '^PASS $(4) ' $(2) || { echo "$(1): $(4) does not pass on the clean input, see $(2)"; exit 1; }; \
  grep -q '^FAIL $(4) ' $(3) || { echo "$(1): $(4) did not fail on the faulty input, see $(3)"; exit 1; }; \
  tail -n 1 $(3) | grep -qx 'exit 1' || { echo "$(1): the check passed the faulty input"; exit 1; }; \
  echo "$(1): $(4) passes on the clean input and fails on the faulty one"

.PHONY: flat-timing flat-timing-fault clock-check clock-check-fault

# Every mode at both corners, each in its own session, four side by side with make -j4
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_LEVEL).$(mode).$(corner)))

flat-timing: $(FLAT_SESSIONS:%=flat-session.%)
	@$(call session_summary,$(FLAT_SESSIONS:%=$(FLAT_DIR)/%.log))

flat-session.%:
	$(call sta_session,flat_timing.tcl,$(FLAT_DIR)/$*.log,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)))

# Both levels at both corners, in function mode
CLOCK_SESSIONS = $(foreach level,fec_tile fec_top,$(foreach corner,$(FLAT_CORNERS),$(level).func.$(corner)))

clock-check: $(CLOCK_SESSIONS:%=clock-session.%)
	@$(call session_summary,$(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.log))

clock-session.%:
	$(call sta_session,clock_check.tcl,$(CLOCK_DIR)/$*.log,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)))

# Flat timing must fail the parasitics when one tile copy is read without its SPEF, and
# the setup when the tile's clock is cut to 700 ps, where its longest paths miss.
FAULT_COPY = g_tile[5].u_tile
FLAT_FAULT = $(FLAT_DIR)/fault

flat-timing-fault: flat-session.fec_top.func.slow flat-session.fec_tile.func.slow flat-fault-copy flat-fault-period
	@$(call fault_verdict,flat-timing-fault,$(FLAT_DIR)/fec_top.func.slow.log,$(FLAT_FAULT)/copy.log,parasitics)
	@$(call fault_verdict,flat-timing-fault,$(FLAT_DIR)/fec_tile.func.slow.log,$(FLAT_FAULT)/period.log,setup)

.PHONY: flat-fault-copy flat-fault-period
flat-fault-copy:
	$(call sta_session,flat_timing.tcl,$(FLAT_FAULT)/copy.log,fec_top,func,slow,TILE_COPIES="$(filter-out $(FAULT_COPY),$(FLAT_COPIES))")

flat-fault-period:
	mkdir -p $(FLAT_FAULT)
	sed 's/^set clk_period 889$$/set clk_period 700/' constraints/fec_tile.sdc > $(FLAT_FAULT)/fec_tile.sdc
	grep -qx 'set clk_period 700' $(FLAT_FAULT)/fec_tile.sdc
	$(call sta_session,flat_timing.tcl,$(FLAT_FAULT)/period.log,fec_tile,func,slow,SDC=$(FLAT_FAULT)/fec_tile.sdc)

# The clock check must fail the arrival on a copy of the tile's netlist in which the
# first leaf buffer of the tree drives nothing, so its registers are left unclocked.
CLOCK_FAULT = $(CLOCK_DIR)/fault

clock-check-fault: clock-session.fec_tile.func.slow clock-fault-netlist
	@$(call fault_verdict,clock-check-fault,$(CLOCK_DIR)/fec_tile.func.slow.log,$(CLOCK_FAULT)/netlist.log,arrival)

.PHONY: clock-fault-netlist
clock-fault-netlist:
	mkdir -p $(CLOCK_FAULT)
	awk '/ clkbuf_leaf_[0-9]+_/ && !done { inside = 1; print "cut " $$2 > "/dev/stderr" } \
	  inside && /\.Y\(/ { sub(/\.Y\([^)]*\)/, ".Y()"); inside = 0; done = 1 } { print }' \
	  $(FLAT_TILE_NETLIST) > $(CLOCK_FAULT)/fec_tile.v
	! cmp -s $(FLAT_TILE_NETLIST) $(CLOCK_FAULT)/fec_tile.v
	$(call sta_session,clock_check.tcl,$(CLOCK_FAULT)/netlist.log,fec_tile,func,slow,TILE_NETLIST=$(CLOCK_FAULT)/fec_tile.v)
