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
-include flow/node16/node16.mk
-include flow/node16/r21.mk
-include flow/node/r12.mk
-include flow/node16/r22.mk

SIGNOFF_JOBS ?= 4
CI_BUILD := $(BUILD)/ci

.PHONY: all model ci ci-model ci-layout ci-function ci-function-tile ci-function-node ci-function-node16 ci-function-r21 \
  ci-function-r12 ci-function-r22 ci-tile ci-node ci-node16 ci-r21 ci-r12 ci-r22 signoff signoff-tile signoff-node \
  signoff-node16 signoff-r21 signoff-r12 signoff-r22 releases-rebuild release release-tile release-node release-node16 \
  release-r21 release-r12 release-r22 views clean

all: model tile-route r12-route r22-route

model: model-test model-vectors-check schedule-model

# the test command of the repository: the function runs go beside the
# layouts, and the flows of releases 1.2 and 2.2 follow the tile's views side
# by side
ci: ci-model
	$(MAKE) -j 4 ci-function-tile ci-function-r12 ci-function-r22 ci-layout

ci-layout: ci-tile
	$(MAKE) -j 2 ci-r12 ci-r22

ci-model: model-test model-vectors-check schedule-model pick-model pick-model-negative prove-stage prove-stage-negative

ci-function: ci-function-tile ci-function-r12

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

ci-function-r12: r12-sources
	mkdir -p $(CI_BUILD)
	signoff run $(R12_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/r12-function > $(CI_BUILD)/r12-function.log 2>&1 || { tail -30 $(CI_BUILD)/r12-function.log; exit 1; }
	tail -3 $(CI_BUILD)/r12-function.log

ci-function-r22: r22-sources
	mkdir -p $(CI_BUILD)
	signoff run $(R22_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/r22-function > $(CI_BUILD)/r22-function.log 2>&1 || { tail -30 $(CI_BUILD)/r22-function.log; exit 1; }
	tail -3 $(CI_BUILD)/r22-function.log

ci-tile:
	$(MAKE) -j 1 tile-route tile-views tile-early floorplan-check-tile scan-shift-tile flow-gate-tile flow-gate-negative equiv-tile

ci-node:
	$(MAKE) -j 1 node-route node-early floorplan-check-node floorplan-check-negative bumps-check-node bumps-check-node-negative \
	  xcheck-node scan-shift-node scan-shift-node-negative flow-gate-node flow-gate-node-negative \
	  flat-timing flat-timing-negative equiv-node

ci-node16:
	$(MAKE) -j 1 node16-route node16-early node16-floorplan-check node16-floorplan-check-negative node16-bumps-check \
	  node16-bumps-check-negative node16-xcheck node16-scan-shift node16-scan-shift-negative node16-flow-gate \
	  node16-flow-gate-negative node16-flat-timing node16-flat-timing-negative equiv-node16

ci-r21:
	$(MAKE) -j 1 r21-route r21-early r21-floorplan-check r21-floorplan-check-negative r21-bumps-check \
	  r21-bumps-check-negative r21-xcheck r21-scan-shift r21-scan-shift-negative r21-flow-gate \
	  r21-flow-gate-negative r21-flat-timing r21-flat-timing-negative spares-check spares-check-negative equiv-r21

ci-r12:
	$(MAKE) -j 1 r12-route r12-early r12-floorplan-check r12-floorplan-check-negative r12-bumps-check \
	  r12-bumps-check-negative r12-xcheck r12-scan-shift r12-scan-shift-negative r12-flow-gate \
	  r12-flow-gate-negative r12-flat-timing r12-flat-timing-negative equiv-r12

ci-r22:
	$(MAKE) -j 1 r22-route r22-early r22-floorplan-check r22-floorplan-check-negative r22-bumps-check \
	  r22-bumps-check-negative r22-xcheck r22-scan-shift r22-scan-shift-negative r22-flow-gate \
	  r22-flow-gate-negative r22-flat-timing r22-flat-timing-negative r22-spares-check r22-spares-check-negative equiv-r22

# full sign-off of the tile and of releases 1.2 and 2.2, outside CI. the two
# node layouts go side by side after the tile's sign-off, and their sign-offs
# then run one at a time with more jobs each. two of them side by side ran
# out of the machine's 48 GB, with a main process of 13 to 15 GB each and
# proofs of up to 7 GB beside it. the earlier releases are then rebuilt and
# every release's DEF and GDS compared with the committed checksums.
SIGNOFF_NODE_JOBS ?= 12
signoff: signoff-tile
	$(MAKE) -j 2 r12-gds r22-gds
	$(MAKE) -j 1 SIGNOFF_JOBS=$(SIGNOFF_NODE_JOBS) signoff-r12
	$(MAKE) -j 1 SIGNOFF_JOBS=$(SIGNOFF_NODE_JOBS) signoff-r22
	$(MAKE) releases-rebuild
	$(MAKE) release-sums-check

signoff-tile: tile-signoff scan-shift-tile floorplan-check-tile

signoff-node: node-signoff floorplan-check-node bumps-check-node xcheck-node scan-shift-node flat-timing \
  liberty-check-node

signoff-node16: node16-sources
	$(MAKE) node16-gds
	$(MAKE) node16-signoff node16-checks equiv-node16

signoff-r21: node16-sources
	$(MAKE) r21-gds
	$(MAKE) r21-signoff r21-checks equiv-r21

signoff-r12: r12-sources
	$(MAKE) r12-gds
	$(MAKE) r12-signoff r12-checks equiv-r12

signoff-r22: r22-sources
	$(MAKE) r22-gds
	$(MAKE) r22-signoff r22-checks equiv-r22

# layouts of releases 1.0, 2.0 and 2.1, whose scripts releases 1.2 and 2.2
# still run; release 1.1's ECO is rebuilt at the commit that the README names
releases-rebuild:
	$(MAKE) -j 2 node-gds node16-gds
	$(MAKE) r21-gds

# checksums of every release's final DEF and GDS
# release-sums writes them from the current builds, once a release is
# signed off; release-sums-check fails on any file that differs or is missing
RELEASE_SUMS := runs/releases.sha256
RELEASE_LEVELS := qrd_tile qrd_node qrd_node16 qrd_node16_r21 qrd_node_r12 qrd_node16_r22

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
release: release-tile release-r12 release-r22

release-tile: $(TILE_BUILD)/final.gds $(TILE_VIEW_FILES)
	signoff run signoff/qrd_tile.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-tile

release-node: $(NODE_BUILD)/final.gds
	signoff run signoff/qrd_node.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node

release-node16: node16-sources
	signoff run $(NODE16_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node16

release-r21: node16-sources
	signoff run $(R21_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node16-r21

release-r12: r12-sources
	signoff run $(R12_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node-r12

release-r22: r22-sources
	signoff run $(R22_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release-node16-r22

# hand-off views of releases 1.2 and 2.2
views: r12-views r22-views

clean:
	rm -rf $(BUILD)/*

NODE_EARLY ?= $(BUILD)/signoff-early-node
node-early: $(NODE_BUILD)/placed.def
	signoff run -j $(SIGNOFF_JOBS) $(NODE_CONFIG) --early $< --out $(NODE_EARLY)
