# equivalence of the last netlists with the RTL, and the gate on flow results

CI_BUILD ?= $(BUILD)/ci
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= $(BUILD)/qrd_tile
NODE_BUILD ?= $(BUILD)/qrd_node

# the checker refuses paths through the build link, so its folders are real
CI_REAL := $(shell realpath -m $(CI_BUILD))
CI_TILE := $(CI_REAL)/qrd_tile
CI_NODE := $(CI_REAL)/qrd_node

# the node is laid out with the tile views that it was synthesized with
CI_TILE_VIEWS ?= $(firstword $(wildcard $(NODE_BUILD)/tile_views) $(TILE_BUILD)/views)

# liberty by flavour (L, R, SL) and corner
CI_CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
ci_flavour = $(if $(filter L,$(1)),LVT,$(if $(filter R,$(1)),RVT,SLVT))
ci_cell_libs = $(foreach vt,$(1),$(foreach group,$(CI_CELL_GROUPS), \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(call ci_flavour,$(vt))_$(2)_nldm_*.lib*))))

CI_PHYSICAL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L
CI_SCAN_LATCH := DLLx1_ASAP7_75t_L
CI_EQUIV_BUDGET ?= 1200

.PHONY: equiv-tile equiv-node equiv-tile-negative flow-gate-tile flow-gate-node flow-gate-negative \
  $(CI_NODE)/netlist/node.v

# equivalence
# synthesis runs again with its inner stages, which guide the checker. it
# gives the same netlist, byte for byte, as the flow's own run, and a
# difference is reported because the stages would then lead elsewhere.
define ci_synth_stages
	@mkdir -p $(1)/synth
	SYNTH_TOP=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) SYNTH_NETLIST=$(1)/synth/synth.v SYNTH_VT="$(5)" \
	  SYNTH_MACRO_LIBS="$(6)" SYNTH_PARAMETERS="$(7)" SYNTH_STAGES=$(1)/synth/stages \
	  $(SYNTH) > $(1)/synth/synth.log 2>&1 || { tail -5 $(1)/synth/synth.log; exit 1; }
	@if cmp -s $(1)/synth/synth.v $(8); then echo "equiv: synthesis with stages gives the flow's netlist $(8)"; \
	  else echo "equiv: WARNING synthesis with stages differs from $(8), the hints may not fit"; fi
endef

# the run passes on exit status 0 alone, and the fault run on a proven
# difference alone
define ci_equiv_run
	@rm -f $(1)/$(basename $(2)).json
	@(cd $(1) && $(EQUIV) $(2) > $(basename $(2)).out 2>&1); \
	  $(EQUIV_VERDICT) --work $(1) --job $(2) --status $$? $(3)
endef

TILE_EQUIV_LIBS = $(call ci_cell_libs,$(TILE_VT),SS)

# the routed netlist is written with the routed DEF
$(TILE_BUILD)/final.v: $(TILE_BUILD)/final.def
	@test -f $@

$(CI_TILE)/synth/synth.v: $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl
	$(call ci_synth_stages,$(CI_TILE),qrd_tile,$(TILE_SOURCES),$(TILE_SDC),$(TILE_VT),,,$(TILE_BUILD)/synth.v)

# scan outputs leave the comparison and the lockup latches become wires. the
# scan enable is held at 0 in the job.
$(CI_TILE)/netlist/final.v: $(TILE_BUILD)/final.v flow/ci/netlist_copy.py
	@mkdir -p $(@D)
	$(PYTHON) flow/ci/netlist_copy.py $< $@ --top qrd_tile --remove-output scan_out --scan-latch $(CI_SCAN_LATCH)

TILE_EQUIV_JOB = $(EQUIV_JOB) --work $(CI_TILE) --top qrd_tile --stages synth/stages \
  $(addprefix --lib ,$(TILE_EQUIV_LIBS)) --clock clk --constant scan_en=0 --remove-port scan_out \
  $(addprefix --ignore-cell ,$(CI_PHYSICAL_CELLS)) --budget $(CI_EQUIV_BUDGET)

equiv-tile: $(CI_TILE)/synth/synth.v $(CI_TILE)/netlist/final.v
	@$(TILE_EQUIV_JOB) --netlist netlist/final.v $(TILE_SOURCES)
	$(call ci_equiv_run,$(CI_TILE),job.yaml)

# one AND2 of the routed netlist turned into an OR2
$(CI_TILE)/netlist/fault.v: $(TILE_BUILD)/final.v flow/ci/netlist_copy.py
	@mkdir -p $(@D)
	$(PYTHON) flow/ci/netlist_copy.py $< $@ --top qrd_tile --remove-output scan_out --scan-latch $(CI_SCAN_LATCH) \
	  --change-cell AND2x2_ASAP7_75t_L:OR2x2_ASAP7_75t_L

equiv-tile-negative: $(CI_TILE)/synth/synth.v $(CI_TILE)/netlist/fault.v
	@$(TILE_EQUIV_JOB) --job fault.yaml --netlist netlist/fault.v $(TILE_SOURCES)
	$(call ci_equiv_run,$(CI_TILE),fault.yaml,--expect different)

# the node's last netlist: the routed one, or else one written from the
# placed database
NODE_EQUIV_LIBS = $(call ci_cell_libs,$(NODE_VT),SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(CI_TILE_VIEWS)/qrd_tile_ss.lib
NODE_LAST_NETLIST = $(firstword $(wildcard $(NODE_BUILD)/final.v) $(CI_NODE)/netlist/placed.v)

$(CI_NODE)/synth/synth.v: $(NODE_SOURCES) $(NODE_SYNTH_SDC) tools/synth.tcl $(CI_TILE_VIEWS)/qrd_tile_ss.lib
	$(call ci_synth_stages,$(CI_NODE),qrd_node,$(NODE_SOURCES),$(NODE_SYNTH_SDC),$(NODE_VT), \
	  $(CI_TILE_VIEWS)/qrd_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib,$(NODE_PARAMETERS),$(NODE_BUILD)/synth.v)

$(CI_NODE)/netlist/placed.v: $(NODE_BUILD)/placed.def flow/ci/write_netlist.tcl
	@mkdir -p $(@D)
	CI_DB=$(NODE_BUILD)/placed.odb CI_NETLIST=$@ $(PNR) flow/ci/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }

# the copy is made on every run, since its source can change from the placed
# to the routed netlist. the tiles and SRAMs are compared at their pins, and
# the tiles' scan inputs are tied to 0 as in the RTL, since the tile's own
# proof holds them unread.
$(CI_NODE)/netlist/node.v: $(NODE_LAST_NETLIST) flow/ci/netlist_copy.py
	@mkdir -p $(@D)
	@echo "equiv: node netlist $<"
	$(PYTHON) flow/ci/netlist_copy.py $< $@ --top qrd_node --remove-output scan_out --scan-latch $(CI_SCAN_LATCH) \
	  --tie-input qrd_tile:scan_in

equiv-node: $(CI_NODE)/synth/synth.v $(CI_NODE)/netlist/node.v
	@$(EQUIV_JOB) --work $(CI_NODE) --top qrd_node --stages synth/stages --netlist netlist/node.v \
	  $(addprefix --lib ,$(NODE_EQUIV_LIBS)) --clock clk --clock hclk --constant scan_en=0 --remove-port scan_out \
	  $(addprefix --ignore-cell ,$(CI_PHYSICAL_CELLS)) --budget $(CI_EQUIV_BUDGET) $(NODE_SOURCES)
	$(call ci_equiv_run,$(CI_NODE),job.yaml)

# flow gate
# the routed database where there is one, else the placed one. a waiver is a
# row of signoff/pending.
GATE_PENDING := signoff/pending
ci_last_db = $(firstword $(wildcard $(1)/final.odb) $(1)/placed.odb)
ci_routed = $(if $(filter %/final.odb,$(1)),1,0)

# a pass needs exit status 0 and the result line
define ci_gate
	@mkdir -p $(2)
	@test -f $(3) || { echo "flow gate: no database $(3)"; exit 1; }
	@set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) CORNERS="slow fast" GATE_DESIGN=$(1) GATE_DB=$(3) \
	  GATE_ROUTED=$(call ci_routed,$(3)) GATE_SPEF=$(basename $(3)).spef GATE_SDC=$(4) GATE_PENDING=$(GATE_PENDING) \
	  GATE_REPORTS=$(2) $(5) $(PNR) flow/ci/flow_gate.tcl 2>&1 | tee $(2)/gate.log \
	  | grep -v -e '^\[INFO' -e '^read ' -e '^wrote ' -e '^generated-by' -e '^Total ' -e '^ *M[0-9]' -e '^---' -e '^ *[0-9]*$$' -e '^Up-via'
	@grep -q '^flow gate .*: PASS' $(2)/gate.log
endef

flow-gate-tile:
	$(call ci_gate,qrd_tile,$(CI_TILE)/gate,$(call ci_last_db,$(TILE_BUILD)),$(TILE_SDC),GATE_FLOW=flow/tile ASAP7_VT="$(TILE_VT)")

# inputs that the sign-off configuration allows as unread
ci_unread = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(n for a in tomllib.load(open(sys.argv[1], "rb")).get("allow", []) if a["what"] == "unread_input" for n in a["names"]))' $(1))

GATE_UNREAD_NODE ?= $(call ci_unread,signoff/qrd_node.toml)

flow-gate-node:
	$(call ci_gate,qrd_node,$(CI_NODE)/gate,$(call ci_last_db,$(NODE_BUILD)),$(NODE_SDC),GATE_FLOW=flow/node ASAP7_VT="$(NODE_VT)" TILE_VIEWS=$(CI_TILE_VIEWS) GATE_UNREAD="$(GATE_UNREAD_NODE)" GATE_OUTPUTS=flow/node/eco_outputs.tcl)

# with only the address bits listed as unread, the other unread inputs must
# fail the gate
.PHONY: flow-gate-node-negative
flow-gate-node-negative:
	@$(MAKE) --no-print-directory flow-gate-node GATE_UNREAD_NODE="ahb_haddr" CI_NODE=$(CI_NODE)/gate_unread \
	  > $(CI_REAL)/gate_unread.out 2>&1; status=$$?; grep -e '^FAIL' -e '^flow gate' $(CI_REAL)/gate_unread.out; \
	  test $$status -ne 0 && grep -q -E '^FAIL +unconstrained +47,' $(CI_REAL)/gate_unread.out \
	  || { echo "flow gate negative: the unread inputs were not caught"; exit 1; }
	@echo "flow gate negative: inputs missing from the unread list fail the gate"


# a copy of the tile's database with a cell off its site and a VDD pin
# disconnected, and a copy of its SDC with a port that does not exist. the
# gate must fail on each of these three items, and on a routed database also
# on the router markers that the moved cell draws.
GATE_FAULT := $(CI_TILE)/gate_fault
GATE_FAULT_SOURCE = $(call ci_last_db,$(TILE_BUILD))

flow-gate-negative:
	@mkdir -p $(GATE_FAULT)
	@test -f $(GATE_FAULT_SOURCE) || { echo "flow gate: no database $(GATE_FAULT_SOURCE)"; exit 1; }
	@if [ -f $(basename $(GATE_FAULT_SOURCE)).spef ]; then \
	  ln -sf $(abspath $(basename $(GATE_FAULT_SOURCE)).spef) $(GATE_FAULT)/$(notdir $(basename $(GATE_FAULT_SOURCE))).spef; fi
	@GATE_DB=$(GATE_FAULT_SOURCE) GATE_FAULT_DB=$(GATE_FAULT)/$(notdir $(GATE_FAULT_SOURCE)) $(PNR) flow/ci/gate_faults.tcl \
	  > $(GATE_FAULT)/faults.log 2>&1 || { tail -5 $(GATE_FAULT)/faults.log; exit 1; }
	@grep '^fault:' $(GATE_FAULT)/faults.log
	@{ cat $(TILE_SDC); echo 'set_input_delay 0 -clock clk [get_ports no_such_port]'; } > $(GATE_FAULT)/fault.sdc
	@$(MAKE) --no-print-directory flow-gate-tile TILE_BUILD=$(GATE_FAULT) TILE_SDC=$(GATE_FAULT)/fault.sdc \
	  CI_TILE=$(GATE_FAULT)/run > $(GATE_FAULT)/gate.out 2>&1; status=$$?; \
	  grep -e '^FAIL' -e '^flow gate' $(GATE_FAULT)/gate.out; \
	  test $$status -ne 0 || { echo "flow gate negative: the gate passed a faulty database"; exit 1; }; \
	  items="placement supply sdc"; case "$(GATE_FAULT_SOURCE)" in *final.odb) items="$$items drc";; esac; \
	  for item in $$items; do \
	    grep -q -E "^FAIL +$$item " $(GATE_FAULT)/gate.out || { echo "flow gate negative: no failure of $$item"; exit 1; }; done; \
	  echo "flow gate negative: failed on $$items as expected"
