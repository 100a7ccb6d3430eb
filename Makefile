# diepholzan-qrd build
.DEFAULT_GOAL := all
SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

-include tools/tools.mk
-include model/model.mk
-include model/schedule.mk
-include formal/cordic.mk
-include formal/survivors/survivors.mk
-include tb/tile_ctl/tile_ctl.mk
-include tb/bench.mk
-include flow/tile/tile.mk
-include flow/node/node.mk
-include flow/node/views.mk
-include flow/checks.mk
-include flow/checks/spares.mk
-include flow/checks/scan_node.mk
-include flow/checks/gds_xor.mk
-include flow/flat/flat.mk
-include flow/ci.mk
-include eco/counter_clear/eco.mk
-include flow/node16/node16.mk
-include flow/node16/r21.mk

SIGNOFF_JOBS ?= 4
CI_BUILD := $(BUILD)/ci

.PHONY: all model ci ci-model ci-layout ci-function ci-function-tile ci-function-node ci-function-eco1 ci-function-node16 ci-function-r21 ci-tile \
  ci-node ci-node16 ci-r21 ci-eco1 signoff signoff-tile signoff-node signoff-eco1 signoff-node16 signoff-r21 release \
  release-tile release-node release-eco1 release-node16 release-r21 views clean

all: model tile-route node-route eco1-route node16-route r21-route

model: model-test model-vectors-check schedule-model

# the test command of the repository: the function runs go beside the
# layouts, the ten-tile node's and revision 2.1's flows follow the tile's
# views side by side, and the ECO follows the ten-tile node's layout
ci: ci-model
	$(MAKE) -j 5 ci-function-tile ci-function-node ci-function-eco1 ci-function-r21 ci-layout

ci-layout: ci-tile
	$(MAKE) -j 2 ci-node ci-r21
	$(MAKE) ci-eco1

ci-model: model-test model-vectors-check schedule-model pick-model pick-model-negative prove-stage prove-stage-negative

ci-function: ci-function-tile ci-function-node

ci-function-tile:
	mkdir -p $(CI_BUILD)
	signoff run signoff/qrd_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tile-function > $(CI_BUILD)/tile-function.log 2>&1 || { tail -30 $(CI_BUILD)/tile-function.log; exit 1; }
	tail -3 $(CI_BUILD)/tile-function.log

ci-function-node:
	mkdir -p $(CI_BUILD)
	signoff run signoff/qrd_node.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/node-function > $(CI_BUILD)/node-function.log 2>&1 || { tail -30 $(CI_BUILD)/node-function.log; exit 1; }
	tail -3 $(CI_BUILD)/node-function.log

ci-function-node16: node16-sources
	mkdir -p $(CI_BUILD)
	signoff run $(NODE16_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/node16-function > $(CI_BUILD)/node16-function.log 2>&1 || { tail -30 $(CI_BUILD)/node16-function.log; exit 1; }
	tail -3 $(CI_BUILD)/node16-function.log

ci-function-r21: node16-sources
	mkdir -p $(CI_BUILD)
	signoff run $(R21_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/r21-function > $(CI_BUILD)/r21-function.log 2>&1 || { tail -30 $(CI_BUILD)/r21-function.log; exit 1; }
	tail -3 $(CI_BUILD)/r21-function.log

ci-function-eco1: eco1-sources
	mkdir -p $(CI_BUILD)
	signoff run signoff/qrd_node_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_BUILD)/eco1-function > $(CI_BUILD)/eco1-function.log 2>&1 || { tail -30 $(CI_BUILD)/eco1-function.log; exit 1; }
	tail -3 $(CI_BUILD)/eco1-function.log

ci-tile:
	$(MAKE) -j 1 tile-route tile-views tile-early floorplan-check-tile scan-shift-tile flow-gate-tile flow-gate-negative equiv-tile

ci-node:
	$(MAKE) -j 1 node-route node-early floorplan-check-node floorplan-check-negative bumps-check-node bumps-check-node-negative \
	  xcheck-node scan-shift-node scan-shift-node-negative flow-gate-node flow-gate-node-negative \
	  flat-timing flat-timing-negative equiv-node

ci-eco1:
	$(MAKE) -j 1 eco1-edit equiv-eco1

ci-node16:
	$(MAKE) -j 1 node16-route node16-early node16-floorplan-check node16-floorplan-check-negative node16-bumps-check \
	  node16-bumps-check-negative node16-xcheck node16-scan-shift node16-scan-shift-negative node16-flow-gate \
	  node16-flow-gate-negative node16-flat-timing node16-flat-timing-negative equiv-node16

ci-r21:
	$(MAKE) -j 1 r21-route r21-early r21-floorplan-check r21-floorplan-check-negative r21-bumps-check \
	  r21-bumps-check-negative r21-xcheck r21-scan-shift r21-scan-shift-negative r21-flow-gate \
	  r21-flow-gate-negative r21-flat-timing r21-flat-timing-negative spares-check spares-check-negative equiv-r21

# full sign-off of every level, the ECO and revision 2.1, outside CI. the
# node layouts go side by side after the tile's sign-off, release 2.0's among
# them, which is rebuilt to be compared and not signed off again. the node
# sign-offs then run one at a time with more jobs each. two of them side by
# side ran out of the machine's 48 GB, with a main process of 13 to 15 GB
# each and proofs of up to 7 GB beside it. the last step compares every
# release's DEF and GDS with the committed checksums.
SIGNOFF_NODE_JOBS ?= 12
signoff: signoff-tile
	$(MAKE) -j 2 node-gds eco1-gds
	$(MAKE) -j 2 node16-gds r21-gds
	$(MAKE) -j 1 SIGNOFF_JOBS=$(SIGNOFF_NODE_JOBS) signoff-eco1
	$(MAKE) -j 1 SIGNOFF_JOBS=$(SIGNOFF_NODE_JOBS) signoff-r21
	$(MAKE) release-sums-check

signoff-tile: tile-signoff scan-shift-tile floorplan-check-tile

signoff-node: node-signoff floorplan-check-node bumps-check-node xcheck-node scan-shift-node flat-timing \
  liberty-check-node

# release 1.1 is signed off on the ECO's layout, after the frozen node
signoff-eco1: signoff-node
	$(MAKE) eco1-signoff eco1-checks equiv-eco1

signoff-node16: node16-sources
	$(MAKE) node16-gds
	$(MAKE) node16-signoff node16-checks equiv-node16

signoff-r21: node16-sources
	$(MAKE) r21-gds
	$(MAKE) r21-signoff r21-checks equiv-r21

# checksums of every release's final DEF and GDS
# release-sums writes them from the current builds, once a release is
# signed off; release-sums-check fails on any file that differs or is missing
RELEASE_SUMS := runs/releases.sha256
RELEASE_LEVELS := qrd_tile qrd_node qrd_node_eco1 qrd_node16 qrd_node16_r21

.PHONY: release-sums release-sums-check
release-sums:
	@{ echo "# SHA-256 of each release's final DEF and GDS, written by make release-sums"; \
	  for level in $(RELEASE_LEVELS); do sha256sum $(BUILD)/$$level/final.def $(BUILD)/$$level/final.gds || exit 1; done; } \
	  > $(RELEASE_SUMS).new && mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@cat $(RELEASE_SUMS)

release-sums-check:
	@grep -v '^#' $(RELEASE_SUMS) | sha256sum --strict -c -

# a copy with one checksum changed must fail
.PHONY: release-sums-check-negative
release-sums-check-negative:
	@mkdir -p $(BUILD)/checks
	@sed '0,/^[0-9a-f]/{s/^0/1/;t;s/^[0-9a-f]/0/}' $(RELEASE_SUMS) > $(BUILD)/checks/releases_changed.sha256
	@test $$(diff $(RELEASE_SUMS) $(BUILD)/checks/releases_changed.sha256 | grep -c '^<') -eq 1
	@if $(MAKE) --no-print-directory release-sums-check RELEASE_SUMS=$(BUILD)/checks/releases_changed.sha256 \
	  > $(BUILD)/checks/releases_changed.log 2>&1; then echo "release sums: the changed checksum is not caught"; exit 1; \
	  else grep -m 1 -i -e failed -e improperly $(BUILD)/checks/releases_changed.log; echo "release sums: the changed checksum is caught"; fi

# the release bars on the layouts that make signoff builds
release: release-tile release-node release-eco1 release-r21

release-tile: $(TILE_BUILD)/final.gds $(TILE_VIEW_FILES)
	signoff run signoff/qrd_tile.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-tile

release-node: $(NODE_BUILD)/final.gds
	signoff run signoff/qrd_node.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node

release-eco1: $(ECO1_BUILD)/final.gds
	signoff run signoff/qrd_node_eco1.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-eco1

release-node16: node16-sources
	signoff run $(NODE16_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node16

release-r21: node16-sources
	signoff run $(R21_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node16-r21

# hand-off views of release 1.1, from the ECO's layout, and of the derivative
# at releases 2.0 and 2.1
views: eco1-views node16-views r21-views

clean:
	rm -rf $(BUILD)/*

NODE_EARLY ?= $(BUILD)/signoff-early-node
node-early: $(NODE_BUILD)/placed.def
	signoff run -j $(SIGNOFF_JOBS) $(NODE_CONFIG) --early $< --out $(NODE_EARLY)
