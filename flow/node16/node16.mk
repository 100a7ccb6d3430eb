# derivative with sixteen tiles for the 40 MHz carrier
# release 1.1's function with N_TILES = 16, built from RTL on an outline of its
# own. the node's rules run in a make of their own with the derivative's
# folder, sources, floorplan and configuration, so that release 1.0 and 1.1
# are built as before.

ifeq ($(NODE16_AS_NODE),)

NODE16_DIR := flow/node16
NODE16_BUILD := $(BUILD)/qrd_node16
NODE16_SRC := $(NODE16_BUILD)/src
NODE16_CONFIG := signoff/qrd_node16.toml
NODE16_PATCHES := eco/counter_clear/rtl.patch eco/counter_clear/bench.patch $(NODE16_DIR)/tiles.patch
NODE16_STAMP := $(NODE16_SRC)/.patched
NODE16_SOURCES = $(subst rtl/,$(NODE16_SRC)/rtl/,$(NODE_SOURCES))

# patched sources
# the counter clear of release 1.1 first, then the tile count, on a copy of
# the committed RTL and bench
.PHONY: node16-sources
node16-sources: $(NODE16_STAMP)

$(NODE16_STAMP): $(NODE16_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	rm -rf $(NODE16_SRC)
	mkdir -p $(NODE16_SRC)
	cp -r rtl tb $(NODE16_SRC)/
	for patch in $(NODE16_PATCHES); do patch -p1 -s -d $(NODE16_SRC) < $$patch || exit 1; done
	touch $@

NODE16_CHECKS := $(BUILD)/checks_node16
NODE16_XCHECK_FILES = $(wildcard tb/models/*.sv) $(NODE16_SRC)/rtl/common/*.sv $(NODE16_SRC)/rtl/tile/qrd_tile_pkg.sv \
  $(filter-out %/qrd_tile_pkg.sv,$(wildcard $(NODE16_SRC)/rtl/tile/*.sv)) $(NODE16_SRC)/rtl/node/*.sv

# clock tree cells
# the trunk crosses a die half as wide again, and with the ten-tile node's
# cells it reached the farthest tiles' clock pins 380 ps after the root
NODE16_CTS_ROOT := BUFx24_ASAP7_75t_L
NODE16_CTS_BUFFERS := BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# the node's rules with the derivative's folders. the own checks read the
# final layout.
NODE16_VARS = NODE_BUILD=$(NODE16_BUILD) NODE_SOURCES="$(NODE16_SOURCES)" NODE_FLOORPLAN=$(NODE16_DIR)/floorplan.tcl \
  NODE_CONFIG=$(NODE16_CONFIG) NODE_SIGNOFF=$(BUILD)/signoff-node16 NODE_EARLY=$(BUILD)/signoff-early-node16 \
  NODE_CHECK_DEF=$(NODE16_BUILD)/final.def CHECKS_BUILD=$(NODE16_CHECKS) \
  SCAN_NODE_DEF=$(NODE16_BUILD)/final.def SCAN_NODE_BUILD=$(BUILD)/scan_node16 \
  FLAT_NODE=$(NODE16_BUILD) FLAT_TILES=16 FLAT_BUILD=$(BUILD)/flat_node16 \
  XCHECK_FILES="$(NODE16_XCHECK_FILES)" XCHECK_BUILD=$(NODE16_CHECKS)/xcheck \
  CI_NODE=$(CI_REAL)/qrd_node16 GATE_UNREAD_NODE="$(call ci_unread,$(NODE16_CONFIG))" \
  VIEWS_CONFIG=$(NODE16_CONFIG) LIBERTY_CHECK_BUILD=$(NODE16_CHECKS)/liberty \
  NODE_SYNTH_SDC=constraints/qrd_node16_synth.sdc NODE_CTS_ROOT=$(NODE16_CTS_ROOT) NODE_CTS_BUFFERS="$(NODE16_CTS_BUFFERS)" \
  NODE16_AS_NODE=1 ECO1_AS_NODE=1
NODE16 = $(MAKE) --no-print-directory $(NODE16_VARS)

.PHONY: node16-synth node16-floorplan node16-place node16-cts node16-groute node16-route node16-gds node16-signoff
node16-synth node16-floorplan node16-place node16-cts node16-groute node16-route node16-gds node16-signoff: $(NODE16_STAMP)
	$(NODE16) $(subst node16-,node-,$@)


# the project's own checks on the derivative's layout
.PHONY: node16-early node16-checks node16-floorplan-check node16-floorplan-check-negative node16-bumps \
  node16-bumps-check node16-bumps-check-negative node16-xcheck node16-scan-shift node16-scan-shift-negative \
  node16-flat-timing node16-flat-timing-negative node16-liberty-check node16-liberty-check-negative \
  node16-flow-gate node16-flow-gate-negative node16-views equiv-node16 node16-port-slack
node16-early node16-checks node16-floorplan-check node16-floorplan-check-negative node16-bumps node16-bumps-check \
  node16-bumps-check-negative node16-xcheck node16-scan-shift node16-scan-shift-negative node16-flat-timing \
  node16-flat-timing-negative node16-liberty-check node16-liberty-check-negative node16-flow-gate \
  node16-flow-gate-negative node16-views equiv-node16 node16-port-slack: $(NODE16_STAMP)

node16-early node16-bumps node16-bumps-check node16-bumps-check-negative node16-xcheck node16-scan-shift \
  node16-scan-shift-negative node16-flat-timing node16-flat-timing-negative node16-liberty-check \
  node16-liberty-check-negative node16-port-slack:
	$(NODE16) $(subst node16-,node-,$(subst node16-flat-timing,flat-timing,$(subst node16-xcheck,xcheck-node, \
	  $(subst node16-scan-shift,scan-shift-node,$(subst node16-bumps-check,bumps-check-node, \
	  $(subst node16-liberty-check,liberty-check-node,$@))))))

node16-floorplan-check:
	$(NODE16) floorplan-check-node

node16-floorplan-check-negative:
	$(NODE16) floorplan-check-node-negative

node16-flow-gate:
	$(NODE16) flow-gate-node

node16-flow-gate-negative:
	@mkdir -p $(CI_REAL)/node16
	$(NODE16) flow-gate-node-negative CI_REAL=$(CI_REAL)/node16

equiv-node16:
	$(NODE16) equiv-node

node16-checks: node16-floorplan-check node16-bumps-check node16-xcheck node16-scan-shift node16-flat-timing \
  node16-liberty-check

# picture for the README
doc/images/qrd_node16.png: $(NODE16_BUILD)/final.def flow/node/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(NODE16_BUILD)/picture.log 2>&1

$(NODE16_BUILD)/%.png: $(NODE16_BUILD)/%.def flow/node/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(NODE16_BUILD)/picture.log 2>&1

# hand-off views of the derivative
node16-views:
	$(NODE16) node-views

endif
