# revision 2.1 of the derivative
# release 2.0's sources, floorplan and limits, laid out again with spare
# clusters, chains of even length and the sign-off's modes in the layout's
# timing. the node's rules run with a folder and configuration of their own,
# so that release 2.0 is built as before.

ifeq ($(NODE16_AS_NODE),)

R21_BUILD := $(BUILD)/qrd_node16_r21
R21_CONFIG := signoff/qrd_node16_r21.toml
R21_CHECKS := $(BUILD)/checks_node16_r21

# layout settings of the revision
# the stages before routing time the sign-off's shift mode beside the flow's
# own, the spare clusters are placed after global placement, the chains are
# cut into even segments, the chain-in inputs give back the hold buffers that
# the routed layout no longer needs, and the routed stage gives early port
# registers a clock buffer and sizes the last setup misses at SS
R21_LAYOUT_ENV = NODE_MODES="flow shift" NODE_SPARES=$(NODE16_DIR)/spares.tcl NODE_SCAN_SEGMENTS=1 NODE_PORT_TRIM=1 NODE_PORT_SKEW=1 \
  NODE_ECO_SETUP=1

R21_VARS = NODE_BUILD=$(R21_BUILD) NODE_SOURCES="$(NODE16_SOURCES)" NODE_FLOORPLAN=$(NODE16_DIR)/floorplan.tcl \
  NODE_CONFIG=$(R21_CONFIG) NODE_SIGNOFF=$(BUILD)/signoff-node16-r21 NODE_EARLY=$(BUILD)/signoff-early-node16-r21 \
  NODE_CHECK_DEF=$(R21_BUILD)/final.def CHECKS_BUILD=$(R21_CHECKS) \
  SCAN_NODE_DEF=$(R21_BUILD)/final.def SCAN_NODE_BUILD=$(BUILD)/scan_node16_r21 \
  FLAT_NODE=$(R21_BUILD) FLAT_TILES=16 FLAT_BUILD=$(BUILD)/flat_node16_r21 \
  XCHECK_FILES="$(NODE16_XCHECK_FILES)" XCHECK_BUILD=$(R21_CHECKS)/xcheck \
  CI_NODE=$(CI_REAL)/qrd_node16_r21 GATE_UNREAD_NODE="$(call ci_unread,$(R21_CONFIG))" \
  VIEWS_CONFIG=$(R21_CONFIG) LIBERTY_CHECK_BUILD=$(R21_CHECKS)/liberty \
  NODE_SYNTH_SDC=constraints/qrd_node16_synth.sdc NODE_CTS_ROOT=$(NODE16_CTS_ROOT) NODE_CTS_BUFFERS="$(NODE16_CTS_BUFFERS)" \
  NODE_PLACE_SCRIPTS="$(NODE16_DIR)/spares.tcl" NODE16_AS_NODE=1 ECO1_AS_NODE=1
R21 = $(R21_LAYOUT_ENV) $(MAKE) --no-print-directory $(R21_VARS)

.PHONY: r21-synth r21-floorplan r21-place r21-cts r21-groute r21-route r21-gds r21-signoff
r21-synth r21-floorplan r21-place r21-cts r21-groute r21-route r21-gds r21-signoff: $(NODE16_STAMP)
	$(R21) $(subst r21-,node-,$@)

# the project's own checks on the revision's layout
.PHONY: r21-early r21-checks r21-floorplan-check r21-floorplan-check-negative r21-bumps-check \
  r21-bumps-check-negative r21-xcheck r21-scan-shift r21-scan-shift-negative r21-flat-timing \
  r21-flat-timing-negative r21-liberty-check r21-liberty-check-negative r21-flow-gate r21-flow-gate-negative \
  r21-views equiv-r21 r21-port-slack
r21-early r21-checks r21-floorplan-check r21-floorplan-check-negative r21-bumps-check r21-bumps-check-negative \
  r21-xcheck r21-scan-shift r21-scan-shift-negative r21-flat-timing r21-flat-timing-negative r21-liberty-check \
  r21-liberty-check-negative r21-flow-gate r21-flow-gate-negative r21-views equiv-r21 r21-port-slack: $(NODE16_STAMP)

r21-early r21-bumps-check r21-bumps-check-negative r21-xcheck r21-scan-shift r21-scan-shift-negative \
  r21-flat-timing r21-flat-timing-negative r21-liberty-check r21-liberty-check-negative r21-port-slack:
	$(R21) $(subst r21-,node-,$(subst r21-flat-timing,flat-timing,$(subst r21-xcheck,xcheck-node, \
	  $(subst r21-scan-shift,scan-shift-node,$(subst r21-bumps-check,bumps-check-node, \
	  $(subst r21-liberty-check,liberty-check-node,$@))))))

r21-floorplan-check:
	$(R21) floorplan-check-node

r21-floorplan-check-negative:
	$(R21) floorplan-check-node-negative

r21-flow-gate:
	$(R21) flow-gate-node

r21-flow-gate-negative:
	@mkdir -p $(CI_REAL)/node16_r21
	$(R21) flow-gate-node-negative CI_REAL=$(CI_REAL)/node16_r21

equiv-r21:
	$(R21) equiv-node

r21-checks: r21-floorplan-check r21-bumps-check r21-xcheck r21-scan-shift r21-flat-timing r21-liberty-check spares-check

r21-views:
	@mkdir -p $(R21_BUILD)/views
	$(MAKE) --no-print-directory spares-report
	$(R21) node-views

# the revision's abstract keeps release 2.0's pins and outline
.PHONY: r21-lef-check
r21-lef-check:
	$(PYTHON) flow/checks/lef_pins.py $(NODE16_BUILD)/views/qrd_node.lef $(R21_BUILD)/views/qrd_node.lef

$(R21_BUILD)/%.png: $(R21_BUILD)/%.def flow/node/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R21_BUILD)/picture.log 2>&1

doc/images/qrd_node16_r21.png: $(R21_BUILD)/final.def flow/node/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R21_BUILD)/picture.log 2>&1

endif
