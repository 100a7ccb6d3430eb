# flat timing of the node through its tiles, from the routed netlists and
# their parasitics

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_NODE ?= $(BUILD)/qrd_node
FLAT_TILE ?= $(BUILD)/qrd_tile
FLAT_SDC ?= constraints/qrd_node.sdc
FLAT_CORNERS ?= SS FF
FLAT_TILES ?= 10
FLAT_BUILD ?= $(BUILD)/flat
FLAT_TILE_VIEWS ?= $(FLAT_TILE)/views

FLAT_INPUTS = $(FLAT_NODE)/final.v $(FLAT_NODE)/final.spef $(FLAT_TILE)/final.v $(FLAT_TILE)/final.spef $(FLAT_SDC)
FLAT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
flat_liberty = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
  $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
  $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)) $(FLAT_LIB_DIR)/fakeram7_64x256.lib

.PHONY: flat-timing flat-timing-negative flat-structure flat-corners

flat-timing flat-timing-negative flat-structure flat-corners: THREADS = 2

flat-timing: flat-structure flat-corners
	@$(PYTHON) flow/flat/summary.py --structure $(FLAT_BUILD)/structure.txt --stages $(FLAT_BUILD)/stages.tsv \
	  $(foreach corner,$(FLAT_CORNERS),--corner $(corner) $(FLAT_BUILD)/$(corner)) --tiles $(FLAT_TILES) \
	  --input node-netlist $(FLAT_NODE)/final.v --input node-spef $(FLAT_NODE)/final.spef \
	  --input tile-netlist $(FLAT_TILE)/final.v --input tile-spef $(FLAT_TILE)/final.spef --input sdc $(FLAT_SDC) \
	  --output $(FLAT_BUILD)/flat_timing.txt

# register stages of the scatter and gather paths, from the netlists alone
flat-structure:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: no $$file"; exit 1; }; done
	@test $(words $(call flat_liberty,SS)) -eq 11 || { echo "flat timing: SS Liberty incomplete in $(FLAT_LIB_DIR)"; exit 1; }
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/stages.tsv $(FLAT_BUILD)/structure.txt
	@$(PYTHON) flow/flat/stages.py --node $(FLAT_NODE)/final.v --tile $(FLAT_TILE)/final.v \
	  --liberty $(call flat_liberty,SS) --stages $(FLAT_BUILD)/stages.tsv --report $(FLAT_BUILD)/structure.txt

# one session a corner, since a second corner in the same session would mix
# clock latencies. the constraints are resolved on the node with its tile
# views first, then read into the flat design.
FLAT_SESSION = FLAT_NODE_NETLIST=$(FLAT_NODE)/final.v FLAT_NODE_SPEF=$(FLAT_NODE)/final.spef \
  FLAT_TILE_NETLIST=$(FLAT_TILE)/final.v FLAT_TILE_SPEF=$(FLAT_TILE)/final.spef FLAT_STAGES=$(FLAT_BUILD)/stages.tsv

flat-corners: flat-structure
	@set -e; for corner in $(FLAT_CORNERS); do \
	  case $$corner in SS) libs="$(call flat_liberty,SS)";; FF) libs="$(call flat_liberty,FF)";; \
	    *) echo "flat timing: no libraries for corner $$corner"; exit 1;; esac; \
	  test $$(echo $$libs | wc -w) -eq 11 || { echo "flat timing: $$corner Liberty incomplete"; exit 1; }; \
	  out=$(FLAT_BUILD)/$$corner; rm -rf $$out; mkdir -p $$out; \
	  view=$(FLAT_TILE_VIEWS)/qrd_tile_$$(echo $$corner | tr A-Z a-z).lib; \
	  test -f $$view || { echo "flat timing: no $$view"; exit 1; }; \
	  $(FLAT_SESSION) FLAT_TILE_VIEW=$$view FLAT_LIBERTY="$$libs" FLAT_SDC=$(FLAT_SDC) FLAT_RESOLVED_SDC=$$out/constraints.sdc \
	    $(PNR) flow/flat/flat_sdc.tcl > $$out/sdc.log 2>&1 \
	    || { tail -8 $$out/sdc.log; echo "flat timing: $$corner constraints failed"; exit 1; }; \
	  $(FLAT_SESSION) FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_LIBERTY="$$libs" FLAT_RESOLVED_SDC=$$out/constraints.sdc \
	    $(PNR) flow/flat/flat_sta.tcl > $$out/sta.log 2>&1 \
	    || { tail -8 $$out/sta.log; echo "flat timing: $$corner timing failed"; exit 1; }; \
	  echo "flat timing: $$corner timed"; \
	done

# each fault case must give the failure that it plants, and no failure of
# another kind
FLAT_NEGATIVE = $(FLAT_BUILD)/negative
FLAT_STAGE_FAULT = ^FAIL scatter tile 0: g_tile\[0\][^ ]* is
FLAT_SLACK_FAULT = ^FAIL SS [a-z_]+ (tile [0-9]+ stage [1-4] )?(setup|hold): slack -[0-9]

define flat_expect_fail
	@$(MAKE) --no-print-directory flat-timing $(2) FLAT_BUILD=$(FLAT_NEGATIVE)/$(1) > $(FLAT_NEGATIVE)/$(1).log 2>&1; \
	  status=$$?; grep -m 2 -E '$(4)' $(FLAT_NEGATIVE)/$(1)/$(3); \
	  if [ $$status -ne 0 ] && grep -q -E '$(4)' $(FLAT_NEGATIVE)/$(1)/$(3) \
	    && ! grep '^FAIL' $(FLAT_NEGATIVE)/$(1)/$(3) | grep -q -v -E '$(5)'; then \
	    echo "flat timing $(1): fails as it must"; \
	  else echo "flat timing $(1): not caught as such (exit $$status)"; exit 1; fi
endef

flat-timing-negative:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: no $$file"; exit 1; }; done
	@mkdir -p $(FLAT_NEGATIVE)/extra_stage $(FLAT_NEGATIVE)/skip_stage $(FLAT_NEGATIVE)/tight_clock $(FLAT_NEGATIVE)/late_outputs
	@for case in extra_stage skip_stage; do \
	  $(PYTHON) tests/cases/flat/bad_netlist.py $$case $(FLAT_NODE)/final.v $(FLAT_NEGATIVE)/$$case/final.v || exit 1; \
	  ln -sf $(realpath $(FLAT_NODE)/final.spef) $(FLAT_NEGATIVE)/$$case/final.spef; done
	@$(PYTHON) tests/cases/flat/tight_clock.py $(FLAT_SDC) $(FLAT_NEGATIVE)/tight_clock/qrd_node.sdc
	$(call flat_expect_fail,extra_stage,FLAT_NODE=$(FLAT_NEGATIVE)/extra_stage FLAT_TILE_VIEWS=$(FLAT_TILE_VIEWS),structure.txt,$(FLAT_STAGE_FAULT) 5 edges from an SRAM,$(FLAT_STAGE_FAULT) 5 edges)
	$(call flat_expect_fail,skip_stage,FLAT_NODE=$(FLAT_NEGATIVE)/skip_stage FLAT_TILE_VIEWS=$(FLAT_TILE_VIEWS),structure.txt,$(FLAT_STAGE_FAULT) 3 edges from an SRAM,$(FLAT_STAGE_FAULT) 3 edges)
	$(call flat_expect_fail,tight_clock,FLAT_SDC=$(FLAT_NEGATIVE)/tight_clock/qrd_node.sdc FLAT_CORNERS=SS,flat_timing.txt,^FAIL SS all setup: slack -[0-9],$(FLAT_SLACK_FAULT))
	@$(PYTHON) tests/cases/flat/late_outputs.py $(FLAT_SDC) $(FLAT_NEGATIVE)/late_outputs/qrd_node.sdc
	$(call flat_expect_fail,late_outputs,FLAT_SDC=$(FLAT_NEGATIVE)/late_outputs/qrd_node.sdc FLAT_CORNERS=SS,flat_timing.txt,^FAIL SS all setup: slack -[0-9.]+ ps at chain_(out_[a-z]+(\[[0-9]+\])?|in_ready)$$,$(FLAT_SLACK_FAULT))
