GDS_XOR_FIRST ?= $(BUILD)/qrd_tile/final.gds
GDS_XOR_SECOND ?= $(BUILD)/qrd_tile/final.gds
GDS_XOR_TOP ?=
GDS_XOR_NEGATIVE_GDS ?= $(BUILD)/qrd_tile/final.gds
GDS_XOR_NEGATIVE_LAYER ?= 20/0
GDS_XOR_BUILD ?= $(BUILD)/gds_xor
GDS_XOR = $(PYTHON) flow/checks/gds_xor.py --threads $(THREADS) $(if $(GDS_XOR_TOP),--top $(GDS_XOR_TOP))

.PHONY: gds-xor gds-xor-negative

# layer by layer against another build of the same DEF
gds-xor:
	@mkdir -p $(GDS_XOR_BUILD)
	@set -o pipefail; $(GDS_XOR) $(GDS_XOR_FIRST) $(GDS_XOR_SECOND) | tee $(GDS_XOR_BUILD)/xor.log

# one wire of the top cell moved by 100 nm must show as a difference
gds-xor-negative:
	@test -f $(GDS_XOR_NEGATIVE_GDS) || { echo "gds xor: no $(GDS_XOR_NEGATIVE_GDS)"; exit 1; }
	@mkdir -p $(GDS_XOR_BUILD)
	@$(PYTHON) flow/checks/gds_shift.py $(GDS_XOR_NEGATIVE_GDS) $(GDS_XOR_BUILD)/moved.gds --layer $(GDS_XOR_NEGATIVE_LAYER)
	@status=0; $(GDS_XOR) $(GDS_XOR_NEGATIVE_GDS) $(GDS_XOR_BUILD)/moved.gds > $(GDS_XOR_BUILD)/moved.log 2>&1 || status=$$?; \
	grep -E '^ *$(GDS_XOR_NEGATIVE_LAYER) |^xor: [0-9]+ differences' $(GDS_XOR_BUILD)/moved.log; \
	if [ $$status -eq 1 ] && grep -q -E '^xor: [1-9][0-9]* differences' $(GDS_XOR_BUILD)/moved.log; then \
	  echo "gds xor: the moved wire is caught"; else echo "gds xor: the moved wire is not caught (exit $$status)"; exit 1; fi
