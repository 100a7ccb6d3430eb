# the project's own checks of the floorplan, the resets and the scan chains.
# they read layouts that the flow has built and never build one themselves.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_TILE_VIEWS ?= $(BUILD)/qrd_tile/views
CHECKS_BUILD := $(BUILD)/checks
TILE_CHECK_DEF ?= $(BUILD)/qrd_tile/placed.def
TILE_CHECK_DB ?= $(BUILD)/qrd_tile/floorplan.odb
NODE_CHECK_DEF ?= $(BUILD)/qrd_node/placed.def
CHECK_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(CHECK_TILE_VIEWS)

.PHONY: floorplan-check-tile floorplan-check-node floorplan-check-negative xcheck-node xcheck-node-negative

# the floorplan database is converted afresh on every run
.PHONY: $(CHECKS_BUILD)/qrd_tile/floorplan.def

# the checks run on one thread
floorplan-check-tile floorplan-check-node floorplan-check-negative: THREADS = 1

# floorplan and settings
$(CHECKS_BUILD)/qrd_tile/floorplan.def:
	@test -f $(TILE_CHECK_DB) || { echo "floorplan check: no $(TILE_CHECK_DB)"; exit 1; }
	@mkdir -p $(@D)
	@CHECK_DB=$(TILE_CHECK_DB) CHECK_DEF=$@ $(PNR) flow/checks/write_def.tcl > $(@D)/write_def.log 2>&1 \
	  || { tail -5 $(@D)/write_def.log; exit 1; }

floorplan-check-tile: $(CHECKS_BUILD)/qrd_tile/floorplan.def
	@set -o pipefail; $(CHECK_LAYOUT) CHECK_DEF=$(TILE_CHECK_DEF) CHECK_FLOORPLAN_DEF=$< CHECK_FLOW=flow/tile \
	  $(PNR) flow/checks/floorplan_tile.tcl 2>&1 | tee $(CHECKS_BUILD)/qrd_tile/floorplan_check.log \
	  | grep -v -e '^\[INFO' -e '^read ' -e '^generated-by'

floorplan-check-node:
	@mkdir -p $(CHECKS_BUILD)/qrd_node
	@set -o pipefail; $(CHECK_LAYOUT) CHECK_DEF=$(NODE_CHECK_DEF) CHECK_FLOW=flow/node \
	  $(PNR) flow/checks/floorplan_node.tcl 2>&1 | tee $(CHECKS_BUILD)/qrd_node/floorplan_check.log \
	  | grep -v -e '^\[INFO' -e '^read ' -e '^generated-by'

# each planted fault must be caught by its own check, with its own message
NEGATIVE_BUILD := $(CHECKS_BUILD)/negative

floorplan-check-negative: $(CHECKS_BUILD)/qrd_tile/floorplan.def
	@for layout in $(TILE_CHECK_DEF) $(NODE_CHECK_DEF); do \
	  test -f $$layout || { echo "floorplan check: no $$layout"; exit 1; }; done
	@$(PYTHON) flow/checks/bad_layouts.py tile $(TILE_CHECK_DEF) $(NEGATIVE_BUILD)/qrd_tile --floorplan $< \
	  --slvt-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --settings tests/cases/checks/routing_tile
	@$(PYTHON) flow/checks/bad_layouts.py node $(NODE_CHECK_DEF) $(NEGATIVE_BUILD)/qrd_node \
	  --settings tests/cases/checks/routing_node
	@status=0; \
	$(CHECK_LAYOUT) flow/checks/run_cases.sh tile $(NEGATIVE_BUILD)/qrd_tile/cases.tsv $(TILE_CHECK_DEF) $< flow/tile \
	  $(NEGATIVE_BUILD)/qrd_tile/logs $(PNR) flow/checks/floorplan_tile.tcl || status=1; \
	$(CHECK_LAYOUT) flow/checks/run_cases.sh node $(NEGATIVE_BUILD)/qrd_node/cases.tsv $(NODE_CHECK_DEF) none flow/node \
	  $(NEGATIVE_BUILD)/qrd_node/logs $(PNR) flow/checks/floorplan_node.tcl || status=1; \
	exit $$status

# the node's cases alone, for a node whose tile is checked elsewhere
.PHONY: floorplan-check-node-negative
floorplan-check-node-negative: THREADS = 1
floorplan-check-node-negative:
	@test -f $(NODE_CHECK_DEF) || { echo "floorplan check: no $(NODE_CHECK_DEF)"; exit 1; }
	@$(PYTHON) flow/checks/bad_layouts.py node $(NODE_CHECK_DEF) $(NEGATIVE_BUILD)/qrd_node \
	  --settings tests/cases/checks/routing_node
	@$(CHECK_LAYOUT) flow/checks/run_cases.sh node $(NEGATIVE_BUILD)/qrd_node/cases.tsv $(NODE_CHECK_DEF) none flow/node \
	  $(NEGATIVE_BUILD)/qrd_node/logs $(PNR) flow/checks/floorplan_node.tcl

# four-state reset check
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_FILES := $(wildcard tb/models/*.sv) $(wildcard rtl/common/*.sv) rtl/tile/qrd_tile_pkg.sv \
	$(filter-out rtl/tile/qrd_tile_pkg.sv,$(wildcard rtl/tile/*.sv)) $(wildcard rtl/node/*.sv)
XCHECK_BENCH := tb/xcheck/qrd_node_xcheck_tb.sv
XCHECK_SIM = $(SIM) --top qrd_node_xcheck_tb --seed 1

# a run passes when the simulator exits 0 and the bench's last word is PASS
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(2) $(XCHECK_BENCH) > $(XCHECK_BUILD)/$(1).f
	@$(XCHECK_SIM) -f $(XCHECK_BUILD)/$(1).f $(3) > $(XCHECK_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -e '^XCHECK' -e 'ERROR' $(XCHECK_BUILD)/$(1).log | head -30; \
	if [ $$status -eq 0 ] && [ "$$(grep '^XCHECK' $(XCHECK_BUILD)/$(1).log | tail -1)" = "XCHECK PASS" ]; then \
	  echo "xcheck $(1): passed"; else echo "xcheck $(1): failed (exit $$status)"; exit 1; fi
endef

xcheck-node: $(XCHECK_FILES) $(XCHECK_BENCH)
	$(call xcheck_run,node,$(XCHECK_FILES),)

# the check must fail on a core reset shorter than the reset pipeline, and on
# a copy of the gather block whose chain_out_valid has lost its reset
XCHECK_MUTANT := $(XCHECK_BUILD)/mutant/qrd_node_gather.sv

$(XCHECK_MUTANT): rtl/node/qrd_node_gather.sv
	@mkdir -p $(@D)
	@sed '/^ *chain_out_valid <= 1.b0;$$/d' $< > $@
	@test $$(diff $< $@ | grep -c '^<') -eq 1 || { echo "xcheck: the reset of chain_out_valid was not found"; exit 1; }

define xcheck_expect_fail
	@$(XCHECK_SIM) -f $(XCHECK_BUILD)/$(1).f $(2) > $(XCHECK_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -m 3 '^XCHECK unknown' $(XCHECK_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^XCHECK unknown $(3) ' $(XCHECK_BUILD)/$(1).log; then \
	  echo "xcheck $(1): failed as expected"; else echo "xcheck $(1): not caught (exit $$status)"; exit 1; fi
endef

xcheck-node-negative: $(XCHECK_FILES) $(XCHECK_BENCH) $(XCHECK_MUTANT)
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_FILES) $(XCHECK_BENCH) > $(XCHECK_BUILD)/short_reset.f
	$(call xcheck_expect_fail,short_reset,+core_reset_cycles=4,chain_in_ready)
	@printf '%s\n' $(filter-out rtl/node/qrd_node_gather.sv,$(XCHECK_FILES)) $(XCHECK_MUTANT) $(XCHECK_BENCH) \
	  > $(XCHECK_BUILD)/gather_reset.f
	$(call xcheck_expect_fail,gather_reset,,chain_out_valid)

# scan shift through the tile's stitched chains
# the netlist is written from the stitched layout, and each chain's length and
# polarity come from its traced nets. the kit's cell models carry the RVT
# names, so each flavour gets a renamed copy.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS := $(foreach vt,L R SL,$(SCAN_BUILD)/cells/cells_$(vt).v)
SCAN_SIM = $(SIM) --top qrd_tile_shift_tb --seed 1

$(SCAN_BUILD)/cells/cells_%.v:
	@mkdir -p $(@D)
	@cat $(wildcard $(SCAN_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_MODELS)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	@test $$(grep -c '^module' $@) -gt 200 || { echo "scan shift: no cell models in $(SCAN_MODELS)"; exit 1; }

.PHONY: scan-shift-tile scan-shift-tile-negative $(SCAN_BUILD)/qrd_tile.v
scan-shift-tile scan-shift-tile-negative $(SCAN_BUILD)/qrd_tile.v: THREADS = 1

$(SCAN_BUILD)/qrd_tile.v:
	@test -f $(TILE_CHECK_DEF) || { echo "scan shift: no $(TILE_CHECK_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@$(CHECK_LAYOUT) CHECK_DEF=$(TILE_CHECK_DEF) SCAN_CHAINS=4 SCAN_PLUSARGS=$(@D)/chains.args SCAN_NETLIST=$@ \
	  $(PNR) flow/checks/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { grep -v -e '^\[INFO' -e '^read ' -e '^generated-by' $(@D)/netlist.log | tail -12; exit 1; }

define scan_run
	@printf '%s\n' $(SCAN_CELLS) $(2) flow/checks/qrd_tile_shift_tb.sv > $(SCAN_BUILD)/$(1).f
	@$(SCAN_SIM) -f $(SCAN_BUILD)/$(1).f $$(cat $(SCAN_BUILD)/chains.args) > $(SCAN_BUILD)/$(1).log 2>&1; \
	echo $$? > $(SCAN_BUILD)/$(1).status; grep -e '^SCAN' -e 'ERROR' $(SCAN_BUILD)/$(1).log
endef

scan-shift-tile: $(SCAN_CELLS) $(SCAN_BUILD)/qrd_tile.v
	$(call scan_run,tile,$(SCAN_BUILD)/qrd_tile.v)
	@if [ $$(cat $(SCAN_BUILD)/tile.status) -eq 0 ] && [ "$$(grep '^SCAN' $(SCAN_BUILD)/tile.log | tail -1)" = "SCAN PASS" ]; then \
	  echo "scan shift: passed"; else echo "scan shift: failed"; exit 1; fi

# the first scan flop of the netlist loses its scan enable, so it captures
# its functional input and every later bit of its chain is lost
scan-shift-tile-negative: $(SCAN_CELLS) $(SCAN_BUILD)/qrd_tile.v
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_BUILD)/qrd_tile.v > $(SCAN_BUILD)/qrd_tile_no_enable.v
	@test $$(diff $(SCAN_BUILD)/qrd_tile.v $(SCAN_BUILD)/qrd_tile_no_enable.v | grep -c '^<') -eq 1
	$(call scan_run,no_enable,$(SCAN_BUILD)/qrd_tile_no_enable.v)
	@if [ $$(cat $(SCAN_BUILD)/no_enable.status) -ne 0 ] && grep -q -E '^SCAN chain [0-9]+: .* [1-9][0-9]* wrong' $(SCAN_BUILD)/no_enable.log; then \
	  echo "scan shift: the broken chain is caught"; else echo "scan shift: the broken chain is not caught"; exit 1; fi
