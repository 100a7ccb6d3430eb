# spare cells of revision 2.1, judged from the routed DEF and netlist

SPARES_DEF ?= $(BUILD)/qrd_node16_r21/final.def
SPARES_NETLIST ?= $(BUILD)/qrd_node16_r21/final.v
SPARES_BUILD ?= $(BUILD)/checks_node16_r21/spares
SPARES_REPORT ?= $(BUILD)/qrd_node16_r21/views/qrd_node_spares.rpt
SPARES_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SPARES_TILE_LEF ?= $(BUILD)/qrd_tile/views/qrd_tile.lef
SPARES_LEFS = $(foreach vt,L R SL,$(SPARES_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPARES_PLATFORM)/lef/fakeram7_64x256.lef $(SPARES_TILE_LEF)
SPARES_CHECK = $(PYTHON) flow/checks/spares.py $(addprefix --lef ,$(SPARES_LEFS))

.PHONY: spares-report spares-check spares-check-negative

spares-report:
	@$(SPARES_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --report $(SPARES_REPORT)

spares-check:
	@mkdir -p $(SPARES_BUILD)
	@set -o pipefail; $(SPARES_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --check \
	  | tee $(SPARES_BUILD)/check.log

# every planted copy must fail, and with the message of its own fault
spares-check-negative:
	@for file in $(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_TILE_LEF); do \
	  test -f $$file || { echo "spares check: no $$file"; exit 1; }; done
	@$(PYTHON) flow/checks/bad_spares.py $(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_BUILD)/negative \
	  --tile-lef $(SPARES_TILE_LEF)
	@caught=0; missed=0; \
	while IFS=$$'\t' read -r name layout netlist message; do \
	  log=$(SPARES_BUILD)/negative/$$name.log; \
	  $(SPARES_CHECK) --def $$layout --netlist $$netlist --check > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -E -- "$$message" $$log; then \
	    caught=$$((caught + 1)); verdict="failed as expected"; \
	  else \
	    missed=$$((missed + 1)); verdict="not caught (exit $$status)"; \
	  fi; \
	  printf '%-18s %s\n' $$name "$$verdict"; \
	  grep -m 1 -E -- "$$message" $$log | cut -c 1-150 | sed 's/^/    /'; \
	done < $(SPARES_BUILD)/negative/cases.tsv; \
	echo "spares check: $$caught planted faults caught, $$missed missed"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]
