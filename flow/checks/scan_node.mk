PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_NODE_DEF ?= $(BUILD)/qrd_node/final.def
SCAN_NODE_TILE_DEF ?= $(BUILD)/qrd_tile/final.def
SCAN_NODE_STITCH ?= $(dir $(SCAN_NODE_DEF))scan_chains.tsv
SCAN_NODE_TILE_STITCH ?= $(dir $(SCAN_NODE_TILE_DEF))scan_chains.tsv
SCAN_NODE_TILE_VIEWS ?= $(BUILD)/qrd_tile/views
SCAN_NODE_BUILD ?= $(BUILD)/scan_node
SCAN_NODE_TIMEOUT ?= 1200
SCAN_NODE_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_NODE_CELLS := $(foreach vt,L R SL,$(SCAN_NODE_BUILD)/cells/cells_$(vt).v)
SCAN_NODE_SRAM := tb/models/fakeram7_64x256.sv
SCAN_NODE_SIM = timeout $(SCAN_NODE_TIMEOUT) $(SIM_PARALLEL) --top qrd_node_shift_tb --seed 1
SCAN_NODE_LOG_FILTER = grep -v -e '^\[INFO' -e '^read ' -e '^generated-by'

.PHONY: scan-shift-node scan-shift-node-negative scan-shift-node-scan-en-negative $(SCAN_NODE_BUILD)/qrd_tile.v \
  $(SCAN_NODE_BUILD)/qrd_node.v
scan-shift-node scan-shift-node-negative scan-shift-node-scan-en-negative $(SCAN_NODE_BUILD)/qrd_tile.v \
  $(SCAN_NODE_BUILD)/qrd_node.v: THREADS = 2

# cell models
# the kit's models carry the RVT names, so each flavour gets a renamed copy
$(SCAN_NODE_BUILD)/cells/cells_%.v:
	@mkdir -p $(@D)
	@cat $(wildcard $(SCAN_NODE_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_NODE_MODELS)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	@test $$(grep -c '^module' $@) -gt 200 || { echo "scan shift node: no cell models in $(SCAN_NODE_MODELS)"; exit 1; }

# netlists
# each is written from its routed layout, and each chain's length and polarity
# come from the traced nets. the node's figures add those of the tile chains
# that each chain passes, and are held against both stitch records.
$(SCAN_NODE_BUILD)/qrd_tile.v:
	@for file in $(SCAN_NODE_TILE_DEF) $(SCAN_NODE_TILE_STITCH); do \
	  test -f $$file || { echo "scan shift node: no $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/tile_chains.args
	@set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SCAN_NODE_TILE_DEF) SCAN_CHAINS=4 \
	  SCAN_PLUSARGS=$(@D)/tile_chains.args SCAN_NETLIST=$@ \
	  $(PNR) flow/checks/scan_netlist.tcl 2>&1 | tee $(@D)/tile_netlist.log | $(SCAN_NODE_LOG_FILTER)

$(SCAN_NODE_BUILD)/qrd_node.v: $(SCAN_NODE_BUILD)/qrd_tile.v
	@for file in $(SCAN_NODE_DEF) $(SCAN_NODE_STITCH) $(SCAN_NODE_TILE_VIEWS)/qrd_tile.lef; do \
	  test -f $$file || { echo "scan shift node: no $$file"; exit 1; }; done
	@rm -f $@ $(@D)/chains.args $(@D)/chains.tsv
	@set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(SCAN_NODE_TILE_VIEWS) CHECK_DEF=$(SCAN_NODE_DEF) SCAN_CHAINS=17 \
	  SCAN_TILE_CHAINS=$(@D)/tile_chains.args SCAN_TILE_STITCH=$(SCAN_NODE_TILE_STITCH) SCAN_NODE_STITCH=$(SCAN_NODE_STITCH) \
	  SCAN_PLUSARGS=$(@D)/chains.args SCAN_CHAIN_TABLE=$(@D)/chains.tsv SCAN_NETLIST=$@ \
	  $(PNR) flow/checks/scan_node.tcl 2>&1 | tee $(@D)/node_netlist.log | $(SCAN_NODE_LOG_FILTER)

# a run passes when the simulator exits 0 within its time, the bench has
# checked scan_en at the clock edges and it ends with SCAN PASS
define scan_node_run
	@test -f $(SCAN_NODE_SRAM) || { echo "scan shift node: no $(SCAN_NODE_SRAM)"; exit 1; }
	@printf '%s\n' $(SCAN_NODE_CELLS) $(SCAN_NODE_SRAM) $(2) flow/checks/qrd_node_shift_tb.sv > $(SCAN_NODE_BUILD)/$(1).f
	@start=$$(date +%s); \
	$(SCAN_NODE_SIM) -f $(SCAN_NODE_BUILD)/$(1).f $$(cat $(SCAN_NODE_BUILD)/chains.args) $(3) > $(SCAN_NODE_BUILD)/$(1).log 2>&1; \
	status=$$?; echo $$status > $(SCAN_NODE_BUILD)/$(1).status; grep -e '^SCAN' -e 'ERROR' $(SCAN_NODE_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "scan shift node: the simulation did not finish in $(SCAN_NODE_TIMEOUT) s"; fi; \
	echo "scan shift node: $(1) ran $$(( $$(date +%s) - start )) s, exit $$status"
endef

scan-shift-node: $(SCAN_NODE_CELLS) $(SCAN_NODE_BUILD)/qrd_node.v
	$(call scan_node_run,node,$(SCAN_NODE_BUILD)/qrd_tile.v $(SCAN_NODE_BUILD)/qrd_node.v)
	@if [ $$(cat $(SCAN_NODE_BUILD)/node.status) -eq 0 ] && [ $$(grep -c '^SCAN chain' $(SCAN_NODE_BUILD)/node.log) -eq 17 ] \
	  && grep -q -E '^SCAN scan_en: [1-9][0-9]* clk and [1-9][0-9]* hclk edges checked, 1 and 1 of them in capture' $(SCAN_NODE_BUILD)/node.log \
	  && [ "$$(grep '^SCAN' $(SCAN_NODE_BUILD)/node.log | tail -1)" = "SCAN PASS" ]; then \
	  echo "scan shift node: passed"; else echo "scan shift node: failed"; exit 1; fi

# the first tile instance of the node's netlist takes a copy of the tile whose
# first scan flop has lost its scan enable. the node chain through that tile
# must fail, and only that chain. behind the tile the chain unloads wrong
# bits, or unknown ones where the node's own flops follow the tile, since
# the broken flop captures a value that reset never set.
scan-shift-node-negative: $(SCAN_NODE_CELLS) $(SCAN_NODE_BUILD)/qrd_node.v
	@sed -e 's/^module qrd_tile /module qrd_tile_no_enable /' -e "0,/\.SE([^)]*)/s//.SE(1'b0)/" \
	  $(SCAN_NODE_BUILD)/qrd_tile.v > $(SCAN_NODE_BUILD)/qrd_tile_no_enable.v
	@test $$(diff $(SCAN_NODE_BUILD)/qrd_tile.v $(SCAN_NODE_BUILD)/qrd_tile_no_enable.v | grep -c '^<') -eq 2
	@sed '0,/^ qrd_tile /s// qrd_tile_no_enable /' $(SCAN_NODE_BUILD)/qrd_node.v > $(SCAN_NODE_BUILD)/qrd_node_no_enable.v
	@test $$(diff $(SCAN_NODE_BUILD)/qrd_node.v $(SCAN_NODE_BUILD)/qrd_node_no_enable.v | grep -c '^<') -eq 1
	$(call scan_node_run,no_enable,$(SCAN_NODE_BUILD)/qrd_tile.v $(SCAN_NODE_BUILD)/qrd_tile_no_enable.v $(SCAN_NODE_BUILD)/qrd_node_no_enable.v)
	@tile=$$(sed -n 's/^ qrd_tile_no_enable \\\([^ ]*\) .*/\1/p' $(SCAN_NODE_BUILD)/qrd_node_no_enable.v); \
	chain=$$(awk -F'\t' -v tile="$$tile" '$$5 == tile { print $$1 }' $(SCAN_NODE_BUILD)/chains.tsv); \
	echo "scan shift node: $$tile broken, on chain $${chain:-none}"; \
	if [ -n "$$chain" ] && [ $$(cat $(SCAN_NODE_BUILD)/no_enable.status) -eq 1 ] \
	  && grep -q -E "^SCAN chain $$chain: .* ([1-9][0-9]* wrong|0 wrong, [1-9][0-9]* unknown)" $(SCAN_NODE_BUILD)/no_enable.log \
	  && grep -q 'SCAN FAIL: 1 of 17 chains' $(SCAN_NODE_BUILD)/no_enable.log; then \
	  echo "scan shift node: the broken chain is caught"; else echo "scan shift node: the broken chain is not caught"; exit 1; fi

# scan_en falls 1 ns before the capture edge. the bench must flag exactly
# that edge of clk and of hclk, while every chain still flushes clean.
scan-shift-node-scan-en-negative: $(SCAN_NODE_CELLS) $(SCAN_NODE_BUILD)/qrd_node.v
	$(call scan_node_run,scan_en_late,$(SCAN_NODE_BUILD)/qrd_tile.v $(SCAN_NODE_BUILD)/qrd_node.v,+scan_en_lead=1)
	@log=$(SCAN_NODE_BUILD)/scan_en_late.log; \
	if [ $$(cat $(SCAN_NODE_BUILD)/scan_en_late.status) -eq 1 ] \
	  && [ $$(grep -c -E '^SCAN chain [0-9]+: .* 0 wrong, 0 unknown' $$log) -eq 17 ] \
	  && [ $$(grep -c 'SCAN scan_en changed 1.000 ns before the clk edge' $$log) -eq 1 ] \
	  && [ $$(grep -c 'SCAN scan_en changed 1.000 ns before the hclk edge' $$log) -eq 1 ] \
	  && grep -q 'SCAN FAIL: 2 clock edges less than 1.418 ns after a scan_en change' $$log; then \
	  echo "scan shift node: the late scan_en is caught"; else echo "scan shift node: the late scan_en is not caught"; exit 1; fi

# the late scan_en goes with the broken chain wherever that negative runs
scan-shift-node-negative: scan-shift-node-scan-en-negative
